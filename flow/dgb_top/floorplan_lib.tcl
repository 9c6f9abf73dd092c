# Queries and placement procedures shared by the floorplan and check scripts of dgb_top

proc dgb_um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc dgb_dbu { um } {
  return [ord::microns_to_dbu $um]
}

# Partition instances by channel; the channel is the slice of phy_rddata_valid that the instance reads.
proc dgb_partitions { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "dgb_channel" } {
      continue
    }
    set net [[$inst findITerm phy_rddata_valid] getNet]
    foreach bterm [$net getBTerms] {
      if { [regexp {^phy_rddata_valid\[(\d+)\]$} [$bterm getName] -> channel] } {
        dict set found $channel $inst
      }
    }
  }
  return [lsort -integer -stride 2 -index 0 $found]
}

# Width of a top bus, counted from its bits once per session
proc dgb_bus_width { base } {
  global dgb_bus_widths
  if { ![info exists dgb_bus_widths] } {
    set dgb_bus_widths {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit] } {
        set width [expr { [dict exists $dgb_bus_widths $bus] ? [dict get $dgb_bus_widths $bus] : 0 }]
        dict set dgb_bus_widths $bus [expr { max($width, $bit + 1) }]
      }
    }
  }
  if { [dict exists $dgb_bus_widths $base] } {
    return [dict get $dgb_bus_widths $base]
  }
  return 0
}

# Port bit names of the given buses; with a channel, only that channel's slice (buses are packed by channel)
proc dgb_port_bits { bases { channel "" } } {
  set block [ord::get_db_block]
  set names {}
  foreach base $bases {
    set width [dgb_bus_width $base]
    if { $width == 0 } {
      if { [$block findBTerm $base] ne "NULL" } {
        lappend names $base
      }
      continue
    }
    set first 0
    set last [expr { $width - 1 }]
    if { $channel ne "" } {
      set slice [expr { $width / 8 }]
      set first [expr { $channel * $slice }]
      set last [expr { $first + $slice - 1 }]
    }
    for { set bit $first } { $bit <= $last } { incr bit } {
      lappend names "$base\[$bit\]"
    }
  }
  return $names
}

# Port bits of a channel with the given prefix, from every bus of that prefix, split by direction
proc dgb_channel_ports { prefix channel direction } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getIoType] ne $direction || ![regexp "^(${prefix}\\w*)\\\[(\\d+)\\\]\$" [$bterm getName] -> base bit] } {
      continue
    }
    if { $bit / ([dgb_bus_width $base] / 8) == $channel } {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Scan ports of a channel's chains (channel 8 is the top's own), input and output of each chain side by side
proc dgb_scan_ports { channel } {
  set names {}
  for { set chain [expr { 8 * $channel }] } { $chain < 8 * $channel + 8 } { incr chain } {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

# Centre height of a partition pin as placed
proc dgb_iterm_y { iterm } {
  set box [$iterm getBBox]
  return [dgb_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A channel's ports with the given prefix, sorted by the height of the partition pin of the same name and slice
proc dgb_ports_by_partition_pin { channel prefix inst order } {
  set block [ord::get_db_block]
  set keyed {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [string first $prefix $name] != 0 } {
      continue
    }
    if { [regexp {^(\w+)\[(\d+)\]$} $name -> base bit] } {
      set slice [expr { [dgb_bus_width $base] / 8 }]
      if { $bit / $slice != $channel } {
        continue
      }
      set pin_name "$base\[[expr { $bit % $slice }]\]"
      if { $slice == 1 } {
        set pin_name $base
      }
    } else {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if { $iterm eq "NULL" } {
      utl::error FLW 910 "$name has no partition pin $pin_name"
    }
    lappend keyed [list [dgb_iterm_y $iterm] $name]
  }
  set sorted {}
  foreach entry [lsort -real -index 0 -$order $keyed] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# Pin slots along the bottom or top edge: every spacing-th track of each vertical layer between lo and hi, sorted by x
proc dgb_edge_slots { side layers lo hi spacing } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set y [dgb_um [expr { $side eq "top" ? [$die yMax] : [$die yMin] }]]
  set slots {}
  foreach layer_name $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set index 0
    foreach x [$grid getGridX] {
      set x_um [dgb_um $x]
      if { $x_um < $lo + 0.5 || $x_um > $hi - 0.5 } {
        continue
      }
      if { $index % $spacing == 0 } {
        lappend slots [list $x_um $y $layer_name]
      }
      incr index
    }
  }
  return [lsort -real -index 0 $slots]
}

# Pin shape of a port on the given layer: minimum width, half a micron long
proc dgb_pin_size { layer_name vertical } {
  set width [dgb_um [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
  if { $vertical } {
    return [list $width 0.5]
  }
  return [list 0.5 $width]
}

proc dgb_place_port { name layer_name x y vertical } {
  place_pin -pin_name $name -layer $layer_name -location [list $x $y] \
    -pin_size [dgb_pin_size $layer_name $vertical] -force_to_die_boundary
}

# Spread ports over slots evenly, keeping their order; slots are {x y layer}
proc dgb_place_in_slots { names slots { vertical 1 } } {
  set count [llength $names]
  set available [llength $slots]
  if { $count > $available } {
    utl::error FLW 911 "$count ports for $available slots"
  }
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr { int(($index + 0.5) * $available / $count) }]] x y layer_name
    dgb_place_port $name $layer_name $x $y $vertical
    incr index
  }
}

# PHY lane ports on the die edge opposite the partition, each level with the partition pin on its net
proc dgb_place_phy_lanes { channel inst } {
  set die [[ord::get_db_block] getDieArea]
  set x [dgb_um [expr { $channel % 2 == 0 ? [$die xMin] : [$die xMax] }]]
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![string match phy_* [[$iterm getMTerm] getName]] } {
      continue
    }
    set layer_name [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    foreach bterm [$net getBTerms] {
      dgb_place_port [$bterm getName] $layer_name $x [dgb_iterm_y $iterm] 0
      incr count
    }
  }
  return $count
}

# Free M6 bands over a placed partition in die coordinates: gaps of 5 um or more between any of its M6
# shapes, so clear across its whole width. Sideband ports in the narrower gaps between the partition's own
# M6 wires were routed through the partition on M3 to M5 (runs/top_route_06.rst).
proc dgb_free_m6_bands { inst } {
  set master [$inst getMaster]
  set height [$master getHeight]
  set width [$master getWidth]
  set taken {}
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6" } {
      lappend taken [list [$box yMin] [$box yMax]]
    }
  }
  set free {}
  set y 0
  set least [expr { round(5.0 * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  lappend taken [list $height $height]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span lo hi
    if { $lo - $y >= $least } {
      lappend free [list $y $lo]
    }
    set y [expr { max($y, $hi) }]
  }
  set origin [[$inst getBBox] yMin]
  set bands {}
  foreach span $free {
    lassign $span lo hi
    lappend bands [list [dgb_um [expr { $origin + $lo }]] [dgb_um [expr { $origin + $hi }]]]
  }
  return $bands
}

# M6 tracks inside the free bands, clear of the band edges
proc dgb_m6_band_slots { inst x } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M6]]
  set slots {}
  foreach band [dgb_free_m6_bands $inst] {
    lassign $band lo hi
    foreach y [$grid getGridY] {
      set y_um [dgb_um $y]
      if { $y_um > $lo + 0.5 && $y_um < $hi - 0.5 } {
        lappend slots [list $x $y_um M6]
      }
    }
  }
  return $slots
}

# PHY ports of a channel that reach no partition pin: the sideband and training buses of the spine
proc dgb_phy_sideband_ports { channel } {
  set names {}
  foreach direction {INPUT OUTPUT} {
    foreach name [dgb_channel_ports phy_ $channel $direction] {
      set net [dgb_port_net $name]
      set to_partition 0
      foreach iterm [$net getITerms] {
        if { [[[$iterm getInst] getMaster] isBlock] } {
          set to_partition 1
        }
      }
      if { !$to_partition } {
        lappend names $name
      }
    }
  }
  return [lsort -dictionary $names]
}

# Sideband and training ports of a channel, spread over the partition's free M6 tracks
proc dgb_place_phy_sideband { channel inst } {
  set die [[ord::get_db_block] getDieArea]
  set x [dgb_um [expr { $channel % 2 == 0 ? [$die xMin] : [$die xMax] }]]
  set names [dgb_phy_sideband_ports $channel]
  set slots [dgb_m6_band_slots $inst $x]
  if { [llength $slots] == 0 } {
    utl::error FLW 912 "[$inst getName] leaves no M6 band free for the top's buses"
  }
  dgb_place_in_slots $names $slots 0
  return [llength $names]
}

proc dgb_unplaced_ports { } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
      if { [$bpin getPlacementStatus] ne "NONE" } {
        set placed 1
      }
    }
    if { !$placed } {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# x extent of placed ports
proc dgb_port_span { names } {
  set block [ord::get_db_block]
  set lo 1e9
  set hi -1e9
  foreach name $names {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set lo [expr { min($lo, [dgb_um [$box xMin]]) }]
    set hi [expr { max($hi, [dgb_um [$box xMax]]) }]
  }
  return [list $lo $hi]
}

proc dgb_is_register { inst } {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Registers reached from a net through at most depth standard cells, forward to loads or back to drivers
proc dgb_registers_from { net direction depth } {
  set found {}
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { $direction eq "forward" && ![$iterm isInputSignal] } {
      continue
    }
    if { $direction eq "backward" && ![$iterm isOutputSignal] } {
      continue
    }
    if { [dgb_is_register $inst] } {
      dict set found [$inst getName] $inst
      continue
    }
    if { $depth == 0 } {
      continue
    }
    foreach next [$inst getITerms] {
      if { ($direction eq "forward" && [$next isOutputSignal]) || ($direction eq "backward" && [$next isInputSignal]) } {
        set found [dict merge $found [dgb_registers_from [$next getNet] $direction [expr { $depth - 1 }]]]
      }
    }
  }
  return $found
}

proc dgb_port_net { name } {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

# Station 0: the cells of the module that holds the first registers after the channel's DFI inputs
# and the last before its DFI outputs
proc dgb_station0_cells { channel } {
  set found {}
  foreach name [dgb_port_bits {dfi_wrdata dfi_wrdata_en dfi_rddata_en} $channel] {
    set found [dict merge $found [dgb_registers_from [dgb_port_net $name] forward 3]]
  }
  foreach name [dgb_port_bits {dfi_rddata dfi_rddata_valid dfi_rddata_crc_error dfi_retry_stall dfi_wrdata_sent
    dfi_wrdata_slot} $channel] {
    set found [dict merge $found [dgb_registers_from [dgb_port_net $name] backward 3]]
  }
  return [dgb_module_cells $found]
}

# Station 1: the cells of the module that holds the registers on the partition's spine-side pins and
# on the channel's sideband and training ports
proc dgb_station1_cells { channel inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if { [string match phy_* $name] || [string match scan_* $name] || $name in {clk test_mode} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set found [dict merge $found [dgb_registers_from [$iterm getNet] backward 3]]
    } elseif { [$iterm isOutputSignal] } {
      set found [dict merge $found [dgb_registers_from [$iterm getNet] forward 3]]
    }
  }
  foreach name [dgb_phy_sideband_ports $channel] {
    set direction [expr { [[[ord::get_db_block] findBTerm $name] getIoType] eq "INPUT" ? "forward" : "backward" }]
    set found [dict merge $found [dgb_registers_from [dgb_port_net $name] $direction 2]]
  }
  return [dgb_module_cells $found]
}

# Every cell of the module instance that holds the given registers. A module kept through synthesis
# names its cells INSTANCE/...; in a flattened one only the registers keep the INSTANCE. prefix.
proc dgb_module_cells { seeds } {
  set prefixes {}
  foreach inst [dict values $seeds] {
    if { [regexp {^([^/]+)/} [$inst getName] -> prefix] } {
      dict set prefixes "$prefix/" 1
    } elseif { [regexp {^([^.]+)\.} [$inst getName] -> prefix] } {
      dict set prefixes "$prefix." 1
    }
  }
  if { [dict size $prefixes] != 1 } {
    utl::error FLW 914 "registers of one station or router belong to [dict size $prefixes] modules: [dict keys $prefixes]"
  }
  set prefix [lindex [dict keys $prefixes] 0]
  set kept [string match */ $prefix]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string first $prefix [$inst getName]] == 0 && ($kept || [dgb_is_register $inst]) } {
      lappend found $inst
    }
  }
  return $found
}

# Combinational cells in the fan-in of the given registers' data and enable pins, up to depth levels
# back, stopping at registers, ports and macros. A cell that reads a port stays free, since it belongs
# beside the port rather than beside any one group of registers.
proc dgb_fanin_logic { registers depth } {
  set found {}
  set frontier {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" } {
        lappend frontier [$iterm getNet]
      }
    }
  }
  for { set level 0 } { $level < $depth && [llength $frontier] > 0 } { incr level } {
    set next {}
    foreach net $frontier {
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$inst getMaster] isBlock] || [dgb_is_register $inst] || [dict exists $found [$inst getName]] } {
          continue
        }
        # A cell of a kept module goes with its own module's region. Claimed here, the inverter of a
        # station 0's reset went north with the router and took the station's reset logic with it.
        if { [string first / [$inst getName]] >= 0 } {
          continue
        }
        set reads_port 0
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] > 0 } {
            set reads_port 1
          }
        }
        if { $reads_port } {
          continue
        }
        dict set found [$inst getName] $inst
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] } {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

# An inclusive placement region: its members stay inside, other cells may enter
proc dgb_region { name box insts } {
  set block [ord::get_db_block]
  lassign $box lx ly ux uy
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dgb_dbu $lx] [dgb_dbu $ly] [dgb_dbu $ux] [dgb_dbu $uy]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    if { [$inst getGroup] eq "NULL" } {
      $group addInst $inst
    }
  }
  return $region
}
