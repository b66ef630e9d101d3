source $::env(ENGINE_FLOW_DIR)/geometry.tcl
source $::env(COMMON_FLOW_DIR)/scan.tcl
source $::env(COMMON_FLOW_DIR)/checks.tcl

check_supplies
save_stage 2_floorplan

scan_swap test_scan_en
global_connect
check_supplies
save_stage 2_scan_swap

# spare groups, fixed before placement. The corridor clock branches stand
# straight below and above the tap windows, and their trees crowd the
# corridors there, so groups keep ENGINE_SPARE_CLEARANCE clear of the
# windows' columns
set geometry [engine_geometry]
set clearance [dbu $::env(ENGINE_SPARE_CLEARANCE)]
set spare_keepouts [lmap window [dict get $geometry tap_windows] {
    list [expr {[lindex $window 0] - $clearance}] 0 [expr {[lindex $window 2] + $clearance}] [dict get $geometry die_height]
}]
source $::env(COMMON_FLOW_DIR)/spares.tcl
check_supplies
save_stage 2_spares
