# Endpoints whose logic the patch changes, from the frozen and the patched synthesized netlist
# Writes one line per endpoint that differs: changed, added or removed, with its register, macro or port.

source $::env(CHANNEL_FLOW_DIR)/eco_cones.tcl
set work $::env(ECO_COMPARE_DIR)
file mkdir $work

set frozen [open_netlist $::env(ECO_FROZEN_SYNTH)]
set patched [open_netlist $::env(ECO_PATCHED_SYNTH)]
set frozen_endpoints [dict map {endpoint net} [endpoint_nets $frozen] {cone_id $net}]
set patched_endpoints [dict map {endpoint net} [endpoint_nets $patched] {cone_id $net}]

# Endpoints of both netlists whose numbers differ go to the miter
set results [dict create]
set pairs {}
set candidates {}
dict for {endpoint id} $patched_endpoints {
  if {![dict exists $frozen_endpoints $endpoint]} {
    dict set results $endpoint added
  } elseif {[dict get $frozen_endpoints $endpoint] != $id} {
    lappend pairs [list [dict get $frozen_endpoints $endpoint] $id]
    lappend candidates $endpoint
  }
}
dict for {endpoint id} $frozen_endpoints {
  if {![dict exists $patched_endpoints $endpoint]} {
    dict set results $endpoint removed
  }
}
puts "endpoints: [dict size $frozen_endpoints] frozen, [dict size $patched_endpoints] patched,\
  [llength $candidates] with unequal numbers"

# Miter in AIGER, through the cells' Liberty functions
if {[llength $pairs]} {
  write_miter $pairs $work/miter.v
  set file [open $work/miter.names w]
  set index 0
  foreach endpoint $candidates {
    puts $file "d$index $endpoint"
    incr index
  }
  close $file
  set script [open $work/miter.ys w]
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[string match *fakeregfile* $lib]} {
      continue
    }
    if {[string match *.gz $lib]} {
      set plain $work/[file rootname [file tail $lib]]
      exec gzip -dc $lib > $plain
      set lib $plain
    }
    puts $script "read_liberty -ignore_miss_func $lib"
  }
  puts $script "read_verilog $work/miter.v"
  puts $script "hierarchy -top miter"
  puts $script "flatten -noscopeinfo"
  puts $script "aigmap"
  puts $script "opt_clean"
  puts $script "write_aiger -map $work/miter.map $work/miter.aig"
  close $script
  exec -ignorestderr yosys -q -l $work/miter_yosys.log $work/miter.ys

  set outputs [dict create]
  foreach line [split [read [set file [open $work/miter.map]]] "\n"] {
    if {[lindex $line 0] eq "output"} {
      dict set outputs [lindex $line 3] [lindex $line 1]
    }
  }
  close $file

  # SAT sweeping settles most pairs at once; what stays is proved one output at a time. An output that
  # the solver leaves undecided within 10,000 conflicts counts as changed, which costs a copied cone but
  # never a wrong one. These are the XOR trees of the CRCs that the mapper built another way: left as
  # they were, the ECO's netlist differs there from the patched one by more than an equivalence check
  # settles (sign-off left six such registers undecided).
  exec -ignorestderr yosys-abc -c "read $work/miter.aig; strash; fraig; write_blif $work/swept.blif" > $work/sweep.log
  set text [string map [list "\\\n" " "] [read [set file [open $work/swept.blif]]]]
  close $file
  set zero [dict create]
  set lines [split $text "\n"]
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set words [lindex $lines $i]
    if {[lindex $words 0] eq ".names" && [llength $words] == 2
        && ([lindex $lines $i+1] in {" 0" "0"} || [string match .* [lindex $lines $i+1]])} {
      dict set zero [lindex $words 1] 1
    }
  }
  set width [string length [expr {[llength $candidates] - 1}]]
  set index 0
  foreach endpoint $candidates {
    set output [dict get $outputs d$index]
    incr index
    if {[dict exists $zero [format po%0*d $width $output]]} {
      continue
    }
    set answer [exec -ignorestderr yosys-abc -c "read $work/miter.aig; strash; cone -O $output; dsat -C 10000"]
    if {[string match *UNSATISFIABLE* $answer]} {
      continue
    } elseif {[string match *SATISFIABLE* $answer]} {
      dict set results $endpoint changed
      continue
    }
    dict set results $endpoint undecided
  }
}

set file [open $::env(ECO_CHANGES) w]
dict for {endpoint result} $results {
  puts $file "$result $endpoint"
}
close $file
set counts [dict create]
dict for {endpoint result} $results {
  dict incr counts $result
}
puts "endpoints that differ: [dict size $results] ($counts)"
