# Port buffers on every port but the DFI outputs and the clock
# Each DFI output has its station 0 register beside it in the band, which drives it directly: output buffers
# there were placed up to 280 um away in the spine and cost up to 150 ps. With the DFI inputs unbuffered too,
# global placement diverged (GPL-0305). A PHY lane port's buffer stands in the strip between the die edge and
# its partition, and a sideband or training port's beside its station (port_cells.tcl).

set direct_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if { $net ne "NULL" && [string match dfi_* $name] && [$bterm getIoType] eq "OUTPUT" } {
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
utl::info FLW 922 "[llength $direct_nets] DFI output nets left without port buffers"
