# Clock distribution of dgb_top: a trunk up the middle of the spine, a tap at each station group, local trees
# below the taps, and the partitions' pins fed early by their own insertion delay.
# pre_cts.tcl builds the trunk and the taps and hands the tap nets to the tree builder. post_cts.tcl then pads
# each tap and each partition branch until every group of registers sees the same edge at the slow corner.

namespace eval dgb_clock {
  variable trunk_master BUFx24_ASAP7_75t_L
  variable tap_master BUFx24_ASAP7_75t_L
  variable stage 0
  variable branch_master BUFx12f_ASAP7_75t_L
  variable delay_master BUFx2_ASAP7_75t_L
  # Trunk repeater spacing (um), derived in doc/plan.rst
  variable repeater_um 100.0
  # Tap name -> register clock pin names below it, ICG-gated registers included
  variable tap_sinks [dict create]
  # Tap name -> trunk node net that feeds its tap buffer
  variable tap_nodes [dict create]
}

proc dgb_clock::um { dbu } {
  return [expr { $dbu / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc dgb_clock::dbu { um } {
  return [expr { round($um * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# A new placed buffer at (x, y) in um between two nets; returns the instance
proc dgb_clock::buffer { master_name name x y input output } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc dgb_clock::net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc dgb_clock::input_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc dgb_clock::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc dgb_clock::is_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Partition instances with their clock pin positions: {inst x y} in um, south first
proc dgb_clock::partition_pins { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "dgb_channel" } {
      continue
    }
    set box [[$inst findITerm clk] getBBox]
    lappend found [list $inst [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  }
  return [lsort -index 2 -real $found]
}

# Repeaters along an L from (x0, y0) to (x1, y1), across first, at most repeater_um apart; returns the last net
proc dgb_clock::run { node x0 y0 x1 y1 } {
  variable trunk_master
  variable repeater_um
  variable stage
  set across [expr { abs($x1 - $x0) }]
  set span [expr { $across + abs($y1 - $y0) }]
  set steps [expr { max(1, int(ceil($span / $repeater_um))) }]
  for { set i 1 } { $i <= $steps } { incr i } {
    set along [expr { $span * $i / double($steps) }]
    if { $along <= $across } {
      set x [expr { $x0 + ($x1 > $x0 ? $along : -$along) }]
      set y $y0
    } else {
      set x $x1
      set y [expr { $y0 + ($y1 > $y0 ? 1 : -1) * ($along - $across) }]
    }
    incr stage
    # Nets and buffers get different names, since a Verilog module has one namespace for both
    set out [net dgb_clock_trunk_net_$stage]
    buffer $trunk_master dgb_clock_trunk_$stage $x $y $node $out
    set node $out
  }
  return $node
}

# Trunk, taps and partition branches
# The clock port sits at mid-height on the west edge. The trunk runs from its root buffer through the
# plain channel between pairs 1 and 2 to a hub in the middle of the spine, and from there north and south
# with a repeater at least every repeater_um. Every tap is a trunk node: the DFI band, the middle of each
# pair (its two station 1 strips and its two partition pins), and the router. Every register and clock gate
# joins the tap nearest in height; the tree builder then builds only the tap nets.
proc dgb_clock::build { } {
  variable tap_master
  variable branch_master
  variable tap_sinks
  variable tap_nodes
  variable stage
  set block [ord::get_db_block]

  set port [$block findBTerm clk]
  if { $port eq "NULL" } {
    error "no clk port"
  }
  set port_net [$port getNet]
  lassign [$port getFirstPinLocation] ok port_x port_y
  set port_x [um $port_x]
  set port_y [um $port_y]

  # Geometry from the partitions
  set pins [partition_pins]
  set xs [lmap entry $pins { lindex $entry 1 }]
  set spine_x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }]
  set band_top [tcl::mathfunc::min {*}[lmap entry $pins { um [[[lindex $entry 0] getBBox] yMin] }]]
  set stack_top [tcl::mathfunc::max {*}[lmap entry $pins { um [[[lindex $entry 0] getBBox] yMax] }]]
  set core [$block getCoreArea]
  set core_lx [um [$core xMin]]
  set core_ux [um [$core xMax]]
  set core_ly [um [$core yMin]]
  set core_uy [um [$core yMax]]

  # Taps: {name y}, south first
  set taps [list [list band [expr { ($core_ly + $band_top) / 2.0 }]]]
  set pairs [dict create]
  foreach entry $pins {
    dict lappend pairs [format %.1f [lindex $entry 2]] $entry
  }
  set pair 0
  foreach pair_y [lsort -real [dict keys $pairs]] {
    lappend taps [list pair$pair $pair_y]
    incr pair
  }
  lappend taps [list router [expr { ($stack_top + $core_uy) / 2.0 }]]

  # Sinks: every clock input on the port's net
  set sinks [input_loads $port_net]
  foreach iterm $sinks {
    $iterm disconnect
  }

  # Root buffer 2 um inside the core from the port, then the run to the hub at the port's height
  set root_x [expr { min(max($port_x, $core_lx + 2.0), $core_ux - 2.0) }]
  set root_y [expr { min(max($port_y, $core_ly + 2.0), $core_uy - 2.0) }]
  set stage 0
  set root_net [net dgb_clock_trunk_net_0]
  buffer $tap_master dgb_clock_root $root_x $root_y $port_net $root_net
  set hub_y [expr { min(max($root_y, [lindex $taps 0 1]), [lindex $taps end 1]) }]
  set hub [run $root_net $root_x $root_y $spine_x $hub_y]

  # South and north from the hub, tap by tap
  set south [lsort -real -decreasing -index 1 [lmap tap $taps { expr { [lindex $tap 1] < $hub_y ? $tap : [continue] } }]]
  set north [lsort -real -increasing -index 1 [lmap tap $taps { expr { [lindex $tap 1] >= $hub_y ? $tap : [continue] } }]]
  foreach direction [list $south $north] {
    set node $hub
    set y $hub_y
    foreach tap $direction {
      lassign $tap name tap_y
      if { abs($tap_y - $y) > 1.0 } {
        set node [run $node $spine_x $y $spine_x $tap_y]
      }
      set y $tap_y
      dict set tap_nodes $name $node
    }
  }

  # One branch buffer for each partition at its pair's tap, driving the wire across the spine to its pin
  dict for {pair_y entries} $pairs {
    set tap_name ""
    foreach tap $taps {
      if { abs([lindex $tap 1] - $pair_y) < 0.05 } {
        set tap_name [lindex $tap 0]
      }
    }
    foreach entry $entries {
      lassign $entry inst pin_x pin_y
      set name [$inst getName]
      set side [expr { $pin_x < $spine_x ? -2.0 : 2.0 }]
      set out [net dgb_clock_branch_net_$name]
      buffer $branch_master dgb_clock_branch_$name [expr { $spine_x + $side }] $pin_y [dict get $tap_nodes $tap_name] $out
      [$inst findITerm clk] connect $out
    }
  }

  # Registers and clock gates to the nearest tap in height
  # Each tap has two tap buffers, one for its ungated registers and one for its clock gates, whose registers
  # sit one gate delay further down. Both are padded to the same mean arrival at the registers (balance).
  set groups [dict create]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] eq "dgb_channel" } {
      continue
    }
    lassign [$inst getLocation] sink_x sink_y
    set sink_y [um $sink_y]
    set best ""
    foreach tap $taps {
      set distance [expr { abs([lindex $tap 1] - $sink_y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best [lindex $tap 0]
        set best_distance $distance
      }
    }
    if { [is_gate $inst] } {
      set group ${best}_gates
      foreach load [input_loads [[$inst findITerm GCLK] getNet]] {
        dict lappend tap_sinks $group "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    } else {
      set group $best
      dict lappend tap_sinks $group "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    dict lappend groups $group $iterm
  }
  set tap_nets {}
  foreach tap $taps {
    lassign $tap name tap_y
    foreach group [list $name ${name}_gates] offset {1.0 3.0} {
      if { ![dict exists $groups $group] } {
        continue
      }
      set tap_net [net dgb_clock_tap_net_$group]
      buffer $tap_master dgb_clock_tap_$group [expr { $spine_x + $offset }] $tap_y [dict get $tap_nodes $name] $tap_net
      foreach iterm [dict get $groups $group] {
        $iterm connect $tap_net
      }
      lappend tap_nets [$tap_net getName]
      utl::info FLW 940 [format "tap %s at %.1f um: %d clock pins, %d registers" $group $tap_y \
        [llength [dict get $groups $group]] [llength [dict get $tap_sinks $group]]]
    }
  }
  utl::info FLW 941 [format "%d trunk repeaters from the root at (%.1f, %.1f) um to the hub at (%.1f, %.1f) um and the taps" \
    $stage $root_x $root_y $spine_x $hub_y]
  return $tap_nets
}

# Latest rise arrival (ps) of the clock at a pin, at one corner
proc dgb_clock::arrival { pin_name corner } {
  set pin [sta::get_port_pin_error pin $pin_name]
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp "^\\S+ $corner " [$path tag]] } {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if { $latest eq "" || $time > $latest } {
        set latest $time
      }
    }
    $paths finish
  }
  if { $latest eq "" } {
    error "no clock arrival at $pin_name at corner $corner"
  }
  return $latest
}

proc dgb_clock::mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Mean insertion delay (ps) of the partition at one corner, from its view's report
proc dgb_clock::partition_insertion { corner } {
  set file $::env(CHANNEL_VIEWS)/insertion_$corner.txt
  if { ![file exists $file] } {
    error "no insertion report $file"
  }
  set handle [open $file]
  set line [string trim [read $handle]]
  close $handle
  if { ![regexp { mean ([0-9.]+) } $line -> mean] } {
    error "unparsed insertion report $file: $line"
  }
  return $mean
}

# Insert count delay buffers ahead of the given load pins of a net, beside the first load
proc dgb_clock::pad_loads { net loads count tag } {
  variable delay_master
  if { $count <= 0 } {
    return
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set x [um $x]
  set y [um $y]
  # Nets and buffers get different names, since a Verilog module has one namespace for both
  set last [net dgb_clock_pad_net_${tag}_$count]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $last
  }
  set input $net
  for { set i 1 } { $i <= $count } { incr i } {
    set output [expr { $i == $count ? $last : [net dgb_clock_pad_net_${tag}_$i] }]
    buffer $delay_master dgb_clock_pad_${tag}_$i [expr { $x - 1.0 * $i }] $y $input $output
    set input $output
  }
}

# Mean clock arrival (ps) at the registers below each tap, and at each partition's registers (pin arrival
# plus the partition's mean insertion): {name arrival}
proc dgb_clock::group_arrivals { corner } {
  variable tap_sinks
  set insertion [partition_insertion $corner]
  set found {}
  dict for {name pins} $tap_sinks {
    if { [llength $pins] } {
      lappend found [list tap_$name [mean [lmap pin $pins { arrival $pin $corner }]]]
    }
  }
  foreach entry [partition_pins] {
    set name [[lindex $entry 0] getName]
    lappend found [list $name [expr { [arrival $name/clk $corner] + $insertion }]]
  }
  return $found
}

# Mean delay of the pad buffers placed so far, at the slow corner
proc dgb_clock::measured_step { fallback } {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [string match dgb_clock_pad_* $name] } {
      lappend delays [expr { [arrival $name/Y slow] - [arrival $name/A slow] }]
    }
  }
  if { ![llength $delays] } {
    return $fallback
  }
  return [mean $delays]
}

# Pads ahead of each tap buffer and each partition branch until every group's mean arrival is within one
# pad's delay below the latest group's at the slow corner
proc dgb_clock::balance { } {
  variable tap_nodes
  set block [ord::get_db_block]
  set step 20.0
  for { set round 1 } { $round <= 4 } { incr round } {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set groups [group_arrivals slow]
    set target [tcl::mathfunc::max {*}[lmap entry $groups { lindex $entry 1 }]]
    set padded 0
    foreach entry $groups {
      lassign $entry name time
      set count [expr { int(floor(($target - $time) / $step + 0.3)) }]
      utl::info FLW 943 [format "round %d: %s at %.1f ps, target %.1f ps, %d pads (slow)" $round $name $time $target $count]
      if { $count <= 0 } {
        continue
      }
      if { [string match tap_* $name] } {
        set first [$block findInst dgb_clock_$name]
      } else {
        set first [$block findInst dgb_clock_branch_$name]
      }
      set input [$first findITerm A]
      pad_loads [$input getNet] [list $input] $count ${name}_$round
      incr padded $count
    }
    if { !$padded } {
      break
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set step [measured_step $step]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach corner {slow fast} {
    foreach entry [group_arrivals $corner] {
      lassign $entry name time
      utl::info FLW 944 [format "%s registers at %.1f ps (%s)" $name $time $corner]
    }
  }
}

# Register clock pins below a clock net, through buffers and clock gates
proc dgb_clock::registers_below { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets current]
    # The tree builder's dummy loads leave their outputs unconnected
    if { $current eq "NULL" } {
      continue
    }
    foreach iterm [input_loads $current] {
      set inst [$iterm getInst]
      if { [is_gate $inst] } {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# Register groups of a built tree, found from the tap buffers' nets
proc dgb_clock::find_groups { } {
  variable tap_sinks
  set tap_sinks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^dgb_clock_tap_(.+)$} [$inst getName] -> name] } {
      dict set tap_sinks $name [registers_below [[$inst findITerm Y] getNet]]
    }
  }
}

# Group arrivals at both corners into the log
proc dgb_clock::report_groups { stage } {
  find_groups
  sta::worst_slack_cmd max
  foreach corner {slow fast} {
    foreach entry [group_arrivals $corner] {
      lassign $entry name time
      utl::info FLW 948 [format "%s registers at %.1f ps (%s, %s)" $name $time $corner $stage]
    }
  }
}
