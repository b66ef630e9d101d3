source $::env(COMMON_FLOW_DIR)/util.tcl

save_stage 5_2_detail_route

# the router leaves its remaining violations in its report
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
    flow_fail "the router wrote no violation report"
}
set handle [open $report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "detailed route: $violations violations left"
if {$violations > 0} {
    flow_fail "$violations routing violations, listed in $report"
}
