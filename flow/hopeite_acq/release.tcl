# The strip region only steers global placement. Buffers that the
# resizer and the clock tree add later join no group, and the legalizer
# keeps every non-member out of the region, so the region goes now; the
# cells stay where global placement put them.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if { [$region getName] ne "strip" } {
    continue
  }
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  utl::info FLW 923 "Strip region released after global placement"
}
