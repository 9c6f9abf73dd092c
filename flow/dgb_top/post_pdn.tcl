# Obstructions that kept the core grid's M6 straps off the partitions are removed once the grid is built

set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] eq "M6" } {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
utl::info FLW 923 "$removed M6 obstructions over the partitions removed after the power grid"
