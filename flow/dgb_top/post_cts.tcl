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
dgb_clock::rehang_late_leaves 40.0

# The SDC is read once, after the trunk: a port's input delay with a reference pin can't be replaced in OpenSTA
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# A PHY lane port faces its partition pin 2 um away with no rows between them, so no buffer can stand on
# that net: hold buffers put there could not be legalised (DPL-0036). Those nets stay untouched.
set lane_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { ![string match phy_* [$bterm getName]] || $net eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "dgb_channel" } {
      $net setDoNotTouch 1
      lappend lane_nets $net
      break
    }
  }
}
utl::info FLW 930 "[llength $lane_nets] PHY lane nets kept free of repair buffers"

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
