source $::env(COMMON_FLOW_DIR)/util.tcl

save_stage 3_resized

# setup only, since hold is repaired with the clock tree's latencies. This
# stage of the flow does not set the cells to keep out, so they are set here
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
save_stage 3_setup_repair
