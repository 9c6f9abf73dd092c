# Size targets of one level's database (DGB_TARGETS_DB): cell count, threshold voltage shares and the
# utilization of the rows that the level's own cells may use. Fails when SLVT exceeds 28% of the cells.
# DGB_TARGETS_CASE names a script sourced after the database is read, to see the check fail.

read_db $::env(DGB_TARGETS_DB)
if {[info exists ::env(DGB_TARGETS_CASE)]} {
  source $::env(DGB_TARGETS_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slvt_limit 28.0

# Standard cells by threshold voltage; taps, fill and decap are not counted
set counts [dict create SL 0 L 0 R 0]
set cells 0
set cell_area 0.0
set blocked_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    # A hardened partition or macro with its halo takes its rows away
    set box [$inst getBBox]
    set halo [expr {2.0 * $dbu}]
    set blocked_area [expr {$blocked_area + ([$box getDX] + 2 * $halo) * double([$box getDY] + 2 * $halo) / ($dbu * $dbu)}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
}
set core [$block getCoreArea]
set free_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu) - $blocked_area}]
set slvt_pct [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]

puts [format "TARGETS %s: %d cells, %.1f um2 of cells on %.1f um2 of free rows, utilization %.1f%%" \
  [$block getName] $cells $cell_area $free_area [expr {100.0 * $cell_area / $free_area}]]
puts [format "TARGETS %s: SLVT %d (%.1f%%), LVT %d, RVT %d" [$block getName] [dict get $counts SL] $slvt_pct \
  [dict get $counts L] [dict get $counts R]]
if {$slvt_pct > $slvt_limit} {
  puts [format "TARGETS %s: FAIL, SLVT %.1f%% of cells exceeds %.1f%%" [$block getName] $slvt_pct $slvt_limit]
  exit 1
}
puts [format "TARGETS %s: PASS, SLVT within %.1f%%" [$block getName] $slvt_limit]
