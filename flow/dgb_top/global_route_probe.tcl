# Global route of the placed top, before the clock tree, to size the spine and the DFI band from congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
# One round of overflow removal is enough to see where the demand lies; the full 50 took minutes each.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_probe.rpt -allow_congestion \
  -congestion_iterations 1 -verbose
write_guides $::env(RESULTS_DIR)/congestion_probe.guide
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(RESULTS_DIR)/congestion_probe.odb
