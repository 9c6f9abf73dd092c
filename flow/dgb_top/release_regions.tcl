# The station and router regions guide global placement only. Legalization treats every region as a
# fence, and the DFI band is tiled by station 0 regions, so port and repair buffers could not be
# legalized there. The regions are dissolved once global placement has put their registers in place.

set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
  incr released
}
utl::info FLW 921 "$released placement regions released after global placement"
