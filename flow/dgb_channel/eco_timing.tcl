# Timing of the routed ECO: slew, setup and hold repair on extracted parasitics, new routes, fill
# Only failing pins and endpoints are repaired: the flow's margins would reach the whole partition, which
# the ECO keeps.

set eco_script_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_patched.odb 6_eco_patched.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [open $::env(REPORTS_DIR)/eco_timing.txt w]

# Extracted parasitics (eco_extract.tcl), read into each corner
# Read once, they left the fast corner's hold some picoseconds off sign-off's.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_patched.spef
}

proc report_slack {log stage} {
  foreach corner {slow fast} {
    set line [format "%s %s: setup %.1f ps, hold %.1f ps, setup tns %.1f ps" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] \
      [sta::total_negative_slack -corner $corner -max]]
    puts $line
    puts $log $line
  }
}
report_slack $log routed

# Repair in rounds, each on the parasitics extracted after the last one, until slew, setup and hold are
# met or three rounds have run. Each round's margins are wider, since a round's new wires, estimated
# during repair, came out slower once routed: after the first round, hold read 8.7 ps worse than its
# estimate and setup 7.2 ps short (runs/channel_eco_01.rst).
set setup_margins {0 5 10}
set hold_margins {3 6 10}
set repaired 0
for {set round 1} {$round <= 3} {incr round} {
  set design_fails [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
  set setup_fails [expr {[sta::worst_slack -max] < 0}]
  set hold_fails [expr {[sta::worst_slack -min] < 0}]
  puts $log "slew and capacitance violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
  if {!($design_fails || $setup_fails || $hold_fails)} {
    break
  }
  set repaired $round
  puts $log "round $round"
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]]
  }

  set_dont_use $::env(DONT_USE_CELLS)
  remove_fillers
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  if {$design_fails} {
    repair_design
  }
  if {$setup_fails} {
    repair_timing -setup -setup_margin [lindex $setup_margins [expr {$round - 1}]] -skip_gate_cloning -skip_buffer_removal -verbose
  }
  # Hold is repaired to 3 ps in the first round, where eight endpoints of the partition lie below that
  # against about two hundred below the flow's 10 ps. Later rounds widen it a little, since every endpoint
  # under the margin gets repaired, not only the failing ones.
  if {$hold_fails} {
    repair_timing -hold -hold_margin [lindex $hold_margins [expr {$round - 1}]] -verbose
  }

  # Cells the repair added, resized or moved; only these may move in legalization. The nets of every cell
  # whose connections changed are routed again, as are those of every cell within 5 um of a moved one.
  set changed {}
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] \
      [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne [lrange $now 0 1]} {
      lappend changed $inst
      puts $log "repair: $name [[$inst getMaster] getName]"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $changed {
    set_placement_padding -instances [get_cells [$inst getName]] -left 2 -right 2
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set reach [expr {5 * $dbu}]
  set bin_size [expr {10 * $dbu}]
  set near_bins [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] \
      [expr {[$box yMax] + $reach}]]
    lassign $area x0 y0 x1 y1
    for {set bin_x [expr {$x0 / $bin_size}]} {$bin_x <= $x1 / $bin_size} {incr bin_x} {
      for {set bin_y [expr {$y0 / $bin_size}]} {$bin_y <= $y1 / $bin_size} {incr bin_y} {
        dict lappend near_bins "$bin_x $bin_y" $area
      }
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    for {set bin_x [expr {[$box xMin] / $bin_size}]} {!$near && $bin_x <= [$box xMax] / $bin_size} {incr bin_x} {
      for {set bin_y [expr {[$box yMin] / $bin_size}]} {!$near && $bin_y <= [$box yMax] / $bin_size} {incr bin_y} {
        if {![dict exists $near_bins "$bin_x $bin_y"]} {
          continue
        }
        foreach area [dict get $near_bins "$bin_x $bin_y"] {
          lassign $area x0 y0 x1 y1
          if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend touched $net
        }
      }
    }
  }
  set touched [lsort -unique $touched]
  puts $log "repair: [llength $changed] cells, [llength $touched] nets routed again"
  foreach net $touched {
    puts $log "  net [$net getName]"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_timing_drc.rpt -droute_end_iter 64 -verbose 1

  # This round's slack on its own extracted wires, extracted in a session of its own (eco_extract.tcl)
  write_db $::env(RESULTS_DIR)/6_eco_round$round.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_round$round.sdc
  set ::env(ECO_EXTRACT_NAME) 6_eco_round$round
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $eco_script_dir/eco_extract.tcl \
    >& $::env(LOG_DIR)/eco_extract_round$round.log
  unset ::env(ECO_EXTRACT_NAME)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_round$round.spef
  }
  report_slack $log "round $round repaired"
}

# Antennas on the new wires
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_antenna_drc.rpt -droute_end_iter 64 -verbose 1
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Slack after repair, extracted once the database is written
if {$repaired} {
  set ::env(ECO_EXTRACT_NAME) 6_1_fill
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $eco_script_dir/eco_extract.tcl \
    >& $::env(LOG_DIR)/eco_extract_fill.log
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_1_fill.spef
  }
  report_slack $log repaired
}
close $log
