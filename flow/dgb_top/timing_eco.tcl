# Late timing fixes on the routed top, ahead of its final report and GDS
# What the extracted layout misses: setup on the long station-to-station spine paths, slew at station outputs
# that drive a port across the DFI band, and any hold miss at FF. Setup is mended by swapping the RVT cells on
# each path below the margin to their LVT twins, which have the same footprint and pins, so that no wire
# changes. Slew is mended by a stronger or faster twin of the driver, and hold by delay cells at the failing
# pins where setup allows. Only the resized and new cells move. This script writes the edited database and
# the list of nets to route: those of the resized and new cells, and the nets that the full route left with
# violations (DGB_ECO_ROUTE_DRC). flow/dgb_top/held_route.py then routes them with every other wire held.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco_in.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics and constraints
# Nets that the ECO makes are estimated from placement; every other net keeps its extracted wire. The SDC is
# read after the parasitics, since the port budgets count from the routed tree's mean clock arrival, and the
# flow's written SDC holds a reference pin chosen at the tree step.
remove_fillers
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_in.spef
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(TOP_SDC_FILE)

proc dgb_eco_report { stage } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
      utl::info FLW 950 [format "%s: %s %s WNS %.1f ps TNS %.1f ps" $stage $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  utl::info FLW 951 "$stage: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
}
dgb_eco_report "before"

# Cells as they stand
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set_dont_use $::env(DONT_USE_CELLS)
proc dgb_usable { cell_name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $cell_name] } {
      return 0
    }
  }
  return 1
}
proc dgb_width { cell_name } {
  return [[[ord::get_db] findMaster $cell_name] getWidth]
}

# Setup
# Every RVT cell on a path below the margin at SS becomes its LVT twin, in rounds until no path below the
# margin has one left. On route 13 the misses were station-to-station paths of channels 6 and 7 across the
# die's height: about 590 um through ten BUFx12 repeaters, with the launch and capture taps on separate
# trunk branches, so that 5% derating of the clock costs about 69 ps (runs/top_route_13.rst).
set setup_margin $::env(TOP_ECO_SETUP_MARGIN)
set swapped 0
for { set round 1 } { $round <= 4 } { incr round } {
  set count 0
  foreach path [find_timing_paths -path_delay max -scenes [lindex $::env(CORNERS) 0] -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [$pin is_top_level_port] } {
        continue
      }
      set inst [$pin instance]
      set cell [get_property $inst ref_name]
      if { ![string match *_ASAP7_75t_R $cell] } {
        continue
      }
      regsub {_R$} $cell {_L} twin
      set twin_cell [get_lib_cells -quiet */$twin]
      if { $twin_cell eq "" || ![dgb_usable $twin] || [dgb_width $twin] != [dgb_width $cell] } {
        continue
      }
      replace_cell $inst [lindex $twin_cell 0]
      incr count
    }
  }
  incr swapped $count
  if { $count == 0 } {
    break
  }
}
utl::info FLW 956 "$swapped cells on paths below $setup_margin ps of setup at SS swapped to their LVT twins"
dgb_eco_report "after setup swaps"

# Slew
# Each driver of a pin over its limit is replaced by the first LVT cell of its function, in order of width and
# then of drive, from its own width up, whose pins on that net all keep 10% below the limit. On route 13 the
# misses were INVx1 station outputs that drive a DFI port across the band, 20 to 26 fF (runs/top_route_13.rst).
proc dgb_slew_violators { } {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if { [string match "*VIOLATED*" $line] } {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}
proc dgb_net_slew { net } {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set slew [get_property $port slew_max]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}
set slew_target [expr { 0.9 * $::env(TOP_ECO_SLEW_LIMIT) }]
set resized 0
set unmended {}
set tried [dict create]
foreach name [dgb_slew_violators] {
  if { [llength [get_pins -quiet $name]] } {
    set net [get_nets -of_objects [get_pins $name]]
  } else {
    set net [get_nets -of_objects [get_ports $name]]
  }
  set driver ""
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set driver [$pin instance]
  }
  if { $driver eq "" || [dict exists $tried [get_full_name $driver]] } {
    continue
  }
  dict set tried [get_full_name $driver] 1
  if { [[sta::sta_to_db_net $net] isDoNotTouch] } {
    lappend unmended $name
    continue
  }
  set cell [get_property $driver ref_name]
  # Cells of the same name stem (INVx1 to INVx2, INVx3, ...) and the same function, in LVT
  set candidates {}
  set own [lindex [get_lib_cells */$cell] 0]
  regsub {x[0-9]+[a-z]*_ASAP7_75t_[A-Z]+$} $cell {} stem
  foreach equiv [get_lib_cells -quiet */${stem}x*_ASAP7_75t_L] {
    set equiv_name [get_name $equiv]
    if { [sta::equiv_cells $own $equiv] && [dgb_usable $equiv_name] && [dgb_width $equiv_name] >= [dgb_width $cell] } {
      lappend candidates [list [dgb_width $equiv_name] [get_property $equiv area] $equiv_name]
    }
  }
  set done 0
  foreach candidate [lsort -integer -index 0 [lsort -real -index 1 [lsort -unique -index 2 $candidates]]] {
    set choice [lindex $candidate 2]
    replace_cell $driver [lindex [get_lib_cells */$choice] 0]
    if { [dgb_net_slew $net] <= $slew_target } {
      set done 1
      break
    }
  }
  if { $done } {
    incr resized
  } else {
    replace_cell $driver [lindex [get_lib_cells */$cell] 0]
    lappend unmended $name
  }
}
utl::info FLW 957 "$resized slew drivers replaced; not mended: [llength $unmended] [lrange $unmended 0 9]"
dgb_eco_report "after slew repair"

# Hold
# Delay cells go in front of each pin that misses hold at any corner, up to four in a row, as long as setup
# at that pin keeps 30 ps at every corner. Each cell's gain at FF and cost at SS are as measured in front of
# a station register, so that one or two cells suffice for most pins. Pins on nets that must not be touched
# (the PHY lane nets) are left out.
set hold_target 5.0
# (setup_margin is that of the swaps above)
set hold_cells {
  HB1xp67_ASAP7_75t_L 7.0 10.0
  HB2xp67_ASAP7_75t_L 14.0 26.0
  HB3xp67_ASAP7_75t_L 21.0 44.0
  HB4xp67_ASAP7_75t_L 29.0 63.0
}
set hold_pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_target] {
  set pin [get_property $path endpoint]
  if { ![$pin is_top_level_port] } {
    lappend hold_pins $pin
  }
}
set padded 0
set hold_count 0
foreach pin $hold_pins {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if { [$net isDoNotTouch] } {
    continue
  }
  # A partition pin's cells stand at the nearest rows outside the partition
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  set cells 0
  while { $cells < 4 } {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if { $hold >= $hold_target } {
      break
    }
    set choice ""
    foreach {cell gain cost} $hold_cells {
      if { $setup - $cost < $setup_margin } {
        break
      }
      set choice $cell
      if { $gain >= $hold_target - $hold } {
        break
      }
    }
    if { $choice eq "" } {
      break
    }
    insert_buffer -buffer_cell $choice -load_pins $pin -location $location \
      -buffer_name eco_hold -net_name eco_hold_net
    incr cells
  }
  if { $cells } {
    incr padded
    incr hold_count $cells
  }
}
utl::info FLW 952 "[llength $hold_pins] pins below $hold_target ps of hold, $padded padded with $hold_count delay cells"
dgb_eco_report "after hold padding"

# Legalize the new and resized cells, every other cell locked; an LVT twin keeps its place
set changed [dict create]
set twins 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if { ![dict exists $masters $name] } {
    dict set changed $name $inst
  } elseif { [dict get $masters $name] ne [$master getName] } {
    if { [dgb_width [dict get $masters $name]] != [$master getWidth] } {
      dict set changed $name $inst
    } else {
      incr twins
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set locations [dict create]
dict for {name inst} $changed {
  set_placement_padding -instances [get_cells $name] -left 1 -right 1
  dict set locations $name [$inst getLocation]
}
if { [dict size $changed] } {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set farthest 0
set farthest_name ""
dict for {name inst} $changed {
  lassign [dict get $locations $name] old_x old_y
  lassign [$inst getLocation] x y
  set distance [expr { (abs($x - $old_x) + abs($y - $old_y)) / double($dbu) }]
  if { $distance > $farthest } {
    set farthest $distance
    set farthest_name $name
  }
}
utl::info FLW 953 [format "%d cells added or resized, the farthest moved %.1f um (%s); %d LVT twins in place" \
  [dict size $changed] $farthest $farthest_name $twins]
dgb_eco_report "after legalization"

# Nets to route: every signal net on an added or resized cell, and every net that the full route left with a
# violation. An LVT twin has the same pins, so its nets keep their wires.
set touched [dict create]
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] 1
    }
  }
}
set changed_nets [dict size $touched]
set drc_nets 0
set report [open $::env(DGB_ECO_ROUTE_DRC)]
foreach line [split [read $report] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if { $net eq "NULL" } {
      utl::error FLW 958 "net $name of the route's violation report is not in the database"
    }
    if { [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]] } {
      dict set touched [$net getName] 1
      incr drc_nets
    }
  }
}
close $report
utl::info FLW 954 "[dict size $touched] nets to route: $changed_nets on added or resized cells, $drc_nets with violations of the full route"
set nets_file [open $::env(RESULTS_DIR)/6_eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $nets_file $name
}
close $nets_file

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_eco_edit.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
