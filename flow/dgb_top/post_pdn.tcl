# Obstructions that kept the core grid's M6 straps off the partitions are removed once the grid is built

set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] eq "M6" } {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
utl::info FLW 923 "$removed M6 obstructions over the partitions removed after the power grid"

# M6 over the partitions outside their reserved bands
# The partition's abstract obstructs each of its own M6 shapes one by one, so the router also took the free
# M6 tracks between them: 979 of the top's 1,691 M6 segments over the partitions stood outside the bands, and
# four of them shorted to new M6 wires of the ECO'd partition (runs/top_late_eco_01.rst). The bands follow
# flow/dgb_channel/floorplan.tcl, on the partition's M6 tracks (pitch 64, offset 16 database units).
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set track_pitch 64
set track_offset 16
set obstructed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set height [$master getHeight]
  set period [expr { $height / 6.0 }]
  set box [$inst getBBox]
  set flipped [expr { [$inst getOrient] in {MX R180} }]
  set free_bottom 0
  for {set band 0} {$band <= 6} {incr band} {
    if { $band < 6 } {
      set first [expr { int(floor(($band * $period + $period / 3.0 - $track_offset) / $track_pitch)) }]
      set last [expr { int(ceil(($band * $period + 2.0 * $period / 3.0 - $track_offset) / $track_pitch)) }]
      set band_bottom [expr { $track_offset + $first * $track_pitch - $track_pitch / 2 }]
      set band_top [expr { $track_offset + $last * $track_pitch + $track_pitch / 2 }]
    } else {
      set band_bottom $height
      set band_top $height
    }
    if { $flipped } {
      set low [expr { [$box yMax] - $band_bottom }]
      set high [expr { [$box yMax] - $free_bottom }]
    } else {
      set low [expr { [$box yMin] + $free_bottom }]
      set high [expr { [$box yMin] + $band_bottom }]
    }
    if { $high > $low } {
      odb::dbObstruction_create $block $m6 [$box xMin] $low [$box xMax] $high
      incr obstructed
    }
    set free_bottom $band_top
  }
}
utl::info FLW 981 "$obstructed M6 obstructions over the partitions outside their reserved bands"
