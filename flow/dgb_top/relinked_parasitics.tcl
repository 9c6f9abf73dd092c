# Extracted parasitics and written constraints of the relinked top, as the timing stage and the final report read them

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco_in.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_in.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_in.spef
}

# Constraints
# The port budgets count from the routed tree's mean clock arrival, so the SDC is read once the parasitics are in.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(TOP_SDC_FILE)
orfs_write_sdc $::env(RESULTS_DIR)/6_eco_in.sdc
