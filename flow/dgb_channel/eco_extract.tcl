# Parasitics of the patched and routed partition, for the timing stage
# Extraction reorders the wires in the database, and detailed routing in the same session then finds
# broken nets (DRT checkConnectivity), so it runs in a session of its own and writes only the SPEF.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_patched.odb 6_eco_patched.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_patched.spef
