# Static IR drop of dgb_top with each partition's current spread along its supply pins
# The sign-off analysis attaches a hardened block's current to one node in the middle of each of its supply
# pin shapes, so a partition's whole current runs along its own 0.288 um M6 straps to the top's nearest via.
# Here every supply pin shape of the partition's abstract is cut into 1 um pieces first, which spreads the
# current along the straps as the partition's own grid takes it.

set platform $::env(FLOW_HOME)/platforms/asap7
set supply 0.7
set limit $::env(DGB_IR_LIMIT)
set channel_mw $::env(DGB_IR_CHANNEL_MW)

foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_TT_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty $::env(DGB_IR_CHANNEL_LIB)
read_db $::env(DGB_IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Vectorless activity for the top's cells: every clock toggles each cycle, data nets a fifth of cycles
set ::clock_tree_built 1
source constraints/dgb_top/func.sdc
set_propagated_clock [all_clocks]
set_power_activity -global -activity 0.2
source $platform/setRC.tcl
estimate_parasitics -placement

# Partition supply pins in 1 um pieces
set piece [expr {[$block getDbUnitsPerMicron]}]
set master [[ord::get_db] findMaster dgb_channel]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    set shapes [lmap box [$mpin getGeometry] {
      list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    foreach box [$mpin getGeometry] {
      odb::dbBox_destroy $box
    }
    foreach shape $shapes {
      lassign $shape layer x_min y_min x_max y_max
      if {$x_max - $x_min >= $y_max - $y_min} {
        for {set x $x_min} {$x < $x_max} {incr x $piece} {
          odb::dbBox_create $mpin $layer $x $y_min [expr {min($x + $piece, $x_max)}] $y_max
        }
      } else {
        for {set y $y_min} {$y < $y_max} {incr y $piece} {
          odb::dbBox_create $mpin $layer $x_min $y [expr {min($y + $piece, $y_max)}] $y_max
        }
      }
    }
  }
}

if {[info exists ::env(DGB_IR_CASE)]} {
  source $::env(DGB_IR_CASE)
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dgb_channel"} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$channel_mw * 1e-3}]
  }
}

# Bumps, as in signoff/dgb_top.toml: each rail's bumps 50 um apart, VSS offset by half a pitch, and each
# 16 um pad feeding the M9 straps of its rail under it over a square of the strap's width
set die [$block getDieArea]
set pitch [expr {50 * $piece}]
set pad [expr {16 * $piece}]
set status 0
foreach net_name {VDD VSS} offset {25 50} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  set points {}
  for {set y [expr {$offset * $piece}]} {$y < [$die yMax] - $piece} {incr y $pitch} {
    for {set x [expr {$offset * $piece}]} {$x < [$die xMax] - $piece} {incr x $pitch} {
      foreach strap [lsort -unique $straps] {
        lassign $strap x_min x_max
        if {abs(($x_min + $x_max) / 2 - $x) <= $pad / 2} {
          lappend points [list $x_min $x_max $y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    puts "TOP_IR $net_name: no bump lands on an M9 strap"
    exit 1
  }

  # The sources become the net's only pins
  foreach port [$net getBTerms] {
    odb::dbBTerm_destroy $port
  }
  set port [odb::dbBTerm_create $net ${net_name}_bumps]
  set pin [odb::dbBPin_create $port]
  set m9 [$tech findLayer M9]
  foreach point $points {
    lassign $point x_min x_max y
    set half [expr {($x_max - $x_min) / 2}]
    odb::dbBox_create $pin $m9 $x_min [expr {$y - $half}] $x_max [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM

  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0
  analyze_power_grid -net $net_name -voltage_file $::env(DGB_IR_OUT)/$net_name.csv

  # Worst drop at the top's cells and at the partitions
  set worst_cell 0.0
  set worst_partition 0.0
  set file [open $::env(DGB_IR_OUT)/$net_name.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields 5]
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {[string match u_channel* [lindex $fields 0]]} {
      set worst_partition [expr {max($worst_partition, $drop)}]
    } else {
      set worst_cell [expr {max($worst_cell, $drop)}]
    }
  }
  close $file
  set worst [expr {max($worst_cell, $worst_partition)}]
  set percent [expr {100 * $worst / $supply}]
  puts [format "TOP_IR %s: worst drop %.2f mV (%.2f%%) against %.1f%%; at the top's cells %.2f mV, at the partitions %.2f mV" \
    $net_name [expr {1e3 * $worst}] $percent $limit [expr {1e3 * $worst_cell}] [expr {1e3 * $worst_partition}]]
  if {$percent > $limit} {
    set status 1
  }
}
puts "TOP_IR: [expr {$status ? {FAIL} : {PASS}}]"
exit $status
