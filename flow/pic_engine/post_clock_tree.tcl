source $::env(COMMON_FLOW_DIR)/util.tcl

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set_dont_use $::env(DONT_USE_CELLS)
# hold is repaired once, on the global routes, where the branches have been
# evened out again on the wires that they take
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 4_clock_tree
