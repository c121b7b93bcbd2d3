# Placement regions released

# The regions only guide global placement. Later repair and tree buffers join no group,
# so the regions are removed before legalization.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "regions: released"
