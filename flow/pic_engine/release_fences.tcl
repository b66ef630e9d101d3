source $::env(COMMON_FLOW_DIR)/util.tcl

# the fences are released once each column's units stand in its corridor,
# because cells that repair adds join no fence and would be pushed out
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
    if {[$region getRegionType] ne "INCLUSIVE"} {
        continue
    }
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr released
}
puts "fences: $released released after global placement, the tap windows kept"

source $::env(ENGINE_FLOW_DIR)/metal_revision.tcl
source $::env(ENGINE_FLOW_DIR)/reset_tree.tcl
save_stage 3_global_place
