# Setup and hold of a dgb_top database at each corner, with placement parasitics, or after the tree
# (DGB_REPORT_TREE set) with propagated clocks and global-route parasitics where a route exists, or on a
# routed database with extracted parasitics (DGB_REPORT_SPEF)

source $::env(SCRIPTS_DIR)/load.tcl
if { [info exists ::env(DGB_REPORT_SPEF)] } {
  # The SDC is read after the parasitics, so that the port budgets count from this layout's mean clock
  # arrival, as in sign-off, and not from the reference pin that the flow wrote at its tree step
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$::env(DGB_REPORT_ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(DGB_REPORT_SPEF)
  }
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  source $::env(TOP_SDC_FILE)
} else {
  load_design $::env(DGB_REPORT_ODB) $::env(DGB_REPORT_SDC)
  if { [info exists ::env(DGB_REPORT_TREE)] } {
    set_propagated_clock [all_clocks]
  }
  if { [grt::have_routes] } {
    estimate_parasitics -global_routing
  } else {
    # The tree step builds and repairs with M5's resistance on clock wires (pre_cts.tcl); the platform's 51 ohm/um
    # put the registers' clock 300 ps later at the fast corner than the repair had seen
    if { [info exists ::env(DGB_REPORT_TREE)] } {
      set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
  }
}

set report [open $::env(DGB_REPORT_OUT) w]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach side {max min} check {setup hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $report [format "%-5s %-5s WNS %8.1f ps  TNS %12.1f ps" $corner $check $worst $total]
  }
}

# Failing endpoints by where their worst path starts and ends: a top port, a partition pin or a register of
# the top (a station, the router or a chain end)
proc dgb_report_side { pin } {
  if { [$pin is_top_level_port] } {
    return port
  }
  if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
    return partition
  }
  return register
}
foreach corner $::env(CORNERS) {
  foreach side {max min} check {setup hold} {
    set found {}
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0] {
      lappend found [list [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack]]
    }
    set classes [dict create]
    foreach entry $found {
      lassign $entry start end slack
      set class "[dgb_report_side $start] to [dgb_report_side $end]"
      dict incr classes "$class count"
      if { ![dict exists $classes "$class worst"] || $slack < [dict get $classes "$class worst"] } {
        dict set classes "$class worst" $slack
      }
    }
    foreach key [lsort [dict keys $classes "* count"]] {
      set class [string range $key 0 end-6]
      puts $report [format "%-5s %-5s %-22s %6d endpoints, worst %8.1f ps" $corner $check $class \
        [dict get $classes $key] [dict get $classes "$class worst"]]
    }
  }
}
puts $report "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
close $report

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(DGB_REPORT_OUT).setup
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $::env(DGB_REPORT_OUT).hold
report_checks -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 \
  -format summary > $::env(DGB_REPORT_OUT).summary
