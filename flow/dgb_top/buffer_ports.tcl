# Port buffers on the DFI inputs and the cfg_, scan_, test and reset ports only
# A PHY lane port faces its partition pin 2 um away with no rows between them, and the partition's own
# pin buffer drives or receives it. A sideband or training port lies in a free M6 band on the far side of
# its partition from its station, and no row over the partition can hold a buffer: a port buffer went to
# the nearest gap between pairs, off the straight route, and cost up to 110 ps. Each DFI output has its
# station 0 register beside it in the band, which drives it directly: output buffers there were placed up
# to 280 um away in the spine and cost up to 150 ps. With the DFI inputs unbuffered too, global placement
# diverged (GPL-0305).

set direct_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && ([string match phy_* [$bterm getName]] || ([string match dfi_* [$bterm getName]] \
      && [$bterm getIoType] eq "OUTPUT")) } {
    lappend direct_nets $net
  }
}
foreach net $direct_nets {
  $net setDoNotTouch 1
}
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
foreach net $direct_nets {
  $net setDoNotTouch 0
}
utl::info FLW 922 "[llength $direct_nets] PHY and DFI output nets left without port buffers"
