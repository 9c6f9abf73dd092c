# Clock trunk of the partitions.
# The partitions' clock pins leave the clock net before the tree is built (pre_cts.tcl), so that the tree builder
# balances only the top's own registers. This trunk then starts where the tree builder's repeaters from the port
# end, in the middle of the spine, and runs north and south with a tap at each pair of partitions and one branch
# buffer beside each partition's clock pin. Each partition's pin must see the clock earlier than the top's
# registers by the partition's own mean insertion delay (views/insertion_CORNER.txt). Where a pin is early, its
# branch gets delay buffers; where the farthest pin is still late, the register tree's roots get them instead.

namespace eval dgb_clock {
  variable trunk_master BUFx24_ASAP7_75t_L
  variable branch_master BUFx12f_ASAP7_75t_L
  variable delay_master BUFx2_ASAP7_75t_L
  # Spacing of trunk repeaters (um): about 80 um of M5 per stage keeps the trunk's slew near that of the tree
  variable repeater_um 82.0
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

# Partition instances with their clock pin positions: {inst x y} in um
proc dgb_clock::partition_pins { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "dgb_channel" } {
      continue
    }
    lassign [[$inst findITerm clk] getAvgXY] ok x y
    if { !$ok } {
      # A detached pin has no shapes to average; take the pin's box from the master
      set mterm [[$inst getMaster] findMTerm clk]
      set box [$mterm getBBox]
      set transform [$inst getTransform]
      set point [odb::Point [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      $transform apply $point
      set x [$point getX]
      set y [$point getY]
    }
    lappend found [list $inst [um $x] [um $y]]
  }
  return [lsort -index 2 -real $found]
}

# Detach the partitions' clock pins; returns the clock net they were on
proc dgb_clock::detach_partitions { } {
  set clock_net ""
  foreach entry [partition_pins] {
    set iterm [[lindex $entry 0] findITerm clk]
    set clock_net [$iterm getNet]
    $iterm disconnect
  }
  if { $clock_net eq "" } {
    error "no partition clock pin found"
  }
  return $clock_net
}

# The net at the end of the repeaters that the tree builder puts between the clock port and its roots: the
# first net along that chain with more than one load
proc dgb_clock::root_net { port_net } {
  set net $port_net
  while { 1 } {
    set loads [input_loads $net]
    if { [llength $loads] != 1 } {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if { ![string match wire* [$inst getName]] } {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# The trunk starts beside the driver of the tree builder's root net, so that the partitions share the repeaters
# from the port with the top's registers, and runs north and south from there with a tap at each pair's height.
proc dgb_clock::build_trunk { root_net } {
  variable trunk_master
  variable branch_master
  variable repeater_um
  set pins [partition_pins]
  set root_y ""
  foreach iterm [$root_net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] root_x root_y
      set root_y [um $root_y]
    }
  }
  if { $root_y eq "" } {
    error "the clock tree's root net [$root_net getName] has no driving cell"
  }
  # Taps: one y for each pair, in the middle between its west and east pins
  set taps {}
  set xs {}
  foreach entry $pins {
    dict lappend taps [format %.1f [lindex $entry 2]] $entry
    lappend xs [lindex $entry 1]
  }
  set spine_x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }]
  set root_out [net dgb_partition_clk_0]
  buffer $trunk_master dgb_partition_clk_root $spine_x $root_y $root_net $root_out
  set stage 0
  set below [lsort -real -decreasing [lmap tap [dict keys $taps] { expr { $tap < $root_y ? $tap : [continue] } }]]
  set above [lsort -real -increasing [lmap tap [dict keys $taps] { expr { $tap >= $root_y ? $tap : [continue] } }]]
  foreach direction [list $below $above] {
    set net $root_out
    set y $root_y
    foreach tap_y $direction {
      # Repeaters up or down to the tap
      set steps [expr { max(1, int(ceil(abs($tap_y - $y) / $repeater_um))) }]
      for { set i 1 } { $i <= $steps } { incr i } {
        set next_y [expr { $y + ($tap_y - $y) * $i / double($steps) }]
        incr stage
        set out [net dgb_partition_clk_$stage]
        buffer $trunk_master dgb_partition_clk_trunk_$stage $spine_x $next_y $net $out
        set net $out
      }
      set y $tap_y
      # One branch buffer for each partition at the tap, each driving the wire across the spine to its pin.
      # Placed at the pins, the two branch buffers' input wires had slowed the trunk to about 1 ps a um.
      foreach entry [dict get $taps $tap_y] {
        lassign $entry inst x pin_y
        set name [$inst getName]
        set side [expr { $x < $spine_x ? -2.0 : 2.0 }]
        set out [net dgb_partition_clk_$name]
        buffer $branch_master dgb_partition_clk_branch_$name [expr { $spine_x + $side }] $pin_y $net $out
        [$inst findITerm clk] connect $out
      }
    }
  }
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

# Mean insertion delay (ps) of the partition at one corner, from its view's clock tree arcs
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
  # The chain's last net takes the loads. Nets and buffers get different names, since a Verilog module has
  # one namespace for both.
  set last [net dgb_clock_pad_net_${tag}_$count]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $last
  }
  set input $net
  for { set i 1 } { $i <= $count } { incr i } {
    set output [expr { $i == $count ? $last : [net dgb_clock_pad_net_${tag}_$i] }]
    buffer $delay_master dgb_clock_pad_${tag}_$i [expr { $x + 1.0 * $i }] $y $input $output
    set input $output
  }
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

# Arrivals at the partitions' pins against their targets at one corner: {name arrival target}
proc dgb_clock::offsets { corner } {
  set mean [mean_clock_arrival core_clk $corner]
  set target [expr { $mean - [partition_insertion $corner] }]
  set found {}
  foreach entry [partition_pins] {
    set name [[lindex $entry 0] getName]
    lappend found [list $name [arrival $name/clk $corner] $target]
  }
  return $found
}

# Pads the register tree's root or the partitions' branches until every partition pin is within one pad
# buffer's delay below its target at the slow corner. The fast corner is reported.
proc dgb_clock::balance { root_net } {
  # Delay of one pad buffer (ps, slow corner), measured on the first round and refined on the next
  set step 25.0
  for { set round 1 } { $round <= 4 } { incr round } {
    estimate_parasitics -placement
    set offsets [offsets slow]
    set late 0.0
    foreach entry $offsets {
      lassign $entry name arrival target
      set late [expr { max($late, $arrival - $target) }]
      utl::info FLW 920 [format "round %d: %s clock pin at %.1f ps, target %.1f ps (slow)" $round $name $arrival $target]
    }
    set padded 0
    if { $late > $step / 2 } {
      # The farthest pin is late: the register tree's roots go later by that much
      set root_loads {}
      foreach iterm [input_loads $root_net] {
        if { [[$iterm getInst] getName] ne "dgb_partition_clk_root" } {
          lappend root_loads $iterm
        }
      }
      set count [expr { int(ceil($late / $step)) }]
      pad_loads $root_net $root_loads $count register_root_$round
      utl::info FLW 921 "round $round: $count pad buffers ahead of the register tree's roots"
      incr padded $count
    } else {
      foreach entry $offsets {
        lassign $entry name arrival target
        set count [expr { int(floor(($target - $arrival) / $step)) }]
        if { $count > 0 } {
          # Pads go ahead of the branch buffer, so the pin keeps its strong driver
          set branch [[ord::get_db_block] findInst dgb_partition_clk_branch_$name]
          set input [$branch findITerm A]
          pad_loads [$input getNet] [list $input] $count ${name}_$round
          utl::info FLW 922 "round $round: $count pad buffers ahead of $name's branch"
          incr padded $count
        }
      }
    }
    if { !$padded } {
      break
    }
    # Later rounds use the delay of one pad buffer as measured in this one
    estimate_parasitics -placement
    set step [measured_step $step]
  }
  estimate_parasitics -placement
  foreach corner {slow fast} {
    foreach entry [offsets $corner] {
      lassign $entry name arrival target
      utl::info FLW 923 [format "%s clock pin at %.1f ps, target %.1f ps (%s)" $name $arrival $target $corner]
    }
  }
}

# Mean delay of the pad buffers placed so far, at the slow corner
proc dgb_clock::measured_step { fallback } {
  # Brings the timing graph up to date after the edits
  sta::worst_slack_cmd max
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![string match dgb_clock_pad_* $name] } {
      continue
    }
    lappend delays [expr { [arrival $name/Y slow] - [arrival $name/A slow] }]
  }
  if { ![llength $delays] } {
    return $fallback
  }
  return [expr { [tcl::mathop::+ {*}$delays] / [llength $delays] }]
}

# Register tree leaves whose output is later than the leaves' median by more than the limit (ps, slow corner)
proc dgb_clock::late_leaves { limit } {
  # Brings the timing graph up to date after the edits
  sta::worst_slack_cmd max
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clkbuf_leaf_*_clk_regs [$inst getName]] } {
      lappend leaves [list $inst [arrival [$inst getName]/Y slow]]
    }
  }
  set times [lsort -real [lmap entry $leaves { lindex $entry 1 }]]
  set median [lindex $times [expr { [llength $times] / 2 }]]
  set late {}
  foreach entry $leaves {
    if { [lindex $entry 1] > $median + $limit } {
      lappend late $entry
    }
  }
  return [list $median $late]
}

# Buffers of the clock tree that drive nothing any more, removed back along their inputs
proc dgb_clock::remove_unloaded { net } {
  set removed 0
  while { $net ne "NULL" && ![llength [input_loads $net]] } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^(wire|clkbuf_)} [$driver getName]] } {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Late leaves of the register tree fed from the partitions' trunk
# The tree builder reaches some leaves of the north band from an H-tree node about 350 um south, through two
# more repeaters, and their registers see the clock up to 140 ps after the mean at the fast corner
# (runs/top_route_02.rst). Those leaves are grouped by height, each group gets a feed buffer at its centre,
# driven from the trunk repeater nearest in height, and pad buffers ahead of the feed bring the group's leaves
# to the median of all leaves at the slow corner. The repeaters that fed them before are removed.
proc dgb_clock::rehang_late_leaves { limit } {
  variable trunk_master
  estimate_parasitics -placement
  lassign [late_leaves $limit] median late
  if { ![llength $late] } {
    utl::info FLW 924 [format "no register tree leaf more than %.0f ps after the median of %.1f ps (slow)" $limit $median]
    return
  }
  # Groups of leaves within 60 um of height of each other
  set groups {}
  set group {}
  set last_y ""
  foreach entry [lsort -real -index 1 [lmap entry $late { lassign [[lindex $entry 0] getLocation] x y; list [lindex $entry 0] [um $y] }]] {
    lassign $entry inst y
    if { $last_y ne "" && $y - $last_y > 60.0 } {
      lappend groups $group
      set group {}
    }
    lappend group $inst
    set last_y $y
  }
  lappend groups $group
  # Trunk repeaters with their heights
  set repeaters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match dgb_partition_clk_trunk_* [$inst getName]] || [$inst getName] eq "dgb_partition_clk_root" } {
      lassign [$inst getLocation] x y
      lappend repeaters [list $inst [um $y]]
    }
  }
  set index 0
  foreach group $groups {
    incr index
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $group {
      lassign [$inst getLocation] x y
      set sum_x [expr { $sum_x + [um $x] }]
      set sum_y [expr { $sum_y + [um $y] }]
    }
    set cx [expr { $sum_x / [llength $group] }]
    set cy [expr { $sum_y / [llength $group] }]
    set nearest [lindex [lsort -real -index 1 [lmap entry $repeaters { list [lindex $entry 0] [expr { abs([lindex $entry 1] - $cy) }] }]] 0 0]
    set source [[$nearest findITerm Y] getNet]
    set feed_net [net dgb_clock_feed_net_$index]
    set feed [buffer $trunk_master dgb_clock_feed_$index $cx $cy $source $feed_net]
    set old_nets {}
    foreach inst $group {
      set input [$inst findITerm A]
      lappend old_nets [$input getNet]
      $input disconnect
      $input connect $feed_net
    }
    set removed 0
    foreach net [lsort -unique $old_nets] {
      incr removed [remove_unloaded $net]
    }
    # Pads ahead of the feed until its leaves reach the median
    estimate_parasitics -placement
    set step [measured_step 25.0]
    set times [lmap inst $group { arrival [$inst getName]/Y slow }]
    set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    set count [expr { int(round(($median - $mean) / $step)) }]
    pad_loads $source [list [$feed findITerm A]] $count feed_$index
    utl::info FLW 925 [format "feed %d: %d leaves near (%.0f, %.0f) um from %s, %d buffers removed, %d pad buffers, leaves at %.1f ps before the pads, median %.1f ps (slow)" \
      $index [llength $group] $cx $cy [$nearest getName] $removed [expr { max(0, $count) }] $mean $median]
  }
  estimate_parasitics -placement
  lassign [late_leaves $limit] median late
  utl::info FLW 926 [format "%d register tree leaves more than %.0f ps after the median of %.1f ps (slow)" [llength $late] $limit $median]
}
