source $::env(COMMON_FLOW_DIR)/util.tcl
source $::env(COMMON_FLOW_DIR)/checks.tcl

global_connect
check_supplies
save_stage 5_3_fill
