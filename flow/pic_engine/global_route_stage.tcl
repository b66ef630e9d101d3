source $::env(COMMON_FLOW_DIR)/util.tcl
source $::env(ENGINE_FLOW_DIR)/clock_balance.tcl

# the branches are evened out again on the global routes, because the
# estimate at placement prices the trunk on lower layers than it takes
global_route -start_incremental
set_propagated_clock [all_clocks]
balance_branches global_routing $::env(REPORTS_DIR)/clock_branches_routed.txt

# the chains again, leaf by leaf along the built tree
source $::env(ENGINE_FLOW_DIR)/scan_stitch.tcl

set_dont_use $::env(DONT_USE_CELLS)
repair_design
repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 30 \
    {*}$::env(ENGINE_HOLD_OPTIONS)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 5_global_route
