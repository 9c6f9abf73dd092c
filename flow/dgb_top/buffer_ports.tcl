# Port buffers on every port but the PHY lanes and the DFI outputs
# A PHY lane port faces its partition pin 2 um away with no rows between them, and the partition's own
# pin buffer drives or receives it. Each DFI output has its station 0 register beside it in the band, which
# drives it directly: output buffers there were placed up to 280 um away in the spine and cost up to 150 ps.
# With the DFI inputs unbuffered too, global placement diverged (GPL-0305). A sideband or training port lies
# in a free M6 band on the far side of its partition from its station, where no row can hold a buffer; its
# buffer goes beside the station after global placement (port_cells.tcl). Without one, 90 of these ports
# reached station logic directly (runs/top_route_06.rst).

set direct_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  set lane [expr { [string match phy_* $name] && ![string match phy_sb_* $name] && ![string match phy_train_* $name] }]
  if { $net ne "NULL" && ($lane || ([string match dfi_* $name] && [$bterm getIoType] eq "OUTPUT")) } {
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
utl::info FLW 922 "[llength $direct_nets] PHY lane and DFI output nets left without port buffers"
