# Routing settings of dgb_top, passed to the routing steps only, so that a change here reruns routing and
# not the stages before it.

# Global routing (global_route.tcl) is single-threaded; detailed routing runs on 8 threads.
TOP_ROUTE_SETTINGS = NUM_CORES=8
