# Before legalization: the element guides are dropped

# The guides have put every element in its cell of the grid. The detailed
# placer's improvement passes ignore region bounds (DPL-0008 afterwards), and
# the tree and repair buffers of later steps belong to no guide, so the cells
# are legalized without them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
