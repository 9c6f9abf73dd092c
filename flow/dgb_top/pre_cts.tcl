# The platform estimates clock wires at 51 ohm/um, which misleads the tree builder's balancing by tens of ps.
# The tree is routed on M4 and up, so it is built with M5's resistance and capacitance.
set_wire_rc -clock -layer M5

# North port cells beside their ports
# The router region fills the north end of the spine, and global placement pushed the north ports' own buffers
# and the inverters at the scan outputs out of it, up to 270 um down the spine: the scan_out ports missed setup
# by 167 ps on that wire. They go next to their ports, and the tree step legalises them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^(cfg_|scan_|test_mode)} [$bterm getName]] } {
    continue
  }
  lassign [$bterm getFirstPinLocation] ok port_x port_y
  set cells {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
      continue
    }
    lappend cells $inst
    # An output's buffer takes the inverter ahead of it along
    if { [$bterm getIoType] eq "OUTPUT" } {
      foreach driver_iterm [[[$inst findITerm A] getNet] getITerms] {
        set driver [$driver_iterm getInst]
        if { [$driver_iterm isOutputSignal] && [regexp {^INV} [[$driver getMaster] getName]] } {
          lappend cells $driver
        }
      }
    }
  }
  set step 1
  foreach inst $cells {
    $inst setLocation $port_x [expr { $port_y - round((2.0 * $step) * $dbu) }]
    incr step
    incr moved
  }
}
utl::info FLW 929 "$moved north port cells moved beside their ports"

# The partitions' clock pins leave the net before the tree is built. On the tree builder's macro tree they were
# balanced together with the stations' clock gates, which then took the clock 210 ps before their enables could
# settle (runs/top_cts_01.rst). post_cts.tcl gives the partitions a trunk of their own.
source $::env(TOP_FLOW_DIR)/partition_clock.tcl
set ::dgb_clock_port_net [dgb_clock::detach_partitions]
