# After the tree: RAM clock pins back on the register tree, port budgets moved to the registers' mean clock
# arrival, then setup and hold repair

set block [ord::get_db_block]

# Each RAM clock pin on the nearest leaf buffer of the ungated tree: one whose chain of buffers reaches the
# clock port without a clock gate
set clock_net [[$block findBTerm clk] getNet]
proc ungated {inst clock_net} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {$net eq $clock_net} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CLKBUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [ungated $inst $clock_net]} {
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y [[$inst findITerm Y] getNet]]
  }
}
if {![llength $leaves]} {
  error "no leaf buffer of the ungated clock tree"
}
foreach entry $::channel_ram_clock_pins {
  lassign $entry name pin
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $leaf 2]]
    }
  }
  $iterm connect [lindex $best 1]
  puts "$name/$pin on [[lindex $best 1] getName]"
}

set ::clock_tree_built 1
source $::env(CHANNEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
