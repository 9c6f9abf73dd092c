# The platform estimates clock wires at 51 ohm/um, which misleads the tree builder's balancing by tens of ps.
# The tree is routed on M4 and up, so it is built with M5's resistance and capacitance.
set_wire_rc -clock -layer M5

# Retry RAM clock pins leave the net before the tree is built, or the tree builder puts them on its macro tree,
# ahead of the registers that feed their addresses and take their data. post_cts.tcl hangs each pin on the
# nearest leaf of the ungated register tree.

set block [ord::get_db_block]
set ::channel_ram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::channel_ram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
