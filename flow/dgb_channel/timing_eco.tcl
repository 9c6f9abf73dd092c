# Late fixes on the routed partition, ahead of its final report and GDS
# Sign-off of the routed partition left misses that the flow's own repair did not see: hold at the
# head of scan chain 0 (-1.65 ps at FF, the port's minimum delay being 0), and a clock slew of 60.5 ps at
# the typical corner on a leaf of the encoder's gated clock whose sinks spanned 88 um. After the rebuild
# with the PHY-edge budget of 534 ps, one split of the read FIFO's output leaf (20 sinks over 133 um) still
# left 61.9 ps at 3 pins of its first half, and the wire from chain 5's last flop to its port buffer
# reached 322.7 ps of slew at SS (limit 320 ps).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set touched {}

# Chain heads
# A buffer in front of the first flop of each chain, behind its scan_in port buffer and beside it. Placed
# beside the flop, among the retry queue's flops, it left a neighbour's pin without access (DRT-1231).
for {set chain 0} {$chain < 8} {incr chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head_net ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set port_buffer [$iterm getInst]
      set head_net [[$port_buffer findITerm Y] getNet]
    }
  }
  lassign [$port_buffer getLocation] buffer_x buffer_y
  foreach iterm [$head_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      set pin "[[$iterm getInst] getName]/SI"
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
        -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
        -buffer_name eco_scan_hold_$chain -net_name eco_scan_hold_net_$chain
      lappend touched $head_net [$iterm getNet]
      puts "chain $chain: hold buffer in front of $pin"
    }
  }
}

# Chain tails
# A wire of more than 40 um from a chain's last flop to its scan_out port buffer gets a repeater at its
# middle.
proc eco_new_cell {name} {
  expr {[string match eco_scan_* $name] || [string match *_eco $name]}
}
for {set chain 0} {$chain < 8} {incr chain} {
  set tail_buffer [$block findInst "scan_out_${chain}_buffer"]
  if {$tail_buffer eq "NULL"} {
    error "scan_out_${chain}_buffer not found"
  }
  set tail_net [[$tail_buffer findITerm A] getNet]
  set driver [$tail_net getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [[$tail_buffer findITerm A] getAvgXY] found load_x load_y
  set length [expr {(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / double($dbu)}]
  if {$length <= 40} {
    continue
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins scan_out_${chain}_buffer/A] \
    -location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]] \
    -buffer_name eco_scan_tail_$chain -net_name eco_scan_tail_net_$chain
  lappend touched $tail_net [[$tail_buffer findITerm A] getNet]
  puts [format "chain %d: repeater in the middle of %.1f um to scan_out_%d_buffer" $chain $length $chain]
}

# Long clock leaves
# A leaf whose sinks span more than 60 um gets a second buffer of its kind, fed from the same net and placed
# among its far half, so both halves stay one level below the same branch. Both halves are checked again,
# since one split of a leaf over 133 um left a half that still spanned more than 60 um.
set split 0
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
while {[llength $leaves] > 0} {
  set inst [lindex $leaves 0]
  set leaves [lrange $leaves 1 end]
  set net [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= 60 * $dbu} {
    continue
  }
  set axis [expr {$height >= $width ? 2 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  lassign [$inst getLocation] driver_x driver_y
  set driver_position [expr {$axis == 2 ? $driver_y : $driver_x}]
  set half [expr {[llength $sinks] / 2}]
  set low [lrange $sinks 0 [expr {$half - 1}]]
  set high [lrange $sinks $half end]
  set far [expr {abs([lindex $high end $axis] - $driver_position) > abs([lindex $low 0 $axis] - $driver_position) ? $high : $low}]

  set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_${split}_eco"]
  set clone_net [odb::dbNet_create $block "[$net getName]_${split}_eco"]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $clone_net
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  $clone setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $clone setPlacementStatus PLACED
  lappend touched $net $clone_net [[$inst findITerm A] getNet]
  lappend leaves $inst $clone
  puts [format "%s: %d sinks over %.1f um, %d moved to %s" [$net getName] [llength $sinks] \
    [expr {max($width, $height) / double($dbu)}] [llength $far] [$clone getName]]
  incr split
}
puts "clock leaves split: $split"

# Shift paths across a split
# A split half with few sinks is faster than its neighbours, and one shift path from a flop on such a half
# to a flop on another leaf missed hold by 0.7 ps at FF. Each SI pin whose flop and whose scan predecessor
# hang on different leaves, one of them split here, gets a buffer in front of it.
set split_nets {}
foreach net_name [lsort -unique [lmap net $touched {$net getName}]] {
  if {[string match clknet_leaf_* $net_name]} {
    lappend split_nets $net_name
  }
}
set padded 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  set capture_clock [[[$inst findITerm CLK] getNet] getName]
  set driver [[$scan_in getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} {
    continue
  }
  set launch_clock [[[[$driver getInst] findITerm CLK] getNet] getName]
  if {$launch_clock eq $capture_clock || ($launch_clock ni $split_nets && $capture_clock ni $split_nets)} {
    continue
  }
  lassign [$scan_in getAvgXY] found x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins "[$inst getName]/SI"] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_scan_split_$padded -net_name eco_scan_split_net_$padded
  lappend touched [$scan_in getNet] [$driver getNet]
  incr padded
}
puts "shift paths across split leaves padded: $padded"

# Legalize the new cells with every other cell locked, and reroute every net whose pins changed. With the
# neighbours free to move, detailed routing stopped on a moved flop's pin (DRT-1231).
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![eco_new_cell [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# New cells keep two sites clear on each side: a clone of a BUFx24 leaf buffer abutting a scan flop left the
# flop's SE pin without an access point (DRT-1231).
foreach inst [$block getInsts] {
  if {[eco_new_cell [$inst getName]]} {
    set_placement_padding -instances [get_cells [$inst getName]] -left 2 -right 2
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
# The router recomputes pin access around the new cells, and a neighbour's pin whose access the old wires
# had used up stopped it (DRT-1231 on an untouched scan flop). The nets of every cell within 5 um of a new
# cell are routed again as well.
set reach [expr {5 * $dbu}]
foreach new_inst [$block getInsts] {
  if {![eco_new_cell [$new_inst getName]]} {
    continue
  }
  set box [$new_inst getBBox]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach
        || [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
  }
}
puts "nets routed again: [llength [lsort -unique $touched]]"
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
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
