source $::env(COMMON_FLOW_DIR)/util.tcl

foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
    > $reports/place_timing.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt

# endpoints that miss setup, with their start points, for the RTL owners
set summary [open $reports/place_summary.txt w]
set misses [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
puts $summary [format "setup wns %.1f ps" [worst_slack -max]]
puts $summary [format "tns %.1f ps" [total_negative_slack -max]]
puts $summary "endpoints missing setup: [llength $misses]"
foreach path $misses {
    puts $summary [format "%8.1f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# threshold flavours of the placed logic cells, taps left out
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match TAPCELL* $name] && [regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        dict incr counts $flavour
        incr total
    }
}
puts $summary [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $total [dict get $counts L] \
    [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
close $summary
