# Flat timing of dgb_top with every partition linked from its own netlist, one mode and one corner
# Run from the repository root by scripts/flat_timing.sh, which sets the FLAT_* variables.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# Cells, macros and both levels' netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_CHANNEL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dgb_top

set partitions [get_cells -filter "ref_name == dgb_channel" *]
set partition_names [lsort [lmap partition $partitions { get_full_name $partition }]]
puts "FLAT partitions: [llength $partitions] ($partition_names)"
if {[llength $partitions] != 8} {
  error "expected eight dgb_channel instances in dgb_top"
}

# Parasitics, the partition's once for each instance
if {$::env(FLAT_CHANNEL_SPEF) ne ""} {
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(FLAT_CHANNEL_SPEF)
  }
}
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}

# Constraints of the mode; the clock is propagated once the tree exists
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
source constraints/dgb_top/$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(FLAT_CASE)]} {
  source $::env(FLAT_CASE)
}

# Worst path of one group, with its verdict
proc worst {label paths} {
  if {[llength $paths] == 0} {
    puts "FLAT $label: no constrained path, FAIL"
    return
  }
  set path [lindex $paths 0]
  set slack [sta::format_time [$path slack] 1]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts "FLAT $label: slack $slack ps from $from to $to, [expr {[$path slack] < 0 ? {FAIL} : {PASS}}]"
}

# Groups of paths
# A path at the top starts and ends at the top's own registers or ports, one across the boundary passes a
# partition pin, and one inside the partitions starts and ends at partition registers. Cells are taken at
# the leaves, since a synthesized top keeps its stations as modules. The clock port stays out of the top's
# startpoints, since -from a clock source takes every path that the clock launches.
set boundary {}
foreach pin [get_pins -of_objects $partitions] {
  if {[get_name $pin] ne "clk"} {
    lappend boundary $pin
  }
}
set top_cells {}
set inside {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[lindex [split [get_full_name $cell] /] 0] in $partition_names} {
    lappend inside $cell
  } else {
    lappend top_cells $cell
  }
}
set top_starts [concat [all_inputs -no_clocks] $top_cells]
set top_ends [concat [all_outputs] $top_cells]

# Setup at SS, hold at SS and FF
set fields {-fields {slew capacitance fanout} -digits 1 -format full_clock_expanded}
foreach check $::env(FLAT_CHECKS) {
  set delay [dict get {setup max hold min} $check]
  set label "$mode $corner $check"

  worst "$label top" [find_timing_paths -path_delay $delay -from $top_starts -to $top_ends -sort_by_slack]
  worst "$label crossing" [find_timing_paths -path_delay $delay -through $boundary -sort_by_slack]
  worst "$label inside" [find_timing_paths -path_delay $delay -from $inside -to $inside -sort_by_slack]
  set failing [find_timing_paths -path_delay $delay -slack_max -0.0 -group_path_count 100000 -endpoint_path_count 1]
  puts [format "FLAT %s: total negative slack %.1f ps on %d endpoints" $label \
    [total_negative_slack -$delay] [llength $failing]]

  puts "\n$label: worst path at the top"
  report_checks -path_delay $delay -from $top_starts -to $top_ends {*}$fields
  puts "\n$label: worst paths across a partition boundary"
  report_checks -path_delay $delay -through $boundary -group_path_count 3 -endpoint_path_count 1 {*}$fields
  puts "\n$label: worst path inside a partition"
  report_checks -path_delay $delay -from $inside -to $inside {*}$fields
}

# Clock skew between the levels
# The top's tree leads each partition's clock pin by the partition's own insertion delay, so that its
# registers and the top's see the edge together. Each partition's mean register arrival is compared with
# the mean of the top's own registers, within 5% of the period (47 ps).
if {$::clock_tree_built && $mode eq "func"} {
  set limit 47.0
  set top_times {}
  array set partition_times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    set owner top
    foreach name $partition_names {
      if {[string first "$name/" [get_full_name $pin]] == 0} {
        set owner $name
      }
    }
    if {$owner eq "top"} {
      lappend top_times $time
    } else {
      lappend partition_times($owner) $time
    }
  }
  set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
  puts [format "FLAT %s %s level mean: top %.1f ps over %d registers" $mode $corner $top_mean [llength $top_times]]
  foreach name $partition_names {
    set times $partition_times($name)
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $top_mean}]
    set slack [expr {$limit - abs($offset)}]
    puts [format "FLAT %s %s level skew %s: slack %.1f ps, its %d registers %+.1f ps from the top's mean, %s" \
      $mode $corner $name $slack [llength $times] $offset [expr {$slack < 0 ? {FAIL} : {PASS}}]]
  }
}
