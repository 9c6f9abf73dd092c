# Bad input for scripts/check_floorplan.tcl: a copy of a placed partition with retry RAM 1 mirrored, its pins
# facing east, and one M6 band of the reservation removed. The check must fail on both.
# CHANNEL_DB=placed.odb CHANNEL_BAD_DB=copy.odb openroad -exit tests/cases/floorplan_flipped_ram.tcl

read_db $::env(CHANNEL_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {\[1\\?\][^\[]*$} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}

foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
    break
  }
}

write_db $::env(CHANNEL_BAD_DB)
