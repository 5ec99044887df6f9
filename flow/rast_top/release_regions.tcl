# ==========================================================================
# release_regions.tcl : drop the placement regions before resizing
# ==========================================================================
# The resizer's buffers join no region, and both placers keep a cell that
# is not a member out of every region. With the regions kept, timing-driven
# placement pushed 10,000 buffers out of the strips and did not converge, so
# they are removed once global placement has put each unit in its strip.

set block [ord::get_db_block]
set regions [llength [$block getRegions]]

foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

utl::info FLW 953 "regions: $regions regions released after global placement"

source $::env(TOP_FLOW_DIR)/gather_cells.tcl
source $::env(TOP_FLOW_DIR)/scan_trunk.tcl
