# Port groups of a level as placed, and the clock arrival at the registers behind them, for the integration
# notes. Sourced in a session that holds one corner's libraries, the layout, its parasitics and the mode's SDC.

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set report [open $::env(HANDOFF_REPORT) w]
set block [ord::get_db_block]
set die [$block getDieArea]

# Bus widths
set widths {}
foreach bterm [$block getBTerms] {
  if { [regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base bit] } {
    set width [expr { [dict exists $widths $base] ? [dict get $widths $base] : 0 }]
    dict set widths $base [expr { max($width, $bit + 1) }]
  }
}

# Group of a port: its bus, at the top split by channel, and the scan chains by eights
proc port_group { name } {
  global level widths
  if { ![regexp {^(\w+)\[(\d+)\]$} $name -> base bit] } {
    return $name
  }
  if { $level ne "dgb_top" } {
    return $base
  }
  if { $base in {scan_in scan_out} } {
    set first [expr { $bit / 8 * 8 }]
    return "$base\[$first:[expr { $first + 7 }]\]"
  }
  if { [string match cfg_* $base] } {
    return $base
  }
  return "$base ch[expr { $bit / ([dict get $widths $base] / 8) }]"
}

proc bit_of { name } {
  if { [regexp {\[(\d+)\]$} $name -> bit] } {
    return $bit
  }
  return 0
}

# Edge, layer and position along the edge of a placed port. A pin in a corner touches two edges and
# belongs to the one that its long side points away from.
proc port_place { bterm } {
  global die
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set upright [expr { [$box getDY] > [$box getDX] }]
  set touched {}
  if { [$box yMin] <= [$die yMin] } {
    lappend touched south
  }
  if { [$box yMax] >= [$die yMax] } {
    lappend touched north
  }
  if { [$box xMin] <= [$die xMin] } {
    lappend touched west
  }
  if { [$box xMax] >= [$die xMax] } {
    lappend touched east
  }
  foreach edge $touched {
    if { [llength $touched] == 1 || ($edge in {south north}) == $upright } {
      return [list $edge $layer [expr { $edge in {south north} ? $x : $y }]]
    }
  }
  return [list inside $layer $x]
}

# Ports by group
set groups {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  dict lappend groups [port_group [$bterm getName]] $bterm
}

# Placement of each group: edge, layers, span along the edge and the order of the bits along it
if { [info exists ::env(HANDOFF_PINS)] } {
  set pins [open $::env(HANDOFF_PINS) w]
  puts $pins "# $level port groups: direction, count, edge, layers, span along the edge (um), bit order along it"
  foreach group [lsort -dictionary [dict keys $groups]] {
    set edges {}
    set layers {}
    set places {}
    set direction [string tolower [[lindex [dict get $groups $group] 0] getIoType]]
    foreach bterm [dict get $groups $group] {
      lassign [port_place $bterm] edge layer position
      dict set edges $edge 1
      dict set layers $layer 1
      lappend places [list $position [bit_of [$bterm getName]]]
    }
    set places [lsort -real -index 0 $places]
    set bits [lmap place $places { lindex $place 1 }]
    set order interleaved
    if { [llength $bits] == 1 } {
      set order single
    } elseif { $bits eq [lsort -integer -increasing $bits] } {
      set order increasing
    } elseif { $bits eq [lsort -integer -decreasing $bits] } {
      set order decreasing
    }
    puts $pins [format "PINS %-28s %-6s %5d %-10s %-8s %8.3f %8.3f %s" $group $direction [llength $bits] \
      [join [dict keys $edges] ,] [join [lsort [dict keys $layers]] ,] [lindex $places 0 0] [lindex $places end 0] $order]
  }
  close $pins
}

# Clock arrival at a register or partition pin's clock, in ps; a partition adds its own mean insertion
set insertion 0.0
if { [info exists ::env(HANDOFF_INSERTION)] } {
  set file [open $::env(HANDOFF_INSERTION)]
  regexp {mean ([0-9.]+)} [read $file] -> insertion
  close $file
}

proc clock_arrival { inst } {
  global insertion
  set master [$inst getMaster]
  set clock_pin CLK
  set extra 0.0
  if { [$master isBlock] } {
    set clock_pin clk
    set extra $insertion
  }
  set pin [sta::find_pin "[$inst getName]/$clock_pin"]
  if { $pin eq "NULL" || $pin eq "" } {
    return {}
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" } {
    return {}
  }
  return [expr { $arrival + $extra }]
}

# Arrivals without the on-chip variation derates, as the mean that the port budgets count from
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Registers on each group's port paths: the first behind an input, the last before an output
puts $report "# $level at $corner: clock arrival (ps, no derate) at the registers on each port group's paths, from clk at 0"
puts $report "# partition pins count with the partition's mean insertion ($insertion ps) added"
set port_of {}
foreach port [get_ports *] {
  dict set port_of [get_full_name $port] $port
}
set all_arrivals {}
foreach group [lsort -dictionary [dict keys $groups]] {
  if { $group eq "clk" } {
    continue
  }
  set ports [lmap bterm [dict get $groups $group] { dict get $port_of [$bterm getName] }]
  if { [[lindex [dict get $groups $group] 0] getIoType] eq "INPUT" } {
    set pins [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat]
  }
  set seen {}
  set arrivals {}
  set unclocked 0
  foreach pin $pins {
    set db_pin [sta::sta_to_db_pin $pin]
    if { $db_pin eq "NULL" || $db_pin eq "" } {
      continue
    }
    set inst [$db_pin getInst]
    if { [dict exists $seen [$inst getName]] } {
      continue
    }
    dict set seen [$inst getName] 1
    set arrival [clock_arrival $inst]
    if { $arrival ne "" } {
      lappend arrivals $arrival
    } else {
      incr unclocked
    }
  }
  if { [llength $arrivals] == 0 } {
    puts $report [format "CLOCK %-28s %5d unclocked %d" $group 0 $unclocked]
    continue
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr { $sum + $arrival }]
  }
  lappend all_arrivals {*}$arrivals
  puts $report [format "CLOCK %-28s %5d min %6.1f mean %6.1f max %6.1f spread %5.1f unclocked %d" $group \
    [llength $arrivals] [lindex $arrivals 0] [expr { $sum / [llength $arrivals] }] [lindex $arrivals end] \
    [expr { [lindex $arrivals end] - [lindex $arrivals 0] }] $unclocked]
}

set all_arrivals [lsort -real $all_arrivals]
puts $report [format "CLOCK all port registers %d min %.1f max %.1f spread %.1f, mean at all registers %.1f" \
  [llength $all_arrivals] [lindex $all_arrivals 0] [lindex $all_arrivals end] \
  [expr { [lindex $all_arrivals end] - [lindex $all_arrivals 0] }] [mean_clock_arrival core_clk]]
close $report
