# Functional ECO on the routed partition: the cones that the patched RTL changes are copied in from its
# netlist, the new cells are placed among locked neighbours, and the partition is routed again

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
source $::env(CHANNEL_FLOW_DIR)/eco_cones.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set log [open $::env(REPORTS_DIR)/eco_patch.txt w]

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Endpoints that the patch changes
set changed {}
set added {}
foreach line [split [string trim [read [set file [open $::env(ECO_CHANGES)]]]] "\n"] {
  if {![regexp {^(\S+) (.*)$} $line -> result endpoint]} {
    continue
  }
  switch $result {
    changed - undecided {
      lappend changed $endpoint
    }
    added {
      lappend added $endpoint
    }
    removed {
      error "the patch removes $endpoint: removed registers are not supported here"
    }
  }
}
close $file
puts $log "endpoints changed: [llength $changed], added: [llength $added]"

# Both netlists numbered, so that logic the database still holds unchanged is used again
set frozen [open_netlist $::env(ECO_FROZEN_SYNTH)]
set patched [open_netlist $::env(ECO_PATCHED_SYNTH)]
set frozen_nets [dict create]
foreach net [$frozen getNets] {
  set id [cone_id $net]
  if {![dict exists $frozen_nets $id]} {
    dict set frozen_nets $id $net
  }
}
set patched_endpoints [endpoint_nets $patched]

proc split_endpoint {endpoint} {
  set slash [string last / $endpoint]
  if {$slash < 0} {
    return [list "" $endpoint]
  }
  return [list [string range $endpoint 0 $slash-1] [string range $endpoint $slash+1 end]]
}

proc driver_name {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  } elseif {[string match *dbBTerm* $driver]} {
    return "port [$driver getName]"
  }
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# Inside the partition an input port's logic hangs behind its port buffer
proc port_net {bterm} {
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# New registers: the scan twin of the patched cell, unconnected until the cones are in
set new_registers {}
foreach endpoint $added {
  lassign [split_endpoint $endpoint] name pin
  if {$name eq "" || [$block findInst $name] ne "NULL"} {
    continue
  }
  set cell [[[$patched findInst $name] getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $cell -> drive threshold]} {
    error "new register $name is a $cell, which has no scan twin here"
  }
  odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold] $name
  lappend new_registers $name
}

# The net in the database for a net of the patched netlist: logic that is still there, else a copy
set ::copied [dict create]
set ::new_cells {}
set ::new_nets {}
proc database_net {net} {
  global block db frozen_nets copied
  set id [cone_id $net]
  if {[dict exists $copied $id]} {
    return [dict get $copied $id]
  }
  if {[dict exists $frozen_nets $id]} {
    set frozen_net [dict get $frozen_nets $id]
    set existing [$block findNet [$frozen_net getName]]
    if {$existing ne "NULL" && [driver_name $existing] eq [driver_name $frozen_net] && [driver_name $existing] ne ""} {
      if {[string match "port *" [driver_name $existing]]} {
        set existing [port_net [$block findBTerm [lindex [driver_name $existing] 1]]]
      }
      dict set copied $id $existing
      return $existing
    }
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "net [$net getName] of the patched netlist has no driver"
  }
  if {[string match *dbBTerm* $driver]} {
    set result [port_net [$block findBTerm [$driver getName]]]
  } elseif {[is_boundary [$driver getInst]]} {
    set inst [$block findInst [[$driver getInst] getName]]
    if {$inst eq "NULL"} {
      error "register [[$driver getInst] getName] is not in the database"
    }
    set iterm [$inst findITerm [[$driver getMTerm] getName]]
    set result [$iterm getNet]
    if {$result eq "NULL"} {
      set result [odb::dbNet_create $block "eco_net_[llength $::new_nets]"]
      lappend ::new_nets $result
      $iterm connect $result
    }
  } else {
    # Inputs first: a buffer, an inverter pair or an XOR that cancels has the number of one of its
    # inputs, which then serves, and the copy would close a loop
    set source [$driver getInst]
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getMTerm] getName] [database_net [$iterm getNet]]
      }
    }
    if {[dict exists $copied $id]} {
      return [dict get $copied $id]
    }
    set inst [odb::dbInst_create $block [$db findMaster [[$source getMaster] getName]] "eco_cell_[llength $::new_cells]"]
    lappend ::new_cells $inst
    foreach {pin input} $inputs {
      [$inst findITerm $pin] connect $input
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [odb::dbNet_create $block "eco_net_[llength $::new_nets]"]
        lappend ::new_nets $output
        [$inst findITerm [[$iterm getMTerm] getName]] connect $output
        if {![dict exists $copied [cone_id [$iterm getNet]]]} {
          dict set copied [cone_id [$iterm getNet]] $output
        }
      }
    }
    return [dict get $copied $id]
  }
  dict set copied $id $result
  return $result
}

# Buffers that the flow put in front of a pin (hold delay, port buffers) stay with the pin: the new cone
# drives the first of them
proc chain_head {sink} {
  global frozen
  while {1} {
    set net [$sink getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      return $sink
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$frozen findInst [$inst getName]] ne "NULL"} {
      return $sink
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads + [llength [$net getBTerms]] != 1} {
      return $sink
    }
    set sink [$inst findITerm A]
  }
}

# Cones into the changed and new endpoints
set released {}
set rewired {}
foreach endpoint [concat $changed $added] {
  lassign [split_endpoint $endpoint] name pin
  if {$pin eq "CLK"} {
    continue
  }
  set new_net [database_net [dict get $patched_endpoints $endpoint]]
  if {$name eq ""} {
    set sink [chain_head [$block findBTerm $pin]]
  } else {
    set sink [[$block findInst $name] findITerm $pin]
    if {$name ni $new_registers} {
      set sink [chain_head $sink]
    }
  }
  set old_net [$sink getNet]
  if {$old_net eq $new_net} {
    continue
  }
  if {$old_net ne "NULL"} {
    $sink disconnect
    lappend released $old_net
  }
  $sink connect $new_net
  lappend rewired $new_net
  puts $log "endpoint $endpoint: now on [$new_net getName]"
}
puts $log "cells copied: [llength $::new_cells]"

# Clock root and starting place of each new register
# A new register starts among the flops of its own module and takes its clock from the tree of its own
# clock gate, or of the clock port.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      return $net
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|CLKBUF|INV)} $cell]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set placed_new [dict create]
set clock_roots [dict create]
foreach name $new_registers {
  set inst [$block findInst $name]
  set driver [net_driver [[[$patched findInst $name] findITerm CLK] getNet]]
  if {[string match *dbBTerm* $driver]} {
    dict set clock_roots $name [[$block findBTerm [$driver getName]] getNet]
  } else {
    dict set clock_roots $name [[[$block findInst [[$driver getInst] getName]] findITerm [[$driver getMTerm] getName]] getNet]
  }

  set prefix [string range $name 0 [string last . $name]]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach other [$block getInsts] {
    if {[string match SDFH* [[$other getMaster] getName]] && [string first $prefix [$other getName]] == 0
        && [$other getName] ni $new_registers} {
      lassign [$other getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "no placed register shares the module of $name"
  }
  dict set placed_new $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Dead logic behind the released nets, and copies that nothing reads
set removed {}
set unread 0
set gone [dict create]
set queue $released
foreach inst $::new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $gone $net] || [llength [net_sinks $net]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || [string match *dbBTerm* $driver] || [is_boundary [$driver getInst]]} {
    continue
  }
  set inst [$driver getInst]
  set live 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [net_sinks [$iterm getNet]]]} {
      set live 1
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  if {$live} {
    continue
  }
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
  set index [lsearch -exact $::new_cells $inst]
  if {$index >= 0} {
    set ::new_cells [lreplace $::new_cells $index $index]
    incr unread
  } else {
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
  }
  odb::dbInst_destroy $inst
  lappend released {*}$inputs
  foreach output $outputs {
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      dict set gone $output 1
      odb::dbNet_destroy $output
    }
  }
  lappend queue {*}$inputs
}
puts $log "cells removed: [llength $removed], copies left unread and dropped: $unread, cells copied in the end: [llength $::new_cells]"
foreach entry $removed {
  puts $log "  removed $entry"
}

# Starting places: each new register among the flops of its module, each new gate at the middle of the
# placed cells it connects to, repeated so that gates between new gates find their place too
set located $placed_new
set movable [concat [lmap name $new_registers {$block findInst $name}] $::new_cells]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $movable {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $located [$other_inst getName]]} {
          lassign [dict get $located [$other_inst getName]] x y
        } elseif {$other_inst ni $movable} {
          lassign [$other_inst getLocation] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      dict set located [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $movable {
  if {![dict exists $located [$inst getName]]} {
    error "no place found for [$inst getName]"
  }
  $inst setLocation {*}[dict get $located [$inst getName]]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every other cell locked; two sites of padding each side keep the pins of
# their neighbours reachable (DRT-1231 in the frozen flow's own fixes)
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $movable} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $movable {
  set_placement_padding -instances [get_cells [$inst getName]] -left 2 -right 2
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $movable {
  lassign [$inst getLocation] x y
  puts $log [format "placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Clock and scan chain of each new register, from its legalized place
# The flop takes the clock leaf and the scan enable branch of the nearest flop of its own tree, and joins
# the scan chain behind that flop, as the chains were stitched in placement order.
foreach name $new_registers {
  set inst [$block findInst $name]
  set root [dict get $clock_roots $name]
  lassign [$inst getLocation] x y
  set best ""
  foreach other [$block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]] || [$other getName] in $new_registers
        || [clock_root $other] ne $root} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $other]
    }
  }
  if {$best eq ""} {
    error "no flop on the clock tree of $name"
  }
  set neighbour [lindex $best 1]
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  lappend rewired [[$neighbour findITerm CLK] getNet] [[$neighbour findITerm SE] getNet]

  # The neighbour's scan successor is the SI pin, or scan_out, that its QN reaches through buffers only
  set neighbour_output [[$neighbour findITerm QN] getNet]
  set successor ""
  foreach sink [concat [$neighbour_output getITerms] [$neighbour_output getBTerms]] {
    set end $sink
    while {[string match *dbITerm* $end] && [$end isInputSignal] && [regexp {^(BUF|HB)} [[[$end getInst] getMaster] getName]]} {
      set next [[[$end getInst] findITerm Y] getNet]
      set loads [concat [lmap iterm [$next getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] [$next getBTerms]]
      if {[llength $loads] != 1} {
        break
      }
      set end [lindex $loads 0]
    }
    if {([string match *dbBTerm* $end] && [string match scan_out* [$end getName]])
        || ([string match *dbITerm* $end] && [[$end getMTerm] getName] eq "SI")} {
      set successor $sink
    }
  }
  if {$successor eq ""} {
    error "no scan successor found behind [$neighbour getName]"
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "eco_net_[llength $::new_nets]"]
    lappend ::new_nets $output
    [$inst findITerm QN] connect $output
  }
  $successor disconnect
  $successor connect $output
  [$inst findITerm SI] connect $neighbour_output
  lappend rewired $neighbour_output $output
  puts $log "register $name: clock [[[$neighbour findITerm CLK] getNet] getName], scan behind [$neighbour getName]"
}

# Nets routed again: those whose pins changed, and those of every cell within 5 um of a new cell. The
# router recomputes pin access around new cells, and old wires left a neighbour's pin without one
# (DRT-1231 in the frozen flow's own fixes).
set touched [concat $rewired [lmap net $released {expr {[dict exists $gone $net] ? [continue] : $net}}]]
set reach [expr {5 * $dbu}]
set bin_size [expr {10 * $dbu}]
set near_bins [dict create]
foreach inst $movable {
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] \
    [expr {[$box yMax] + $reach}]]
  lassign $area x0 y0 x1 y1
  for {set bin_x [expr {$x0 / $bin_size}]} {$bin_x <= $x1 / $bin_size} {incr bin_x} {
    for {set bin_y [expr {$y0 / $bin_size}]} {$bin_y <= $y1 / $bin_size} {incr bin_y} {
      dict lappend near_bins "$bin_x $bin_y" $area
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  for {set bin_x [expr {[$box xMin] / $bin_size}]} {!$near && $bin_x <= [$box xMax] / $bin_size} {incr bin_x} {
    for {set bin_y [expr {[$box yMin] / $bin_size}]} {!$near && $bin_y <= [$box yMax] / $bin_size} {incr bin_y} {
      if {![dict exists $near_bins "$bin_x $bin_y"]} {
        continue
      }
      foreach area [dict get $near_bins "$bin_x $bin_y"] {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          set near 1
          break
        }
      }
    }
  }
  if {$near} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend touched [$iterm getNet]
      }
    }
  }
}
set touched [lsort -unique [lmap net $touched {expr {[$net getSigType] in {POWER GROUND} ? [continue] : $net}}]]
puts $log "nets routed again: [llength $touched]"
foreach net $touched {
  puts $log "  net [$net getName]"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $log

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_patch_drc.rpt -droute_end_iter 64 -verbose 1

write_db $::env(RESULTS_DIR)/6_eco_patched.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_patched.sdc
