# Design rule check of the wires that flow/dgb_top/held_route.py routed, in the database that it wrote
# The held route's detailed router sees every other net as special wiring, and it does not apply the corner,
# end-of-line and spacing rules between its new wires and those shapes as it does between two routed nets:
# on route 13 it reported 0 violations where sign-off's routing check, which runs the same checker on the
# routed database, found 10 between the ECO's nets and their neighbours (runs/top_eco_02.rst). This runs that
# checker on the box around the listed nets' terminals, 2 um wider, and writes the nets of each marker.
# held_route.py runs it after each of its rounds, and make top-route-check on the final database.
#
# Environment: DGB_HELD_OUT (database), DGB_HELD_NETS (nets routed), DGB_HELD_CHECK (report), and
# DGB_HELD_MARKER_NETS (file: the nets named by the markers, one a line)

read_db $::env(DGB_HELD_OUT)
set block [ord::get_db_block]
$block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
set dbu [$block getDbUnitsPerMicron]

set names [open $::env(DGB_HELD_NETS)]
set nets {}
foreach name [split [read $names] "\n"] {
  if { $name eq "" } {
    continue
  }
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if { $net eq "NULL" || [$net getWire] eq "NULL" } {
    utl::error FLW 962 "held check: net $name is not in the database or has no wire"
  }
  lappend nets $net
}
close $names
# One box a net, around its terminals and 2 um wider: the checker's memory grows with the box (a box of
# 200 x 110 um over the DFI band passed 24 GB)
if { [$block getGCellGrid] eq "NULL" } {
  utl::error FLW 964 "held check: the database has no gcell grid"
}
set margin [expr { 2 * $dbu }]
set die [$block getDieArea]
set markers 0
set reports {}
set index 0
foreach net $nets {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  set area [list [expr { max([$die xMin], int($x0) - $margin) }] [expr { max([$die yMin], int($y0) - $margin) }] \
    [expr { min([$die xMax], int($x1) + $margin) }] [expr { min([$die yMax], int($y1) + $margin) }]]
  incr index
  set file $::env(DGB_HELD_CHECK).$index
  file delete $file
  drt::check_drc -box $area -output_file $file -marker_name held$index
  set count [[$block findMarkerCategory held$index] getMarkerCount]
  incr markers $count
  lappend reports $file
  utl::info FLW 963 [format "held check: %s, box %.3f %.3f %.3f %.3f um, %d markers" [$net getName] \
    {*}[lmap value $area { expr { $value / double($dbu) } }] $count]
}
set all [open $::env(DGB_HELD_CHECK) w]
foreach file $reports {
  if { [file exists $file] } {
    set part [open $file]
    puts -nonewline $all [read $part]
    close $part
  }
}
close $all

# Markers that involve a routed net, and the other nets that they name. Markers on other nets alone are
# the full route's and are left to sign-off.
set routed [dict create]
foreach net $nets {
  dict set routed [$net getName] 1
}
set found [dict create]
set counted 0
if { [file exists $::env(DGB_HELD_CHECK)] } {
  set report [open $::env(DGB_HELD_CHECK)]
  foreach line [split [read $report] "\n"] {
    if { ![string match "*srcs:*" $line] } {
      continue
    }
    set names [lmap {match name} [regexp -all -inline {net:(\S+)} $line] { set name }]
    set ours 0
    foreach name $names {
      if { [dict exists $routed $name] } {
        set ours 1
      }
    }
    if { !$ours } {
      continue
    }
    incr counted
    foreach name $names {
      set net [$block findNet $name]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set found [$net getName] 1
      }
    }
  }
  close $report
} elseif { $markers } {
  utl::error FLW 966 "held check: $markers markers but no report"
}
set out [open $::env(DGB_HELD_MARKER_NETS) w]
foreach name [lsort [dict keys $found]] {
  puts $out $name
}
close $out
utl::info FLW 965 "held check: $markers markers in the box, $counted on routed nets, naming [dict size $found] signal nets"
puts "HELD_CHECK $counted"
