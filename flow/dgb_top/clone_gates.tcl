# Station clock gates, one copy for each group of 16 registers
# Each station's read and write data gates clock 256 registers. With a tree below each gate or copy, the
# gate's clock pin sat 280 to 300 ps ahead of its registers, and the enable from the next station up the
# spine missed setup by up to 207 ps (runs/top_route_08.rst). Each copy now drives its 16 registers directly
# as the tree's last stage. An ICGx5 drives the 16 clock pins and their short wires with about 35 ps of slew
# at TT, under the 60 ps limit.

namespace eval dgb_gates {}

proc dgb_gates::split { sinks size } {
  if { [llength $sinks] <= $size } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [dgb_gates::split [lrange $sorted 0 [expr { $half - 1 }]] $size] \
    [dgb_gates::split [lrange $sorted $half end] $size]]
}

proc dgb_gates::center { group } {
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]]
}

proc dgb_gates::clone_all { size master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set groups [dgb_gates::split $sinks $size]
    $gate swapMaster $master
    $gate setLocation {*}[dgb_gates::center [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      $copy_net setSigType [$gated_net getSigType]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation {*}[dgb_gates::center $group]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  utl::info FLW 970 "[llength $gates] clock gates, $copies copies beside their register groups"
}

dgb_gates::clone_all 16 ICGx5_ASAP7_75t_L
detailed_placement
