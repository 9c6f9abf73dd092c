# Power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6, retry RAMs joined from M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 straps only where the reservation leaves the layer free: three pairs in each gap between bands,
# one pair in the half gaps at the bottom and top edges. With two pairs the drop reached 1.22% at a RAM.
set core [$block getCoreArea]
set core_bottom [$core yMin]
set core_top [$core yMax]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
set free_bottom $core_bottom
set gaps {}
foreach band $bands {
  lappend gaps [list $free_bottom [lindex $band 0]]
  set free_bottom [lindex $band 1]
}
lappend gaps [list $free_bottom $core_top]
foreach gap $gaps {
  lassign $gap low high
  set height [expr {($high - $low) / double($dbu)}]
  set pairs [expr {$height > 12.0 ? 3 : 1}]
  set pitch [expr {$height / $pairs}]
  set offset [expr {($low - $core_bottom) / double($dbu) + $pitch / 2.0 - 0.336}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $offset -number_of_straps $pairs
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Retry RAMs: their supply bars run on M4 across the whole macro, so M5 straps over it pick them up.
# Each RAM draws 1.5 mW in one spot; at a 2.16 um pitch the drop over it was 1.22% against 1%.
define_pdn_grid -name ram -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}
