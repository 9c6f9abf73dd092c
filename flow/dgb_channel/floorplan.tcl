# Retry RAM column, M6 reservation and scan flops, after the outline and pins

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set site_width 0.054

# Retry RAMs
# One column 20 um from the west edge, pins facing west toward the DFI registers. RAM m holds DQ lanes 4m to 4m+3
# and stands centred on their pins, which pins.tcl has placed.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend rams $inst
  }
}
if {[llength $rams] != 4} {
  error "expected four retry RAMs, found [llength $rams]"
}
set placed_rams {}
foreach inst $rams {
  if {![regexp {\[([0-3])\\?\][^\[]*$} [$inst getName] -> ram]} {
    error "no RAM index in [$inst getName]"
  }
  if {$ram in $placed_rams} {
    error "two retry RAMs with index $ram"
  }
  lappend placed_rams $ram
  set heights {}
  for {set bit [expr {64 * $ram}]} {$bit < 64 * ($ram + 1)} {incr bit} {
    set box [[lindex [[$block findBTerm "phy_wrdata\[$bit\]"] getBPins] 0] getBBox]
    lappend heights [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set centre [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2.0}]
  set master [$inst getMaster]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {$core_left + round((20.0 - $core_left) / $site_width) * $site_width}]
  # The RAM's pins lie 0.108 um above its origin and 0.096 um apart, and the M4 tracks 0.012 um above
  # each multiple of 0.048 um. On a multiple of 2.16 um the origin is on both that grid and the rows, so every
  # pin is on a track. Off the track grid, the router left some 1,500 end-of-line faults at each RAM's pins.
  set ram_grid 2.16
  set y [expr {round(($centre - $height / 2.0) / $ram_grid) * $ram_grid}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "retry RAM %d: %s at (%.3f, %.3f) R0" $ram [$inst getName] $x $y]
}

# Keep-outs around the RAMs, the same as the rows cut for taps, so that global placement leaves them free too:
# 3 um east and west for the pins on the west edge, 2 um north and south
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst $rams {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}

# M6 reservation
# A third of the M6 tracks stays free for the top's buses that cross the partition east to west:
# six evenly spaced bands, each the middle third of one sixth of the height, edges between tracks.
set m6 [$tech findLayer M6]
set die_width [$die xMax]
set die_height [$die yMax]
set period [expr {$die_height / 6.0}]
set track_pitch 64
set track_offset 16
for {set band 0} {$band < 6} {incr band} {
  set low [expr {$band * $period + $period / 3.0}]
  set high [expr {$band * $period + 2.0 * $period / 3.0}]
  set first [expr {int(floor(($low - $track_offset) / $track_pitch))}]
  set last [expr {int(ceil(($high - $track_offset) / $track_pitch))}]
  set bottom [expr {$track_offset + $first * $track_pitch - $track_pitch / 2}]
  set top [expr {$track_offset + $last * $track_pitch + $track_pitch / 2}]
  odb::dbObstruction_create $block $m6 0 $bottom $die_width $top
}

source $::env(CHANNEL_FLOW_DIR)/scan_insert.tcl
