# Global route of dgb_top, then slew and setup repair on its parasitics, in place of the flow's own step
# The flow's step ends with an incremental route after power recovery, which failed on any overflow
# (GRT-0116). Here the route must end without overflow (global_route stops with an error otherwise).

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

# Layer adjustments in place of the platform's 0.25 on every layer. With 0.25, the spine's long vertical
# buses took M3 (47.7% of its capacity) ahead of M5 (34.0%) and M7 (7.9%), and detailed routing's first
# iteration left 20,559 violations, most on M2 and M3 where the cells' pins are reached, after two hours
# (runs/top_route_03.rst). M2 and M3 keep room for pin access; M6 and M7 give their tracks to the long
# wires, and over the partitions the sideband buses have only the free M6 bands.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.1

# Layers by resistance for the nets of the worst-slack paths. Sign-off missed setup by 130.2 ps on read data
# from station 1 of channel 7 to station 0, 678 um down the spine through nine BUFx12, whose extracted loads
# were up to 1.6 times the estimate (runs/top_route_11.rst). That route used M3 at 50.5% and M5 at 47.4% of
# their capacity and M7, free over the partitions too, at 17.0%; M7 has 0.0125 kohm/um against 0.0363 on M3
# and 0.0193 on M5. Resistance-aware assignment puts the critical nets on the upper layers first. On the
# partition's tree database with 10% critical nets it moved 3.4% of M7's capacity onto M7 and raised the
# estimated worst setup slack from +3.3 to +10.2 ps, at four times the route's run time. The top takes
# 20%, since its long spine buses are many. The flow's layer values stay: on the partition of
# runs/top_route_12.rst, routed, the extracted wire capacitance of 6,814 nets read 0.95 times the estimate
# from their routed lengths, so the top's long wires lost their time in the route rather than in the values.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -resistance_aware -critical_nets_percentage $::env(TOP_GRT_CRITICAL_PERCENT)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global-route parasitics; the cells that it adds or moves are routed incrementally. Slew comes
# first: hold buffers that the tree step left at the port end of a wire across a partition drove it with
# up to 589 ps of slew and cost up to 330 ps (runs/top_route_03.rst). Hold comes last, with a margin of its
# own: after the tree step's repair alone, hold fell from +3.7 ps after the tree to -13.9 ps here, on 147
# boundary and 30 port endpoints (runs/top_route_10.rst). Against the incremental route, hold repair had
# taken 16 s an iteration on 4,128 endpoints (runs/top_route_03.rst).
set_dont_use $::env(DONT_USE_CELLS)
# The partition's views give its input pins no transition limit, so the 600 um wires from the chain end
# registers at the north end to the partitions' scan inputs stayed unbuffered with 1.75 ns of slew. The
# library's own limit of 320 ps holds for them too.
set_max_transition 320 [current_design]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# The clock's groups on the route's parasitics, for the record. Rebalancing their pads here, inside the
# incremental route, stopped repair and the next parasitics estimate with EST-0104 (inconsistent
# parasitics) once pads had been removed (runs/top_route_09.rst).
source $::env(TOP_FLOW_DIR)/clock_trunk.tcl
dgb_clock::report_groups "global route"

global_route -start_incremental
repair_design_helper
# Without buffer removal and gate cloning. With them, the incremental route stopped during setup repair with
# a negative edge usage (GRT-0228) on every placement since runs/top_route_04.rst; on the tree database of
# runs/top_route_08.rst it stopped so with the repair run whole, in rounds of 50 iterations and in rounds
# after a full route, and ran to its end without those two moves.
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(TOP_GRT_SETUP_MARGIN) -verbose \
  -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $::env(TOP_GRT_HOLD_MARGIN) -verbose -skip_buffer_removal -skip_gate_cloning

# The hold buffers added here go beside their loads, as after the tree. Left at the port end, a sideband
# input's BUFx2 drove the 50.9 fF wire across the partition with 419 ps of slew and missed setup by
# 117.9 ps in sign-off (runs/top_route_12.rst).
source $::env(TOP_FLOW_DIR)/hold_cells.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
dgb_clock::report_groups "global route, repaired"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
