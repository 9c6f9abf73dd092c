# Power grid of dgb_top: rails and M5/M6 straps where the top has cells, M7 straps down from M8 onto
# the spine straps and the partition's M6 supply pins, and M8/M9 straps over the whole die under the bumps.

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The core grid's M6 straps stay in the spine and the band: M6 obstructions over the partitions cut
# them there during grid generation, and post_pdn.tcl removes the obstructions again, so that the
# partitions' free M6 bands are left to the top's buses. Each obstruction runs on to the die edge
# beside the partition's PHY edge, where the sideband ports on M6 would otherwise trim the straps into
# stubs too short for the grid (PDN-0179).
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set die_width [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set west [expr { [$box xMin] + [$box xMax] < $die_width }]
    set left [expr { $west ? 0 : [$box xMin] }]
    set right [expr { $west ? [$box xMax] : $die_width }]
    odb::dbObstruction_create $block $m6 $left [$box yMin] $right [$box yMax]
  }
}

# Core grid
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The PHY edge strips get a wide M5 pair each beside the regular one. Their rails are fed from M6 only
# between the partitions, up to 80 um away, and with the regular pair alone the port buffers there saw
# 4.61% of drop on VDD (runs/top_route_09.rst). The pair's offset and pitch put one in each strip.
add_pdn_stripe -grid top -layer M5 -width 0.696 -spacing 0.168 -pitch 305.49 -offset 1.068 -number_of_straps 2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps stand every 16 um, about 7% of the M7 tracks that the top's buses use over the partitions.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.456 -pitch 16.0 -offset 3.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 arrays at the default pitch stand 34 nm apart against the deck's 45 nm, and stacked V8 arrays break
# the GDS wires rule: both connections get a cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions, fed on their M6 supply pins from the M7 straps
define_pdn_grid -macro -name partitions -cells dgb_channel -voltage_domains CORE -grid_over_boundary \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
