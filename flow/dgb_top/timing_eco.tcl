# Late timing fixes on the routed top, ahead of its final report and GDS
# The repair after global routing leaves hold misses at FF on port and partition paths into the stations, and
# slew misses on the station-to-station spine wires, that only the extracted layout shows. Setup repair
# can't run here: the routed database has no global route, and the resizer stopped with RSZ-0074 on the
# first net that it changed (runs/top_route_06.rst). Slew is repaired by repair_design, and hold by delay
# cells at the failing pins where setup allows; only the changed cells move and only their nets are routed
# again.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco_in.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics and constraints
# The incremental route starts first, and the extracted parasitics go over placement estimates: a net that
# the repair changes is then estimated from placement. With the extracted parasitics read before the
# incremental route started, repair_design stopped with EST-0104. The SDC is read after the parasitics,
# since the port budgets count from the routed tree's mean clock arrival, and the flow's written SDC holds a
# reference pin chosen at the tree step.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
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

# Slew
# Most misses are station outputs (INVx1) on 100 um of spine wire. The margin is half the flow's, since only
# the nets that the repair makes are estimated; every other net keeps its extracted wire.
repair_design -slew_margin 10 -cap_margin 10
dgb_eco_report "after slew repair"

# Hold
# Delay cells go in front of each pin that misses hold at any corner, up to four in a row, as long as setup
# at that pin keeps 30 ps at every corner. Each cell's gain at FF and cost at SS are as measured in front of
# a station register, so that one or two cells suffice for most pins. Pins on nets that must not be touched
# (the PHY lane nets) are left out.
set hold_target 5.0
set setup_margin 30.0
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

# Legalize the new and resized cells, every other cell locked
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    dict set changed $name $inst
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
detailed_placement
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
utl::info FLW 953 [format "%d cells added or resized, the farthest moved %.1f um (%s)" \
  [dict size $changed] $farthest $farthest_name]
dgb_eco_report "after legalization"

# Every net on a changed cell is routed again, and every signal net of a cell within 5 um of one. On the
# routed top of top_route_10, with only the changed cells' nets routed again, the router stopped in its
# third iteration with DRT-1231 on a pin whose access the old wires around a new cell had taken, and the
# restart of the whole route ended with 132 violations (runs/top_eco_01.rst). The clock nets keep their
# wires.
set touched [dict create]
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
set changed_nets [dict size $touched]
set reach [expr { 5 * $dbu }]
set bin_size [expr { 10 * $dbu }]
set near_bins [dict create]
dict for {name inst} $changed {
  set box [$inst getBBox]
  set area [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
    [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
  lassign $area x0 y0 x1 y1
  for { set bin_x [expr { $x0 / $bin_size }] } { $bin_x <= $x1 / $bin_size } { incr bin_x } {
    for { set bin_y [expr { $y0 / $bin_size }] } { $bin_y <= $y1 / $bin_size } { incr bin_y } {
      dict lappend near_bins "$bin_x $bin_y" $area
    }
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [dict exists $changed [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set near 0
  for { set bin_x [expr { [$box xMin] / $bin_size }] } { !$near && $bin_x <= [$box xMax] / $bin_size } { incr bin_x } {
    for { set bin_y [expr { [$box yMin] / $bin_size }] } { !$near && $bin_y <= [$box yMax] / $bin_size } { incr bin_y } {
      if { ![dict exists $near_bins "$bin_x $bin_y"] } {
        continue
      }
      foreach area [dict get $near_bins "$bin_x $bin_y"] {
        lassign $area x0 y0 x1 y1
        if { [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1 } {
          set near 1
          break
        }
      }
    }
  }
  if { $near } {
    incr neighbours
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} } {
        dict set touched [$net getName] $net
      }
    }
  }
}
utl::info FLW 954 "[dict size $touched] nets routed again: $changed_nets on changed cells, the rest on $neighbours cells within 5 um"
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Detailed route
# The router can stop with DRT-1231 on a pin of a cell that the ECO did not touch, whose access the old
# wires around a new cell had taken (runs/channel_route_02.rst). The nets of that cell then lose their
# wires too, and the route starts again; they keep their guides from the full route.
set attempt 1
while { 1 } {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if { $attempt >= 4 || ![llength $blocked] } {
    error $message
  }
  foreach {line pin_name} $blocked {
    set inst [$block findInst [string range $pin_name 0 [expr { [string last / $pin_name] - 1 }]]]
    if { $inst eq "NULL" } {
      error $message
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 955 "attempt $attempt: $pin_name had no access point, its cell's nets are routed again"
  }
  incr attempt
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
