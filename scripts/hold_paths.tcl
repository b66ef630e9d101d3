foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# worst hold path into each endpoint, with both clock paths in full
close [open $::env(REPORT) w]
set endpoints [open $::env(ENDPOINTS)]
foreach line [split [read $endpoints] \n] {
    if {$line eq ""} {
        continue
    }
    lassign [split $line \t] class pin
    set report [open $::env(REPORT) a]
    puts $report "CLASS $class"
    close $report
    report_checks -path_delay min -to [get_pins $pin] -format full_clock_expanded -digits 4 >> $::env(REPORT)
}
close $endpoints
