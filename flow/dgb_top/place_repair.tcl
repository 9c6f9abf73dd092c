# Setup repair after placement, in place of the flow's own step (repair_timing_post_place.tcl)
# The flow's step repairs setup and hold with ideal clocks. Its hold repair put 3,694 delay cells on port
# paths whose hold the propagated tree changes anyway, 220 of them on PHY lane nets, where they stood in the
# DFI band and pulled the lanes' wires over the partitions (runs/top_route_02.rst). Hold is repaired once,
# after the tree, against port budgets at the registers' mean clock arrival (post_cts.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_5_place_dp.odb 3_place.sdc

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

estimate_parasitics -placement
# No driver takes more than 150 um of wire. At repair's estimate a 300 um spine segment met the slew limit, and
# its extracted slew at the far register was up to 450 ps (runs/top_route_08.rst).
repair_design -max_wire_length 150 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
