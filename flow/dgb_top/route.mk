# Routing settings of dgb_top, passed to the global and detailed routing steps only, so that a change here
# reruns routing and not the stages before it.

# The first global route of the wider floorplan still overflowed by 82,682 after one round, over the lower
# pair's partition edges beside the DFI band (runs/top_route_01.rst). Global routing keeps its overflow
# after ten rounds instead of failing, and detailed routing gets a bounded number of iterations, so that
# the run reaches a GDS whose violations the sign-off reports.
TOP_ROUTE_SETTINGS = GLOBAL_ROUTE_ARGS="-congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose" \
	DETAILED_ROUTE_END_ITERATION=12 NUM_CORES=8
