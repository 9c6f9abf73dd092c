# Cone numbers shared by the frozen and the patched netlist
# A net gets the number of the logic that drives it, back to registers, clock gates, macros and ports. Gate
# and net names play no part, since synthesis numbers them afresh, and neither do drive strength,
# threshold, buffers, inverter pairs or the order of like inputs, since the mapper picks those anew for
# the whole netlist after any change. Equal numbers mean equal logic; unequal numbers are settled by the
# miter below.

set ::cone_ids [dict create]
set ::cone_memo [dict create]
set ::cone_inverse [dict create]
set ::cone_source [dict create]

proc is_boundary {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "BLOCK" || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}
}

# Function of a cell: its name without drive strength and threshold
proc cell_function {master_name} {
  regsub {x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master_name {} function
  return $function
}

# Like inputs (A and B of a NAND2 or an XOR2, A1 and A2 of an AO21, the two products of an AO22) sorted
# by number
proc like_inputs {function inputs} {
  if {[regexp {^(N?AND|N?OR|XN?OR|MAJI?|HA|FA)[0-9]*$} $function]} {
    return [lsort -integer [lmap input $inputs {lindex $input 1}]]
  }
  if {![regexp {^(AOI?|OAI?)[0-9]+$} $function]} {
    return $inputs
  }
  set groups [dict create]
  foreach input $inputs {
    regexp {^([A-Z]+)} [lindex $input 0] -> group
    dict lappend groups $group [lindex $input 1]
  }
  set sorted {}
  dict for {group ids} $groups {
    lappend sorted [list [llength $ids] [lsort -integer $ids]]
  }
  return [lsort $sorted]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks $bterm
    }
  }
  return $sinks
}

proc number_of {text net} {
  if {![dict exists $::cone_ids $text]} {
    dict set ::cone_ids $text [dict size $::cone_ids]
    dict set ::cone_source [dict size $::cone_source] $net
  }
  return [dict get $::cone_ids $text]
}

proc cone_id {net} {
  if {$net eq "NULL"} {
    return [number_of open $net]
  }
  if {[dict exists $::cone_memo $net]} {
    return [dict get $::cone_memo $net]
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    set id [number_of "undriven [$net getName]" $net]
  } elseif {[string match *dbBTerm* $driver]} {
    set id [number_of "port [$driver getName]" $net]
  } elseif {[is_boundary [$driver getInst]]} {
    set id [number_of "register [[$driver getInst] getName]/[[$driver getMTerm] getName]" $net]
  } else {
    set inst [$driver getInst]
    set function [cell_function [[$inst getMaster] getName]]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [list [[$iterm getMTerm] getName] [cone_id [$iterm getNet]]]
      }
    }
    set inputs [lsort -index 0 $inputs]
    if {$function in {BUF HB1 HB2 HB3 HB4}} {
      set id [lindex $inputs 0 1]
    } elseif {$function eq "INV"} {
      set input [lindex $inputs 0 1]
      if {[dict exists $::cone_inverse $input]} {
        set id [dict get $::cone_inverse $input]
      } else {
        set id [number_of "gate INV Y [list [list A $input]]" $net]
        dict set ::cone_inverse $id $input
      }
    } else {
      set id [number_of "gate $function [[$driver getMTerm] getName] [like_inputs $function $inputs]" $net]
    }
  }
  dict set ::cone_memo $net $id
  return $id
}

# Every register, clock gate and macro input and every output port, with the net in front of it
proc endpoint_nets {block} {
  set endpoints [dict create]
  foreach inst [$block getInsts] {
    if {[is_boundary $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          dict set endpoints "[$inst getName]/[[$iterm getMTerm] getName]" [$iterm getNet]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set endpoints [$bterm getName] [$bterm getNet]
    }
  }
  return $endpoints
}

proc open_netlist {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Miter of endpoint pairs: output k is the XOR of the k-th pair of numbers. Each number is built once,
# from the cell that first gave it, so logic proved equal above is shared by both sides.
proc write_miter {pairs path} {
  set needed [dict create]
  set queue [concat {*}$pairs]
  while {[llength $queue]} {
    set queue [lassign $queue id]
    if {[dict exists $needed $id]} {
      continue
    }
    dict set needed $id 1
    set net [dict get $::cone_source $id]
    if {$net eq "NULL" || [set driver [net_driver $net]] eq "" || [string match *dbBTerm* $driver]
        || [is_boundary [$driver getInst]]} {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend queue [cone_id [$iterm getNet]]
      }
    }
  }

  set inputs {}
  set body {}
  set spare 0
  foreach id [lsort -integer [dict keys $needed]] {
    set net [dict get $::cone_source $id]
    if {$net eq "NULL" || [set driver [net_driver $net]] eq "" || [string match *dbBTerm* $driver]
        || [is_boundary [$driver getInst]]} {
      lappend inputs c$id
      continue
    }
    lappend body "  wire c$id;"
    set connections {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$iterm eq $driver} {
        lappend connections ".$pin\(c$id)"
      } elseif {[$iterm isInputSignal]} {
        lappend connections ".$pin\(c[cone_id [$iterm getNet]])"
      } else {
        lappend body "  wire spare[incr spare];"
        lappend connections ".$pin\(spare$spare)"
      }
    }
    lappend body "  [[[$driver getInst] getMaster] getName] g$id ([join $connections {, }]);"
  }
  set outputs {}
  foreach pair $pairs {
    set output d[llength $outputs]
    lappend outputs $output
    lappend body "  assign $output = c[lindex $pair 0] ^ c[lindex $pair 1];"
  }

  set file [open $path w]
  puts $file "module miter ([join [concat $inputs $outputs] {, }]);"
  puts $file "  input [join $inputs {, }];"
  puts $file "  output [join $outputs {, }];"
  puts $file [join $body "\n"]
  puts $file "endmodule"
  close $file
}
