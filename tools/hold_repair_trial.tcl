# hold repair tried again on the engine's global-route database: its hold
# cells are taken out and the repair is run with the margin and options
# given, at both corners, reporting the cells that it adds and the worst slack
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(DATABASE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ESTIMATES_TCL)
estimate_parasitics -global_routing
set_propagated_clock [all_clocks]

set names {}
foreach inst [get_cells hold*] {
    set name [get_full_name $inst]
    if {[regexp {^hold[0-9]+$} $name]} {
        lappend names $name
    }
}
if {[llength $names] == 0} {
    error "hold_repair_trial: the database holds no hold cell"
}
remove_buffers {*}$names
estimate_parasitics -global_routing
puts [format "trial: %d hold cells taken out, worst hold %.1f ps, hold tns %.1f ps" \
    [llength $names] [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30 {*}$::env(HOLD_OPTIONS)
set added 0
foreach inst [get_cells hold*] {
    if {[regexp {^hold[0-9]+$} [get_full_name $inst]]} {
        incr added
    }
}
puts [format "trial: margin %s ps, options {%s}: %d hold cells, worst hold %.1f ps" \
    $::env(HOLD_MARGIN) $::env(HOLD_OPTIONS) $added [expr {[sta::worst_slack_cmd min] * 1e12}]]
