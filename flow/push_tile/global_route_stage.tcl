source $::env(COMMON_FLOW_DIR)/util.tcl

save_stage 5_1_global_route
