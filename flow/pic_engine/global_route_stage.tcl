source $::env(COMMON_FLOW_DIR)/util.tcl
source $::env(ENGINE_FLOW_DIR)/clock_balance.tcl
source $::env(ENGINE_ESTIMATES_TCL)

# the branches are evened out again on the global routes, because the
# estimate at placement prices the trunk on lower layers than it takes
global_route -start_incremental
set_propagated_clock [all_clocks]
balance_branches global_routing $::env(REPORTS_DIR)/clock_branches_routed.txt

# the chains again, leaf by leaf along the built tree
source $::env(ENGINE_FLOW_DIR)/scan_stitch.tcl

# scan inputs whose shift path starts on the same leaf net
proc leaf_shift_inputs {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set input [$inst findITerm SI]
        if {$input eq "NULL"} {
            continue
        }
        set net [$input getNet]
        set source ""
        for {set depth 0} {$depth < 16} {incr depth} {
            set driver [driver_iterm $net]
            if {$driver eq ""} {
                break
            }
            set cell [$driver getInst]
            if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
                set source $cell
                break
            }
            set net [[input_iterm $cell] getNet]
        }
        if {$source ne "" && [$source findITerm CLK] ne "NULL" \
            && [[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
            lappend names [$inst getName]/SI
        }
    }
    return [get_pins $names]
}

set_dont_use $::env(DONT_USE_CELLS)
repair_design

# shift paths within one leaf share their clock path down to the leaf net,
# so the gap between the global-route estimate and extraction that sets the
# hold margin (up to 14 ps between columns) stays within about 5 ps there.
# A hold exception keeps them out of the first repair and is taken off
# again, and they are repaired to 12 ps alone. The full margin would pad a
# minimum-size flip-flop shifting into its neighbour, which holds about
# 19 ps without a cell
set leaf_shift [leaf_shift_inputs]
set_false_path -hold -to $leaf_shift
repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 30 \
    {*}$::env(ENGINE_HOLD_OPTIONS)
unset_path_exceptions -hold -to $leaf_shift
repair_timing -hold -hold_margin 12 -max_buffer_percent 30 {*}$::env(ENGINE_HOLD_OPTIONS)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 5_global_route
