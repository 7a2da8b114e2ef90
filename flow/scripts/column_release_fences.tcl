# The fences hold the staging cells only through global placement. Legalising keeps cells out of
# a fence that they are not members of, so buffers that repair and the clock tree add in a strip
# would else be pushed to the south band, 400 um from their loads.

set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
puts "column_release_fences: [llength [$block getRegions]] regions left"
