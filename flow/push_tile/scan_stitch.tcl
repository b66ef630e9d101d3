source $::env(COMMON_FLOW_DIR)/util.tcl
source $::env(COMMON_FLOW_DIR)/scan.tcl

save_stage 3_global_place

set lengths [scan_stitch {test_scan_in[%d]} {test_scan_out[%d]} 4]
set total 0
foreach length $lengths {
    incr total $length
}
set mean [expr {double($total) / [llength $lengths]}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach length $lengths {
    set deviation [expr {100.0 * ($length - $mean) / $mean}]
    puts $report [format "chain %d: %d cells (%+.2f%% of the mean)" $chain $length $deviation]
    if {abs($deviation) > 5.0} {
        close $report
        flow_fail "scan chain $chain is [format %.1f $deviation]% off the mean"
    }
    incr chain
}
close $report
puts "scan stitch: chains of $lengths cells"
save_stage 3_scan_stitch
