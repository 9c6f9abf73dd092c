# Port buffers everywhere but on the PHY lanes. A lane port faces its partition pin 2 um away with no
# rows between them, and the partition's own pin buffer drives or receives it.

set lane_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [string match phy_* [[$iterm getMTerm] getName]] && [llength [$net getBTerms]] > 0 } {
      lappend lane_nets $net
    }
  }
}
foreach net $lane_nets {
  $net setDoNotTouch 1
}
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
foreach net $lane_nets {
  $net setDoNotTouch 0
}
utl::info FLW 922 "[llength $lane_nets] PHY lane nets left without port buffers"
