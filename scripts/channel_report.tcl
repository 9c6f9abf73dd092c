# Timing and size of a channel partition database in one mode: CHANNEL_DB, CHANNEL_MODE_SDC, and for a database
# with a clock tree CHANNEL_STAGE=cts (placement parasitics) or grt (global route parasitics)

source [file dirname [info script]]/channel_libs.tcl
read_db $::env(CHANNEL_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set stage [expr {[info exists ::env(CHANNEL_STAGE)] ? $::env(CHANNEL_STAGE) : "place"}]
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHANNEL_MODE_SDC)
estimate_parasitics [expr {$stage eq "grt" ? "-global_routing" : "-placement"}]

# Cells: physical-only cells (taps, fill, decap) are not counted
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set lvt 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  } elseif {[string match *_ASAP7_75t_L [$master getName]]} {
    incr lvt
  }
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts [format "cells %d, of which flops %d, SLVT %d (%.1f%%), LVT %d (%.1f%%)" $cells $flops \
  $slvt [expr {100.0 * $slvt / $cells}] $lvt [expr {100.0 * $lvt / $cells}]]
puts [format "cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Setup at the slow corner, hold at the fast corner
foreach {label scene side} {setup slow max hold fast min} {
  set found [sta::find_scene $scene]
  puts [format "%s, %s corner: worst slack %.1f ps, total negative slack %.1f ps" $label $scene \
    [expr {[sta::worst_slack_scene $found $side] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $found $side] * 1e12}]]
}
report_checks -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1
