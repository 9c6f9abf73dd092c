# CI gate on a placed channel partition (CHANNEL_DB) in one mode (CHANNEL_MODE_SDC): unconstrained endpoints,
# constraints that match nothing, illegal macros and unconnected supplies

source [file dirname [info script]]/channel_libs.tcl
read_db $::env(CHANNEL_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]
set failures 0

proc judge {name ok figure} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $figure]
  if {!$ok} {
    incr ::failures
  }
}

# Object queries that find nothing are recorded while the SDC is read
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::sdc_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(CHANNEL_MODE_SDC)
judge "constraints match" [expr {![llength $::unmatched]}] "[llength $::unmatched] queries found nothing [lrange $::unmatched 0 2]"

# Unconstrained endpoints and other holes in the constraints. OpenSTA passes no clock edge through a clock
# gate whose SE is held at 1, so in shift the registers behind the gates read as unconstrained here.
# signoff times them, so they are counted apart.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The register that drives a net, through buffers and inverters
proc register_driving {net} {
  set driver [driver_of $net]
  while {$driver ne "" && [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  return [expr {$driver eq "" ? "" : [$driver getInst]}]
}

proc clocked_by_held_gate {register} {
  if {$register eq ""} {
    return 0
  }
  set clock_pin [$register findITerm CLK]
  while {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set driver [driver_of [$clock_pin getNet]]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set test_enable [lindex [::sdc_get_pins [$inst getName]/SE] 0]
      return [expr {[sta::pin_sim_logic_value $test_enable] eq "1"}]
    }
    if {![regexp {^(BUF|CLKBUF|INV|HB)} $master]} {
      return 0
    }
    set clock_pin [$inst findITerm A]
  }
  return 0
}

# An endpoint is excused when its register, or the register that launches into it, is behind a held gate
proc behind_held_gate {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port ne "NULL"} {
    return [clocked_by_held_gate [register_driving [$port getNet]]]
  }
  set iterm [sta::sta_to_db_pin [lindex [::sdc_get_pins $name] 0]]
  if {[clocked_by_held_gate [$iterm getInst]]} {
    return 1
  }
  return [expr {[$iterm getNet] ne "NULL" && [clocked_by_held_gate [register_driving [$iterm getNet]]]}]
}

estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set holes [split [string trim [sta::redirect_string_end]] "\n"]
set kept {}
set gated 0
set listing 0
foreach line $holes {
  if {[regexp {unconstrained endpoints} $line]} {
    set listing 1
  } elseif {[regexp {^Warning} $line]} {
    set listing 0
    lappend kept $line
  } elseif {$listing && [behind_held_gate [string trim $line]]} {
    incr gated
  } elseif {[string trim $line] ne ""} {
    lappend kept $line
  }
}
judge "constrained" [expr {![llength $kept]}] \
  "[llength $kept] holes [lrange $kept 0 2], $gated endpoints behind held clock gates left to signoff"
# Macros: inside the core, on the row and site grid, fixed in place, apart from each other
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set faults {}
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {([$box xMin] - [$core xMin]) % 54 || ([$box yMin] - [$core yMin]) % 270} {
    lappend faults "off the site grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  foreach other $macro_boxes {
    lassign $other name left bottom right top
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      lappend faults "overlaps $name"
    }
  }
  lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  judge "macro [$inst getName]" [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults ", "] : "legal"}]
}
judge "macro count" [expr {[llength $macro_boxes] == 4}] [llength $macro_boxes]

# Supplies: every supply pin on its net, each net with pins and one connected grid (cells are not on rows yet)
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge "supply pins" [expr {![llength $open_pins]}] "[llength $open_pins] open [lrange $open_pins 0 2]"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pins [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}]
  set connected [expr {$net ne "NULL" && ![catch {check_power_grid -net $net_name -floorplanning} message]}]
  judge "grid $net_name" [expr {$pins > 0 && $connected}] "$pins block pins[expr {$connected ? ", connected" : ", [string range $message 0 80]"}]"
}

if {$failures} {
  puts "channel_ci_check: $failures failed in [file tail $::env(CHANNEL_MODE_SDC)]"
  exit 1
}
puts "channel_ci_check: all passed in [file tail $::env(CHANNEL_MODE_SDC)]"
