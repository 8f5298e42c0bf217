# The bands and bank fences have done their work once the cells are placed. They are dropped before the tree, so
# that clock and repair buffers may be legalized where they stand.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 961 "placement fences dropped before the clock tree"
