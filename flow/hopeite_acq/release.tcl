# The regions only steer global placement. Buffers that the
# resizer and the clock tree add later join no group, and the legalizer
# keeps every non-member out of a region, so the regions go now; the
# cells stay where global placement put them.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set name [$region getName]
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  utl::info FLW 923 "Region $name released after global placement"
}
