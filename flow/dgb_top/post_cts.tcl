# After the tree: port budgets move to the registers' mean clock arrival, then setup and hold repair

set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
