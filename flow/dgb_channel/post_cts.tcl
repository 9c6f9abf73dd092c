# After the tree: RAM clock pins back on the register tree, port budgets moved to the registers' mean clock
# arrival, then setup and hold repair

set block [ord::get_db_block]

# Leaf buffers of the ungated tree: those whose chain of buffers reaches the clock port without a clock gate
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
    lappend leaves [list $x $y [[$inst findITerm A] getNet]]
  }
}
if {![llength $leaves]} {
  error "no leaf buffer of the ungated clock tree"
}
# Each RAM gets a clock buffer of its own beside its clock pins, fed from the input of the nearest leaf
# buffer, so that it stands in for the leaf and the RAM is clocked with the flops. Hung on a leaf net
# directly, the two pins lengthened a leaf that already spanned 34 um, and its far flops saw an 80 ps clock
# slew against 60. Fed from the leaf's output, the extra stage clocked the RAMs some 20 ps late, and
# hold repair on their inputs ran out of buffers (RSZ-0060).
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set ram_count 0
set ram_pins {}
foreach entry $::channel_ram_clock_pins {
  dict lappend ram_pins [lindex $entry 0] [lindex $entry 1]
}
dict for {name pins} $ram_pins {
  set ram [$block findInst $name]
  lassign [[$ram findITerm [lindex $pins 0]] getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $leaf 2]]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "ram_clock_buffer_$ram_count"]
  set net [odb::dbNet_create $block "ram_clock_$ram_count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 1]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$ram findITerm $pin] connect $net
  }
  $buffer setLocation [expr {$x - round(4.0 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  puts "$name/[join $pins ,] on ram_clock_$ram_count, buffered from [[lindex $best 1] getName]"
  incr ram_count
}

set ::clock_tree_built 1
source $::env(CHANNEL_SDC)
estimate_parasitics -placement
# Hold repair needs about 6,800 buffers, most of them five to an input on the RAMs' write data (50 ps of hold
# at every corner), right at the default cap of 20% of the cells: with a PHY-edge budget of 484 ps it
# stopped there (RSZ-0060) with the RAM inputs still 67 ps short.
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect
