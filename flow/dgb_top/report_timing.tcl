# Setup and hold of a dgb_top database at each corner, with placement parasitics, or after the tree
# (DGB_REPORT_TREE set) with propagated clocks and global-route parasitics where a route exists

source $::env(SCRIPTS_DIR)/load.tcl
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

set report [open $::env(DGB_REPORT_OUT) w]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach side {max min} check {setup hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $report [format "%-5s %-5s WNS %8.1f ps  TNS %12.1f ps" $corner $check $worst $total]
  }
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(DGB_REPORT_OUT).setup
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $::env(DGB_REPORT_OUT).hold
report_checks -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 \
  -format summary > $::env(DGB_REPORT_OUT).summary
