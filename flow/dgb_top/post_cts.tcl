# After the tree: the partitions' clock trunk balanced against the registers' mean
# clock arrival, port budgets moved to that mean, then setup and hold repair

source $::env(TOP_FLOW_DIR)/partition_clock.tcl
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set root_net [dgb_clock::root_net $::dgb_clock_port_net]
dgb_clock::build_trunk $root_net
dgb_clock::balance $root_net

# The SDC is read once, after the trunk: a port's input delay with a reference pin can't be replaced in OpenSTA
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
# Supply pins of the buffers added here
global_connect
