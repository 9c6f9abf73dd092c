# After the tree: taps and partition branches padded to one mean clock arrival,
# port budgets moved to that mean, then setup and hold repair

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
dgb_clock::balance

# The SDC is read once, after the trunk: a port's input delay with a reference pin can't be replaced in OpenSTA
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# Every DFI input pays 5% variation on the mean clock arrival at both ends of its hold check, about 60 ps at
# FF. The platform's list of barred cells takes the hold buffers (HBnxp67) too, and repair then strung
# 10,958 BUFx2 of 12 to 15 ps each (runs/top_route_01.rst). The hold buffers are freed for this repair.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
source $::env(TOP_FLOW_DIR)/hold_cells.tcl
detailed_placement
check_placement -verbose
# Supply pins of the buffers added here
global_connect
