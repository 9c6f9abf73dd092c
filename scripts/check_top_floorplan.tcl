# Holds a placed dgb_top database (DGB_CHECK_DB) to its floorplan targets; exits 1 on any miss.

source flow/dgb_top/floorplan_lib.tcl

# Partition instances by channel, found through the PHY lane port buffer in the strip
proc dgb_partitions { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "dgb_channel" } {
      continue
    }
    set net [[$inst findITerm phy_rddata_valid] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL" } {
        set net [[[$iterm getInst] findITerm A] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if { [regexp {^phy_rddata_valid\[(\d+)\]$} [$bterm getName] -> channel] } {
        dict set found $channel $inst
      }
    }
  }
  return [lsort -integer -stride 2 -index 0 $found]
}

# Whether a port's net reaches a partition pin, directly or through a chain of buffers
proc dgb_reaches_partition { net } {
  set nets [list $net]
  set visited {}
  while { [llength $nets] } {
    set nets [lassign $nets current]
    if { $current eq "NULL" || $current in $visited } {
      continue
    }
    lappend visited $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        return 1
      }
      if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm [expr { [$iterm isInputSignal] ? "Y" : "A" }]] getNet]
      }
    }
  }
  return 0
}

# Sideband and training ports of a channel: the PHY ports that reach no partition pin
proc dgb_phy_sideband_ports { channel } {
  set names {}
  foreach direction {INPUT OUTPUT} {
    foreach name [dgb_channel_ports phy_ $channel $direction] {
      if { ![dgb_reaches_partition [dgb_port_net $name]] } {
        lappend names $name
      }
    }
  }
  return [lsort -dictionary $names]
}

read_db $::env(DGB_CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set failures 0

proc check { name ok detail } {
  global failures
  if { $ok } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc port_box { name } {
  return [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
}

proc port_layer { name } {
  set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  return [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
}

# Partitions: eight, fixed, channel 2k mirrored west of the spine and 2k+1 east in R0, pairs upward
set partitions [dgb_partitions]
check partition_count [expr { [dict size $partitions] == 8 }] "[dict size $partitions] dgb_channel instances"
set die_centre [expr { ([$die xMin] + [$die xMax]) / 2 }]
dict for {channel inst} $partitions {
  set box [$inst getBBox]
  set west [expr { $channel % 2 == 0 }]
  set orient [$inst getOrient]
  set side_ok [expr { $west ? [$box xMax] <= $die_centre : [$box xMin] >= $die_centre }]
  set orient_ok [expr { $orient eq ($west ? "MY" : "R0") }]
  set status [$inst getPlacementStatus]
  check partition_$channel [expr { $side_ok && $orient_ok && $status in {FIRM LOCKED COVER} }] \
    "[$inst getName] $orient $status at ([dgb_um [$box xMin]], [dgb_um [$box yMin]])"
  set phy_gap [dgb_um [expr { $west ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax] }]]
  check phy_gap_$channel [expr { abs($phy_gap - 5.456) < 0.2 }] "PHY edge $phy_gap um from the die edge"
}

# Plain channels between stacked partitions at most 10 um
foreach column {0 1} {
  for { set pair 0 } { $pair < 3 } { incr pair } {
    set lower [[dict get $partitions [expr { 2 * $pair + $column }]] getBBox]
    set upper [[dict get $partitions [expr { 2 * $pair + 2 + $column }]] getBBox]
    set gap [dgb_um [expr { [$upper yMin] - [$lower yMax] }]]
    check channel_[expr { 2 * $pair + $column }]_[expr { 2 * $pair + 2 + $column }] \
      [expr { $gap >= 0 && $gap <= 10.0 }] "$gap um between pairs $pair and [expr { $pair + 1 }]"
  }
}

# Port sides and layers
set misplaced {}
set bad_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [port_box $name]
  set layer [port_layer $name]
  if { $name eq "clk" } {
    set ok [expr { [$box xMin] == [$die xMin] && [$box yMin] > [$die yMin] && [$box yMax] < [$die yMax] }]
    set layer_ok [expr { $layer eq "M4" }]
  } elseif { [regexp {^(dfi_\w+|rst_n)} $name] } {
    set ok [expr { [$box yMin] == [$die yMin] }]
    set layer_ok [expr { $layer in {M5 M7} }]
  } elseif { [regexp {^(cfg_\w+|scan_\w+|test_mode)} $name] } {
    set ok [expr { [$box yMax] == [$die yMax] }]
    set layer_ok [expr { $layer in {M5 M7} }]
  } elseif { [regexp {^(phy_\w+)\[(\d+)\]$} $name -> base bit] } {
    set channel [expr { $bit / ([dgb_bus_width $base] / 8) }]
    set ok [expr { $channel % 2 == 0 ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax] }]
    set layer_ok [expr { $layer in {M4 M6} }]
  } else {
    set ok 0
    set layer_ok 1
  }
  if { !$ok } {
    lappend misplaced $name
  }
  if { !$layer_ok } {
    lappend bad_layers "$name:$layer"
  }
}
check port_sides [expr { [llength $misplaced] == 0 }] "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"
check port_layers [expr { [llength $bad_layers] == 0 }] "[llength $bad_layers] ports on other layers [lrange $bad_layers 0 4]"

# PHY lane ports level with the partition pin that their buffer drives or reads, and each buffer in the strip
# between the die edge and the partition
set off_level 0
set lanes 0
set outside_strip {}
dict for {channel inst} $partitions {
  set box [$inst getBBox]
  set west [expr { $channel % 2 == 0 }]
  set strip_lx [expr { $west ? [$die xMin] : [$box xMax] }]
  set strip_ux [expr { $west ? [$box xMin] : [$die xMax] }]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![string match phy_* [[$iterm getMTerm] getName]] } {
      continue
    }
    foreach other [$net getITerms] {
      set buffer [$other getInst]
      if { $buffer eq $inst || ![regexp {^BUF} [[$buffer getMaster] getName]] } {
        continue
      }
      set far [expr { [$other isInputSignal] ? "Y" : "A" }]
      foreach bterm [[[$buffer findITerm $far] getNet] getBTerms] {
        incr lanes
        set port [port_box [$bterm getName]]
        set port_y [dgb_um [expr { ([$port yMin] + [$port yMax]) / 2 }]]
        if { abs($port_y - [dgb_iterm_y $iterm]) > 0.05 } {
          incr off_level
        }
        set cell [$buffer getBBox]
        if { [$cell xMin] < $strip_lx || [$cell xMax] > $strip_ux } {
          lappend outside_strip [$buffer getName]
        }
      }
    }
  }
}
check phy_lane_level [expr { $lanes == 5000 && $off_level == 0 }] \
  "$lanes PHY lane ports behind a buffer, $off_level away from their partition pin's height"
check phy_lane_buffers [expr { $lanes == 5000 && [llength $outside_strip] == 0 }] \
  "[llength $outside_strip] PHY lane port buffers outside the strip at their die edge [lrange $outside_strip 0 4]"

# DFI ports in channel order along the south edge, and in partition pin order within a channel
set order_faults 0
set previous_x -1
foreach channel {0 2 4 6 7 5 3 1} {
  set names [dgb_ports_by_partition_pin $channel dfi_ [dict get $partitions $channel] \
    [expr { $channel % 2 == 0 ? "increasing" : "decreasing" }]]
  foreach name $names {
    set x [[port_box $name] xMin]
    if { $x <= $previous_x } {
      incr order_faults
    }
    set previous_x $x
  }
}
check dfi_order [expr { $order_faults == 0 }] "$order_faults DFI ports out of channel and lane order"

# M6 over the partitions: a third of the tracks free in the abstract, and nothing of the top's grid there
dict for {channel inst} $partitions {
  set free 0.0
  foreach band [dgb_free_m6_bands $inst] {
    set free [expr { $free + [lindex $band 1] - [lindex $band 0] }]
  }
  set share [expr { $free / [dgb_um [[$inst getMaster] getHeight]] }]
  check m6_free_$channel [expr { $share >= 0.30 }] "[format %.1f [expr { 100 * $share }]]% of the height free on M6"

  set box [$inst getBBox]
  set intruders 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [[$wire getTechLayer] getName] ne "M6" } {
          continue
        }
        if { [$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin] } {
          incr intruders
        }
      }
    }
  }
  check m6_grid_$channel [expr { $intruders == 0 }] "$intruders top supply shapes on M6 over [$inst getName]"

  set outside 0
  foreach name [dgb_phy_sideband_ports $channel] {
    set box [port_box $name]
    set y [dgb_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set inside 0
    foreach band [dgb_free_m6_bands $inst] {
      if { $y > [lindex $band 0] && $y < [lindex $band 1] } {
        set inside 1
      }
    }
    if { !$inside || [port_layer $name] ne "M6" } {
      incr outside
    }
  }
  check m6_sideband_$channel [expr { $outside == 0 }] "$outside sideband and training ports outside the free M6 bands"
}

# Routing layers: signals to M7, supplies on M8 and M9 only as straps
set m7_level [[$tech findLayer M7] getRoutingLevel]
set high_signal 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    foreach shape [$wire getShapes] {
      if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $m7_level } {
        incr high_signal
      }
    }
  }
}
check signal_layers [expr { $high_signal == 0 }] "$high_signal signal wire shapes above M7"
set max_layer [$block getMaxRoutingLayer]
check routing_setting [expr { $max_layer <= $m7_level }] "maximum routing layer level $max_layer (M7 is $m7_level)"

puts "$failures floorplan checks failed"
if { $failures > 0 } {
  exit 1
}
