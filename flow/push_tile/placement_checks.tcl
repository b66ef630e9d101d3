source $::env(COMMON_FLOW_DIR)/util.tcl
source $::env(COMMON_FLOW_DIR)/checks.tcl

global_connect
check_supplies
check_macros
check_placement -verbose
check_constrained
check_spare_reach
save_stage 3_detail_place
