# The routed top with its dgb_channel instances moved to a new abstract of the partition

read_db $::env(DGB_RELINK_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# New abstract in a library of its own, since the old library holds a master of the same name
set old_master [$db findMaster dgb_channel]
set old_lib [$old_master getLib]
ord::read_lef_cmd $::env(DGB_RELINK_LEF) dgb_channel_relinked "" 0 1
set new_master [[$db findLib dgb_channel_relinked] findMaster dgb_channel]
if { $new_master eq "NULL" } {
  utl::error FLW 970 "$::env(DGB_RELINK_LEF) has no macro dgb_channel"
}

# Outline and pins
# Both must be those that the top was routed against, or its wires would end beside the pins. The pin use is
# not compared: the top's flow marks clk as a clock pin from the partition's Liberty, while
# the abstract calls it a signal. The new pins take the use of the old ones.
proc pin_shapes { mterm } {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list [$mterm getIoType] [lsort $shapes]]
}

foreach property {getWidth getHeight getOrigin getType} {
  if { [$old_master $property] ne [$new_master $property] } {
    utl::error FLW 971 "dgb_channel $property: [$old_master $property] routed against, [$new_master $property] in the new abstract"
  }
}
if { [$old_master getMTermCount] != [$new_master getMTermCount] } {
  utl::error FLW 972 "dgb_channel pins: [$old_master getMTermCount] routed against, [$new_master getMTermCount] in the new abstract"
}
set differing 0
foreach mterm [$old_master getMTerms] {
  set name [$mterm getName]
  set new_mterm [$new_master findMTerm $name]
  if { $new_mterm eq "NULL" } {
    utl::warn FLW 973 "pin $name is missing from the new abstract"
    incr differing
  } elseif { [pin_shapes $mterm] ne [pin_shapes $new_mterm] } {
    utl::warn FLW 974 "pin $name differs in the new abstract"
    incr differing
  } else {
    $new_mterm setSigType [$mterm getSigType]
  }
}
if { $differing } {
  utl::error FLW 975 "$differing pins of dgb_channel differ from the abstract that the top was routed against"
}

# Obstructions that the new abstract adds or drops, by layer
proc obstruction_counts { master } {
  set counts [dict create]
  foreach box [$master getObstructions] {
    dict incr counts [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $counts
}
set old_obstructions [obstruction_counts $old_master]
set new_obstructions [obstruction_counts $new_master]
set changes [dict create]
dict for {shape count} $new_obstructions {
  if { ![dict exists $old_obstructions $shape] } {
    dict incr changes "[lindex $shape 0] added"
  }
}
dict for {shape count} $old_obstructions {
  if { ![dict exists $new_obstructions $shape] } {
    dict incr changes "[lindex $shape 0] dropped"
  }
}
dict for {change count} $changes {
  utl::info FLW 976 "obstructions on $change: $count"
}
utl::info FLW 977 "[dict size $old_obstructions] obstruction shapes routed against, [dict size $new_obstructions] in the new abstract"

# Instances
set relinked 0
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $old_master } {
    if { ![$inst swapMaster $new_master] } {
      utl::error FLW 978 "[$inst getName] could not take the new abstract"
    }
    incr relinked
  }
}
utl::info FLW 979 "$relinked instances of dgb_channel relinked"
odb::dbLib_destroy $old_lib

write_db $::env(RESULTS_DIR)/6_eco_in.odb
