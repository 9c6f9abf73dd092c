# Global route of the placed top, or of a later stage's database (DGB_PROBE_ODB and DGB_PROBE_SDC), to see
# where the routing demand lies

source $::env(SCRIPTS_DIR)/load.tcl
set probe_name congestion_probe
if { [info exists ::env(DGB_PROBE_ODB)] } {
  load_design $::env(DGB_PROBE_ODB) $::env(DGB_PROBE_SDC)
  append probe_name _[file rootname $::env(DGB_PROBE_ODB)]
} else {
  load_design 3_6_place_repair_timing.odb 3_place.sdc
}
source $::env(FASTROUTE_TCL)
# One round of overflow removal is enough to see where the demand lies; the full 50 took minutes each.
global_route -congestion_report_file $::env(REPORTS_DIR)/$probe_name.rpt -allow_congestion \
  -congestion_iterations 1 -verbose
write_guides $::env(RESULTS_DIR)/$probe_name.guide
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(RESULTS_DIR)/$probe_name.odb
