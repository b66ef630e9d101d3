foreach name {DATABASE SDC_FILE LIBERTY_FILES PLATFORM_DIR REPORT CORNER MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_report: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(DATABASE) $::env(SDC_FILE) $::env(LIBERTY_FILES)] {
    if {![file exists $path]} {
        puts "clock_report: no file $path"
        exit 1
    }
}

foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
read_db $::env(DATABASE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# parasitics of the routed layout where they exist, else estimated from placement
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_FILE)] && [file exists $::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics estimated
}

# clock arrivals at register and macro clock pins
set report [open $::env(REPORT) w]
puts $report "corner $::env(CORNER) mode $::env(MODE) parasitics $parasitics"
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set sinks [get_pins -hierarchical * -filter "is_register_clock==1"]
    set arrivals {}
    foreach pin $sinks {
        set clocks [get_property $pin clocks]
        if {[lsearch -exact [lmap item $clocks {get_name $item}] $clock_name] < 0} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        puts $report "clock $clock_name sinks 0"
        continue
    }
    set arrivals [lsort -real $arrivals]
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
    }
    puts $report [format "clock %s sinks %d insertion_min %.1f insertion_mean %.1f insertion_max %.1f skew %.1f" \
        $clock_name [llength $arrivals] [lindex $arrivals 0] [expr {$total / [llength $arrivals]}] \
        [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# slew at every pin of the clock network, clock pins of the sinks included
set worst 0.0
set worst_pin ""
set count 0
foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        continue
    }
    incr count
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts $report [format "clock_slew pins %d worst %.1f at %s" $count $worst $worst_pin]
close $report
