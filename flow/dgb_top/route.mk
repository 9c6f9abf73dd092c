# Routing settings of dgb_top, passed to the routing steps only, so that a change here reruns routing and
# not the stages before it.

# The wider floorplan's global route still overflowed by 82,626 after one round, over the lower pair's
# partition edges beside the DFI band, and ten rounds of overflow removal had not ended after 50 minutes
# (runs/top_route_01.rst). Until the floorplan is fixed, global routing keeps its overflow
# (global_route.tcl) and detailed routing stops after four iterations, so that the run reaches a GDS whose
# violations the sign-off reports.
TOP_ROUTE_SETTINGS = DETAILED_ROUTE_END_ITERATION=4 NUM_CORES=8
