# Holds a placed channel partition (CHANNEL_DB) and its flow settings (CHANNEL_CONFIG) to the floorplan and scan targets

read_db $::env(CHANNEL_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc judge {name ok figure} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $figure]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Flow settings
set settings {}
set config [open $::env(CHANNEL_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach {name wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M6 MACRO_ROWS_HALO_X 3 MACRO_ROWS_HALO_Y 2} {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
  judge "setting $name" [expr {$value eq $wanted}] "$value, wanted $wanted"
}

# Outline on the site and row grid, 2:1
set die [$block getDieArea]
set core [$block getCoreArea]
set on_grid 1
foreach value [list [$die xMax] [$core xMin] [$core xMax]] {
  if {$value % 54} {
    set on_grid 0
  }
}
foreach value [list [$die yMax] [$core yMin] [$core yMax]] {
  if {$value % 270} {
    set on_grid 0
  }
}
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set die_setting [expr {[dict exists $settings DIE_AREA] ? [dict get $settings DIE_AREA] : "unset"}]
set die_matches [expr {[llength $die_setting] == 4 && abs([lindex $die_setting 2] - $die_width) < 0.001 &&
  abs([lindex $die_setting 3] - $die_height) < 0.001}]
judge "setting DIE_AREA" $die_matches "$die_setting, database [format "%.3f x %.3f" $die_width $die_height]"
judge "outline grid" $on_grid [format "die %.2f x %.2f um, core from (%.2f, %.2f)" $die_width $die_height \
  [microns [$core xMin]] [microns [$core yMin]]]
set aspect [expr {$die_height / $die_width}]
judge "aspect" [expr {abs($aspect - 2.0) < 0.05}] [format "%.3f" $aspect]

# Utilization: standard cells without taps and fill, plus macros, over the core
set cell_area 0.0
set macro_area 0.0
set rams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend rams $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge "utilization" [expr {abs($utilization - 46.0) <= 2.0}] [format "%.1f%%, target 46%% +-2" $utilization]

# Retry RAMs: R0 with pins facing west, about 20 um from the west edge, one per quarter, about 9 um apart in a byte
judge "RAM count" [expr {[llength $rams] == 4}] [llength $rams]
set quarter [expr {[$core dy] / 4.0}]
set ram_boxes {}
foreach inst $rams {
  set box [$inst getBBox]
  set x [microns [$box xMin]]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set index [expr {int(([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) / int($quarter)}]
  set inside [expr {[$box yMin] >= [$core yMin] + $index * $quarter && [$box yMax] <= [$core yMin] + ($index + 1) * $quarter}]
  judge "RAM [$inst getName]" [expr {$orient eq "R0" && abs($x - 20.0) <= 1.0 && $inside && $status in {FIRM LOCKED FIXED}}] \
    [format "%s %s x %.2f um, quarter %d%s" $orient $status $x $index [expr {$inside ? "" : " (crosses it)"}]]
  lappend ram_boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
}
set ram_boxes [lsort -integer -index 0 $ram_boxes]
foreach pair {{0 1} {2 3}} {
  lassign $pair lower upper
  if {[llength $ram_boxes] == 4} {
    set gap [microns [expr {[lindex $ram_boxes $upper 0] - [lindex $ram_boxes $lower 1]}]]
    judge "RAM gap $lower-$upper" [expr {$gap >= 7.5 && $gap <= 10.5}] [format "%.2f um" $gap]
  }
}

# Keep-outs, 3 um east and west of each RAM and 2 um north and south: no row and a placement blockage in each,
# and once the cells are legalized, no cell
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach ram $ram_boxes {
    lassign $ram bottom top left right
    if {[$box xMax] > $left - 3000 && [$box xMin] < $right + 3000 && [$box yMax] > $bottom - 2000 && [$box yMin] < $top + 2000} {
      incr rows_inside
    }
  }
}
set blocked 0
foreach ram $ram_boxes {
  lassign $ram bottom top left right
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $left - 3000 && [$box xMax] >= $right + 3000 && [$box yMin] <= $bottom - 2000 && [$box yMax] >= $top + 2000} {
      incr blocked
      break
    }
  }
}
set legalized 1
set intruders 0
foreach inst $cells {
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % 54 || ($y - [$core yMin]) % 270} {
    set legalized 0
  }
  set box [$inst getBBox]
  foreach ram $ram_boxes {
    lassign $ram bottom top left right
    if {[$box xMax] > $left - 3000 && [$box xMin] < $right + 3000 && [$box yMax] > $bottom - 2000 && [$box yMin] < $top + 2000} {
      incr intruders
    }
  }
}
judge "RAM keep-outs" [expr {$rows_inside == 0 && $blocked == [llength $ram_boxes] && (!$legalized || $intruders == 0)}] \
  "$rows_inside rows inside, $blocked of [llength $ram_boxes] blocked, $intruders cells inside[expr {$legalized ? "" : " before legalization"}]"

# Pins: signal pins on M4 at their edge, supply pins on M6
set west_pattern {^(dfi_|cfg_|clk$|rst_n$|scan_|test_mode$)}
set wrong_side {}
set wrong_layer {}
set pin_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M6"} {
          lappend wrong_layer "$name:$layer"
        }
        continue
      }
      if {$layer ne "M4"} {
        lappend wrong_layer "$name:$layer"
      }
      set side [expr {[$box xMin] == 0 ? "west" : ([$box xMax] == [$die xMax] ? "east" : "inside")}]
      set wanted [expr {[regexp $west_pattern $name] ? "west" : "east"}]
      if {$side ne $wanted} {
        lappend wrong_side "$name:$side"
      }
      dict set pin_y $name [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
judge "pin sides" [expr {![llength $wrong_side]}] "[llength $wrong_side] wrong [lrange $wrong_side 0 4]"
judge "pin layers" [expr {![llength $wrong_layer]}] "[llength $wrong_layer] wrong [lrange $wrong_layer 0 4]"
set clk_offset [expr {abs([microns [dict get $pin_y clk]] - $die_height / 2.0)}]
judge "clock pin" [expr {$clk_offset < 1.0}] [format "%.2f um from the middle of the west edge" $clk_offset]

# Lane order: east lanes of byte 0 (DQ 0-7, DBI 0, EDC 0) south of byte 1's, each lane's DFI bits beside it
proc lane_span {names} {
  set heights {}
  foreach name $names {
    lappend heights [dict get $::pin_y $name]
  }
  return [list [tcl::mathfunc::min {*}$heights] [tcl::mathfunc::max {*}$heights]]
}
set order_faults {}
set previous_top -1
foreach lane {0 1 2 3 4 5 6 7 16 18 8 9 10 11 12 13 14 15 17 19} {
  set names {}
  for {set ui 0} {$ui < 16} {incr ui} {
    lappend names "phy_rddata\[[expr {16 * $lane + $ui}]\]"
    if {$lane < 18} {
      lappend names "phy_wrdata\[[expr {16 * $lane + $ui}]\]"
    }
  }
  lassign [lane_span $names] bottom top
  if {$bottom <= $previous_top} {
    lappend order_faults "lane $lane overlaps the lane before"
  }
  set previous_top $top
  if {$lane < 16} {
    set dfi {}
    for {set ui 0} {$ui < 16} {incr ui} {
      set bit [expr {64 * ($ui / 4) + 16 * ($ui % 4) + $lane}]
      lappend dfi "dfi_wrdata\[$bit\]" "dfi_rddata\[$bit\]"
    }
    lassign [lane_span $dfi] dfi_bottom dfi_top
    if {abs($dfi_bottom - $bottom) > 500 || abs($dfi_top - $top) > 500} {
      lappend order_faults "lane $lane DFI bits at [microns $dfi_bottom]-[microns $dfi_top], PHY at [microns $bottom]-[microns $top]"
    }
  }
}
set middle [expr {[$die dy] / 2}]
foreach {lane half} {7 south 8 north} {
  set names {}
  for {set ui 0} {$ui < 16} {incr ui} {
    lappend names "phy_wrdata\[[expr {16 * $lane + $ui}]\]"
  }
  lassign [lane_span $names] bottom top
  if {($half eq "south" && $top > $middle) || ($half eq "north" && $bottom < $middle)} {
    lappend order_faults "lane $lane outside the $half half"
  }
}
judge "lane order" [expr {![llength $order_faults]}] "[llength $order_faults] faults [lrange $order_faults 0 2]"

# M6 reservation: a third of the tracks under evenly spaced routing blockages, no strap inside them
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= 0 && [$box xMax] >= [$die xMax]} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
set m6_grid [$block findTrackGrid [$tech findLayer M6]]
set tracks [$m6_grid getGridY]
set reserved 0
foreach track $tracks {
  foreach band $bands {
    if {$track > [lindex $band 0] && $track < [lindex $band 1]} {
      incr reserved
      break
    }
  }
}
set share [expr {[llength $tracks] ? double($reserved) / [llength $tracks] : 0}]
set pitches {}
for {set index 1} {$index < [llength $bands]} {incr index} {
  lappend pitches [expr {[lindex $bands $index 0] - [lindex $bands [expr {$index - 1}] 0]}]
}
set even [expr {[llength $pitches] && [tcl::mathfunc::max {*}$pitches] - [tcl::mathfunc::min {*}$pitches] <= 128}]
judge "M6 reservation" [expr {$share >= 1.0 / 3.0 && [llength $bands] >= 3 && $even}] \
  [format "%d bands, %d of %d tracks (%.1f%%)%s" [llength $bands] $reserved [llength $tracks] [expr {100.0 * $share}] \
  [expr {$even ? "" : ", uneven"}]]
set straps_in_bands 0
set strap_count 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} {
        continue
      }
      incr strap_count
      foreach band $bands {
        if {[$wire yMax] > [lindex $band 0] && [$wire yMin] < [lindex $band 1]} {
          incr straps_in_bands
        }
      }
    }
  }
}
judge "M6 straps" [expr {$strap_count > 0 && $straps_in_bands == 0}] "$strap_count straps, $straps_in_bands inside bands"

# Signal wires within M1 to M6
set high_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 6} {
      incr high_wires
    }
  }
}
judge "routing layers" [expr {$high_wires == 0}] "$high_wires signal shapes above M6"

# Scan chains: eight, from scan_in[i] to scan_out[i] through SI pins, balanced, ending on a flop
proc through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[through_buffers [$output getNet]]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set visited 0
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set next "NULL"
    foreach load [through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {[string match scan_out* [$load getName]]} {
          set end [$load getName]
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [[[$load getInst] findITerm QN] getNet]
        incr length
      }
    }
    set net $next
    if {$length > $scan_flops} {
      break
    }
  }
  lappend lengths $length
  incr visited $length
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$end'"
  }
}
set balanced [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
judge "scan chains" [expr {![llength $chain_faults] && $balanced && $visited == $scan_flops && $scan_flops > 0}] \
  "lengths $lengths, $visited of $scan_flops scan flops [lrange $chain_faults 0 2]"
set plain_flops 0
foreach inst $cells {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
judge "scan flops" [expr {$plain_flops == 0}] "$plain_flops flops without scan"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
