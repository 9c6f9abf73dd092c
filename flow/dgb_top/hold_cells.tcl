# Hold buffers next to the registers they delay
# Hold repair inserts its buffers at the driver's end of a net. On a long net, a port's or a port buffer's
# wire across a partition or across the DFI band, the delay cell then drives the whole wire: a sideband
# input's HB4xp67 drove 21.5 fF with 504 ps of slew and cost about 300 ps of setup (runs/top_route_03.rst).
# Each chain of hold buffers moves beside the loads at its end, so that the wire stays on its strong driver
# and the delay cells drive only short wires; detailed placement legalizes them after this.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dgb_hold_cell { inst } {
  regsub {.*/} [$inst getName] {} leaf
  return [string match hold* $leaf]
}

# Loads at the end of a chain of hold buffers: {x y} of their centre in dbu, or {} for a port or no load
proc dgb_hold_chain_end { inst } {
  set visited {}
  while { 1 } {
    lappend visited $inst
    set net [[$inst findITerm Y] getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] } {
      return {}
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
    if { [llength $loads] == 1 && [dgb_hold_cell [lindex $loads 0]] && [lindex $loads 0] ni $visited } {
      set inst [lindex $loads 0]
      continue
    }
    if { ![llength $loads] } {
      return {}
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [$load getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    return [list [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]]
  }
}

set moved 0
set limit [expr { 20 * $dbu }]
foreach inst [$block getInsts] {
  if { ![dgb_hold_cell $inst] } {
    continue
  }
  set end [dgb_hold_chain_end $inst]
  if { ![llength $end] } {
    continue
  }
  lassign [$inst getLocation] x y
  lassign $end end_x end_y
  if { abs($x - $end_x) + abs($y - $end_y) > $limit } {
    $inst setLocation $end_x $end_y
    incr moved
  }
}
utl::info FLW 931 "$moved hold buffers moved beside the loads at the end of their chains"
