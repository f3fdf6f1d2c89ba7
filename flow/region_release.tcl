# the tracker's region has guided global placement and is released before legalization
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr released
}
utl::info FLW 916 "placement: $released region released before legalization"
