# Cells that placement or repair left over a partition move to the partition's spine-side edge at the same
# height. The partition has no rows, and legalization would otherwise search up to 80 um for each of them.
# The strip between the partition and the die edge has rows of its own for the PHY lane port buffers.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_centre [expr { ([$die xMin] + [$die xMax]) / 2 }]
set moved 0
foreach partition [$block getInsts] {
  if { ![[$partition getMaster] isBlock] } {
    continue
  }
  set box [$partition getBBox]
  set west [expr { [$box xMax] <= $die_centre }]
  set lx [$box xMin]
  set ux [$box xMax]

  # First legal site beside the partition, from the rows that the halo left
  set edge [expr { $west ? [$die xMax] : [$die xMin] }]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax] } {
      continue
    }
    if { $west && [$row_box xMin] >= [$box xMax] } {
      set edge [expr { min($edge, [$row_box xMin]) }]
    } elseif { !$west && [$row_box xMax] <= [$box xMin] } {
      set edge [expr { max($edge, [$row_box xMax]) }]
    }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM LOCKED} } {
      continue
    }
    lassign [$inst getLocation] x y
    if { $x < $lx || $x >= $ux || $y < [$box yMin] || $y >= [$box yMax] } {
      continue
    }
    if { $west } {
      $inst setLocation $edge $y
    } else {
      $inst setLocation [expr { $edge - [[$inst getMaster] getWidth] }] $y
    }
    incr moved
  }
}
utl::info FLW 920 "$moved cells moved off the partitions"
