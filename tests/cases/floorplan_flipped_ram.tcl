# Bad input for scripts/check_floorplan.tcl: a copy of a placed partition with retry RAM 1 mirrored, its pins
# facing east, and one M6 band of the reservation removed, and a copy of the flow settings that routes up to M7.
# The check must fail on all three.
# CHANNEL_DB=placed.odb CHANNEL_BAD_DB=copy.odb CHANNEL_CONFIG=flow/dgb_channel/config.mk CHANNEL_BAD_CONFIG=copy.mk \
#   openroad -exit tests/cases/floorplan_flipped_ram.tcl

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

set source [open $::env(CHANNEL_CONFIG)]
set settings [read $source]
close $source
set copy [open $::env(CHANNEL_BAD_CONFIG) w]
puts -nonewline $copy [regsub -line {^export MAX_ROUTING_LAYER = .*$} $settings {export MAX_ROUTING_LAYER = M7}]
close $copy
