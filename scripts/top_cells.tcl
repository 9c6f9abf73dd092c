# The top's own cells in a database (DGB_CELLS_DB) by the flow step that made them, against the synthesized
# netlist (DGB_CELLS_SYNTH)

# Leaf cells of the synthesized netlist by flat name, partitions left out
set synth_modules [dict create]
set netlist [open $::env(DGB_CELLS_SYNTH)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^module\s+(\\\S+|[^\s(]+)} $line -> module]} {
    set module [string trimleft $module \\]
    dict set synth_modules $module {}
  } elseif {[regexp {^\s+(\\\S+|[A-Za-z_]\S*)\s+(\\\S+|\S+)\s+\($} $line -> type name]} {
    dict lappend synth_modules $module [list [string trimleft $type \\] [string trimleft $name \\]]
  }
}
close $netlist

set synth_cells [dict create]
proc add_synth_cells { module prefix } {
  foreach entry [dict get $::synth_modules $module] {
    lassign $entry type name
    if {[dict exists $::synth_modules $type]} {
      add_synth_cells $type "$prefix$name/"
    } elseif {$type ne "dgb_channel"} {
      dict set ::synth_cells "$prefix$name" $type
    }
  }
}
add_synth_cells dgb_top ""
if {[dict size $synth_cells] == 0} {
  error "no cells of dgb_top in $::env(DGB_CELLS_SYNTH)"
}

read_db $::env(DGB_CELLS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock network from the port through buffers, inverters and clock gates
# The tree step's -repair_clock_nets names its buffers wire<N>, as the repair steps do, so a wire buffer on
# this network belongs to the tree.
set clock_cells [dict create]
set nets [list [[$block findBTerm clk] getNet]]
set seen_nets [dict create]
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen_nets [$net getName]]} {
    continue
  }
  dict set seen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set clock_cells $inst 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# Classes by the names that each step gives its cells
set classes {
  synthesized "synthesized logic"
  scan "scan flops and chain buffers"
  clock "clock tree"
  copies "clock gate copies"
  hold "hold buffers"
  repair "repair buffers"
  ports "port buffers"
  reset "reset distribution"
  other "other"
  partitions "partitions (not counted)"
  physical "taps and fill (not counted)"
}
set counts [dict create]
set areas [dict create]
foreach {class label} $classes {
  dict set counts $class 0
  dict set areas $class 0.0
}
set others {}
set clock_wires 0
set tie_copies 0
set kept_synth [dict create]
set kept_classes [dict create]
foreach inst [$block getInsts] {
  # The database escapes the brackets of bus bits; the netlist's escaped names keep them plain
  set name [string map {\\\[ \[ \\\] \]} [$inst getName]]
  set master [[$inst getMaster] getName]
  regsub {.*/} $name {} leaf
  if {[[$inst getMaster] isBlock]} {
    set class partitions
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    set class physical
  } elseif {[regexp {^(clkbuf_|clkload|delaybuf_|dgb_partition_clk_|dgb_clock_)} $name]
            || ([regexp {^wire[0-9]+$} $leaf] && [dict exists $clock_cells $inst])} {
    # the tree builder's, and the trunk, tap and pad buffers of the project's own clock scripts
    set class clock
    incr clock_wires [string match wire* $leaf]
  } elseif {[regexp {_copy[0-9]+$} $leaf] && [string match ICG* $master]} {
    # clone_gates.tcl
    set class copies
  } elseif {[regexp {^hold[0-9]+$} $leaf]} {
    set class hold
  } elseif {[regexp {^(wire|rebuffer|split|clone|load_slew|max_length|max_cap|fanout)[0-9]+$} $leaf]} {
    set class repair
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    # buffer_ports.tcl
    set class ports
  } elseif {[regexp {^rst_n_(band|station0)_buffer_} $name]} {
    # reset_tree.tcl
    set class reset
  } elseif {[string match SDFH* $master] || [regexp {^scan_(in|out)_[0-9]+_buffer$} $name]} {
    # scan_insert.tcl swaps the flops under their own names, scan_stitch.tcl adds the chain buffers
    set class scan
  } elseif {[dict exists $synth_cells $name]} {
    set class synthesized
  } elseif {[string match TIE* $master] && [regexp {^(.*)_[0-9]+$} $name -> tie]
            && [dict exists $synth_cells $tie]} {
    # the floorplan step's tie fanout repair gives each load a copy of the tie cell
    set class synthesized
    incr tie_copies
  } else {
    set class other
    lappend others "$name ($master)"
  }
  if {[dict exists $synth_cells $name]} {
    dict set kept_synth $name 1
    dict incr kept_classes $class
  }
  dict incr counts $class
  set area [expr {[[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / ($dbu * $dbu)}]
  dict set areas $class [expr {[dict get $areas $class] + $area}]
}

# Table
puts [format "TOP_CELLS %s" [$block getName]]
puts [format "TOP_CELLS %-30s %8s %10s" class cells "area um2"]
set total 0
set total_area 0.0
foreach {class label} $classes {
  if {$class in {partitions physical}} {
    continue
  }
  puts [format "TOP_CELLS %-30s %8d %10.1f" $label [dict get $counts $class] [dict get $areas $class]]
  incr total [dict get $counts $class]
  set total_area [expr {$total_area + [dict get $areas $class]}]
}
puts [format "TOP_CELLS %-30s %8d %10.1f" total $total $total_area]
foreach class {partitions physical} {
  puts [format "TOP_CELLS %-30s %8d %10.1f" [dict get $classes $class] [dict get $counts $class] [dict get $areas $class]]
}
puts "TOP_CELLS clock tree: $clock_wires wire buffers on the clock network among them"
if {[llength $others]} {
  puts "TOP_CELLS other, first 20: [join [lrange $others 0 19] {, }]"
}

# Against synthesis, by name
set removed [dict create]
dict for {name type} $synth_cells {
  if {![dict exists $kept_synth $name]} {
    if {![regexp {^([A-Z]+)} $type -> family]} {
      set family $type
    }
    dict incr removed $family
  }
}
set kept_list {}
dict for {class count} $kept_classes {
  lappend kept_list "[dict get $classes $class] $count"
}
set removed_list {}
foreach family [lsort [dict keys $removed]] {
  lappend removed_list "$family [dict get $removed $family]"
}
set synth_name [file tail $::env(DGB_CELLS_SYNTH)]
puts [format "TOP_CELLS %s: %d cells, %d of them in the database under their own name (%s)" \
  $synth_name [dict size $synth_cells] [dict size $kept_synth] [join $kept_list {, }]]
puts [format "TOP_CELLS %s: %d cells gone (%s); %d tie copies added" \
  $synth_name [expr {[dict size $synth_cells] - [dict size $kept_synth]}] [join $removed_list {, }] $tie_copies]
