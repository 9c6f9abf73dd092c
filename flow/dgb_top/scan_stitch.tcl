# The top's eight chains, 64 to 71, stitched in placement order after global placement: flops grouped by
# the clock gate that clocks them, each group a serpentine through bands of the core, and the whole cut into
# eight chains of equal length from scan_in[64 + i] to scan_out[64 + i]. Grouping keeps shift paths on one
# branch of the clock tree, away from the skew between gated and free branches. SDFH has only QN, so each
# chain inverts at every flop.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set first_port 64
set band_height [expr {round(5.4 * $dbu)}]

# The clock gate, or the clock port, above a register
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend flops [list [clock_source $inst] $band $key $inst]
  }
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -index 0 $flops]

# Chain ends
# Each chain begins and ends on the northern flops nearest its two ports, so that in the functional mode
# no port path runs to a flop down the die. The rest of the chain may run anywhere.
proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}
proc take_nearest {candidates_name location} {
  upvar $candidates_name candidates
  lassign $location x y
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    lassign [[lindex $candidates $index] getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set inst [lindex $candidates $best]
  set candidates [lreplace $candidates $best $best]
  return $inst
}
set by_height [lsort -integer -decreasing -index 1 [lmap entry $flops {
  list [lindex $entry 3] [lindex [[lindex $entry 3] getLocation] 1]}]]
set candidates [lmap entry [lrange $by_height 0 [expr {8 * $chain_count - 1}]] {lindex $entry 0}]
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {$first_port + $chain}]
  lappend heads [take_nearest candidates [pin_location [$block findBTerm "scan_in\[$port\]"]]]
  lappend tails [take_nearest candidates [pin_location [$block findBTerm "scan_out\[$port\]"]]]
}
set ends [concat $heads $tails]
set body {}
foreach entry $flops {
  if {[lindex $entry 3] ni $ends} {
    lappend body [lindex $entry 3]
  }
}
set total [llength $body]
if {$total < $chain_count} {
  error "only $total scan flops"
}

proc net_of_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# A port buffer like the ones buffer_ports inserts, placed at the pin
proc add_port_buffer {block name input_net output_net bterm} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc is_buffer {iterm} {
  return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]

  # Chain head: scan_in through its port buffer
  set port [expr {$first_port + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$port"]
    $scan_in connect $in_net
  }
  set head_net ""
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer $iterm]} {
      set head_net [net_of_output [$iterm getInst] Y]
    }
  }
  if {$head_net eq ""} {
    set head_net [odb::dbNet_create $block "scan_in_${port}_buffered"]
    add_port_buffer $block "scan_in_${port}_buffer" $in_net $head_net $scan_in
  }

  # Flop to flop
  set previous $head_net
  set chain_flops [concat [lindex $heads $chain] [lrange $body $first $last] [lindex $tails $chain]]
  foreach inst $chain_flops {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [net_of_output $inst QN]
  }

  # Chain tail: the RTL ties scan_out low, so the tie gives way to the last flop
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set out_net [$scan_out getNet]
  set driver [driver_of $out_net]
  if {$driver ne "" && [is_buffer $driver]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    set tie_net $out_net
    $scan_out disconnect
    set out_net [odb::dbNet_create $block "scan_out_${port}_buffered"]
    $scan_out connect $out_net
    add_port_buffer $block "scan_out_${port}_buffer" $previous $out_net $scan_out
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan chain $port: [llength $chain_flops] flops"
}

# Supplies of the port buffers, and of the buffers that timing-driven placement added
global_connect
