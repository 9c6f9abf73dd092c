# Timing view of the routed partition at one corner, and at the slow corner its abstract and insertion delay.
# Each corner runs in a session of its own: with both loaded, the fast view took the slow clock-to-output.

set corner $::env(CHANNEL_VIEW_CORNER)
set process [dict get {slow SS typ TT fast FF} $corner]
set views $::env(CHANNEL_VIEWS)

# Libraries of this corner only
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach threshold {LVT RVT SLVT} {
  foreach lib [list AO_${threshold}_${process}_nldm_211120.lib.gz INVBUF_${threshold}_${process}_nldm_220122.lib.gz \
      OA_${threshold}_${process}_nldm_211120.lib.gz SEQ_${threshold}_${process}_nldm_220123.lib \
      SIMPLE_${threshold}_${process}_nldm_211120.lib.gz] {
    read_liberty $kit_libs/asap7sc7p5t_$lib
  }
}
read_liberty $kit_libs/fakeregfile_64x64.lib

read_db $::env(CHANNEL_VIEW_DB)
read_sdc $::env(CHANNEL_VIEW_SDC)
read_spef $::env(CHANNEL_VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name dgb_channel_$corner $views/dgb_channel_$corner.lib

# Insertion delay: clock arrival at every register and RAM clock pin
set arrivals {}
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin is_register_clock] } {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
set sum 0.0
foreach arrival $arrivals {
  set sum [expr { $sum + $arrival }]
}
set report [open $views/insertion_$corner.txt w]
puts $report [format "corner %s clock pins %d insertion min %.1f mean %.1f max %.1f ps" $corner $count \
  [lindex $arrivals 0] [expr { $sum / $count }] [lindex $arrivals end]]
close $report

# Layers below M6 closed to the top
# Each shape below M6 written as an obstruction of its own left gaps that the top's router used to jog
# through the partition on M3 to M5, and seven of those jogs ended in shorts (runs/top_route_06.rst). One
# obstruction a layer now covers the partition, but for 1 um strips along the pin edges, where the shapes
# stay as drawn so that the pins keep their access.
proc cover_lower_layers { path } {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set inner_lx 1.0
  set inner_ux [expr { $width - 1.0 }]
  set closed {M1 M2 M3 M4 M5 V1 V2 V3 V4 V5}

  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set output {}
  set in_obstructions 0
  set layer ""
  set dropped 0
  foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    if { [lindex $words 0] eq "OBS" } {
      set in_obstructions 1
    } elseif { $in_obstructions && [lindex $words 0] eq "END" } {
      set in_obstructions 0
    } elseif { $in_obstructions && [lindex $words 0] eq "LAYER" } {
      set layer [lindex $words 1]
      lappend output $line
      if { $layer in $closed } {
        lappend output [format "     RECT  %.3f 0 %.3f %.3f ;" $inner_lx $inner_ux $height]
      }
      continue
    } elseif { $in_obstructions && [lindex $words 0] eq "RECT" && $layer in $closed } {
      lassign [lrange $words 1 4] x1 y1 x2 y2
      if { $x1 >= $inner_lx && $x2 <= $inner_ux } {
        incr dropped
        continue
      }
    }
    lappend output $line
  }
  set file [open $path w]
  puts -nonewline $file [join $output "\n"]
  close $file
  utl::info FLW 960 "$dropped obstructions below M6 replaced by one cover a layer"
}

# The abstract keeps each shape as an obstruction, so the top can route the reserved M6 bands. The
# bands themselves are routing obstructions for the partition's router only, and are left out.
if { $corner eq "slow" } {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if { [[[$obstruction getBBox] getTechLayer] getName] eq "M6" } {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $views/dgb_channel.lef
  cover_lower_layers $views/dgb_channel.lef
}
