# Parasitics of the patched and routed partition, for the timing stage, and of each round of its repair
# Extraction reorders the wires in the database, and detailed routing in the same session then finds
# broken nets (DRT checkConnectivity). It also drops the router's patches: with a round's extraction in
# the timing stage's own session, the written database had lost every patch, sign-off's routing item
# counted 15,642 M2 minimum-area misses, and the GDS lost 20 M2 wire pieces (runs/channel_eco_02.rst).
# So it runs in a session of its own and writes only the SPEF. ECO_EXTRACT_NAME names the database
# (default 6_eco_patched).

set name 6_eco_patched
if { [info exists ::env(ECO_EXTRACT_NAME)] } {
  set name $::env(ECO_EXTRACT_NAME)
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $name.odb $name.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$name.spef
