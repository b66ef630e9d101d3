source $::env(COMMON_FLOW_DIR)/util.tcl
source $::env(COMMON_FLOW_DIR)/scan.tcl
source $::env(COMMON_FLOW_DIR)/checks.tcl

check_supplies
save_stage 2_floorplan

scan_swap test_scan_en
global_connect
check_supplies
save_stage 2_scan_swap

# spare groups, fixed before placement
source $::env(COMMON_FLOW_DIR)/spares.tcl
check_supplies
save_stage 2_spares
