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

# endpoints that miss setup
set summary [open $reports/place_summary.txt w]
set misses [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
puts $summary [format "setup wns %.1f ps" [worst_slack -max]]
puts $summary [format "setup tns %.1f ps" [total_negative_slack -max]]
puts $summary [format "hold wns %.1f ps (before the clock tree)" [worst_slack -min]]
puts $summary "endpoints missing setup: [llength $misses]"
foreach path $misses {
    puts $summary [format "%8.1f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# placed cells by kind and flavour
set counts [dict create]
set flavours [dict create L 0 R 0 SL 0]
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name]} {
        continue
    }
    regexp {^([A-Z]+)} $name -> kind
    if {[$master isSequential]} {
        set kind sequential
    }
    dict incr counts $kind
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        dict incr flavours $flavour
    }
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts $summary [format "cells %d, area %.1f um2: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells $area \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
    [expr {100.0 * [dict get $flavours SL] / $cells}]]
foreach kind [lsort [dict keys $counts]] {
    puts $summary [format "  %-12s %6d" $kind [dict get $counts $kind]]
}
close $summary
