# Timing ECO on the routed top, ahead of its final report and GDS
# The flow repairs hold once, after the tree, on placement parasitics. The routed top still misses hold on
# port paths (PHY training status, cfg_rsp_ready, rst_n; -72.7 ps at FF at global route,
# runs/top_route_03.rst). Here setup and hold are repaired on the flow's extracted parasitics, read for
# each corner, and only the changed cells and their neighbours' nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_in.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Cells as they stand, to find what the repair adds or resizes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose
source $::env(TOP_FLOW_DIR)/hold_cells.tcl

set changed {}
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
    dict set changed_names $name 1
  }
}
utl::info FLW 940 "[llength $changed] cells added or resized"

# Only the changed cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $changed {
  set_placement_padding -instances [get_cells [$inst getName]] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of the changed cells and of the cells near them (within 5 to 15 um, by 10 um buckets) are routed
# again: a neighbour's pin whose access the old wires had taken stopped the partition's ECO route (DRT-1231,
# runs/channel_route_03.rst). Partitions are left out, so that their long nets keep their wires.
set touched [dict create]
set reach [expr { 5 * $dbu }]
set bucket [expr { 10 * $dbu }]
set buckets [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  for { set bx [expr { ([$box xMin] - $reach) / $bucket }] } { $bx <= ([$box xMax] + $reach) / $bucket } { incr bx } {
    for { set by [expr { ([$box yMin] - $reach) / $bucket }] } { $by <= ([$box yMax] + $reach) / $bucket } { incr by } {
      dict set buckets "$bx,$by" 1
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near [dict exists $changed_names [$inst getName]]
  for { set bx [expr { [$box xMin] / $bucket }] } { !$near && $bx <= [$box xMax] / $bucket } { incr bx } {
    for { set by [expr { [$box yMin] / $bucket }] } { $by <= [$box yMax] / $bucket } { incr by } {
      if { [dict exists $buckets "$bx,$by"] } {
        set near 1
        break
      }
    }
  }
  if { !$near || [[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 941 "[dict size $touched] nets routed again"
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
