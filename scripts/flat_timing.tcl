proc fail {message} {
    puts "flat_timing: $message"
    exit 1
}

foreach name {CORNER MODE LIBERTY_FILES TILE_NETLIST ENGINE_NETLIST SDC_FILE ENGINE_SPEF TILE_SPEF REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set missing {}
foreach path [concat $::env(LIBERTY_FILES) $::env(TILE_NETLIST) $::env(ENGINE_NETLIST) $::env(SDC_FILE) \
                  $::env(ENGINE_SPEF) $::env(TILE_SPEF)] {
    if {![file exists $path]} {
        lappend missing $path
    }
}
if {[llength $missing] > 0} {
    fail "no file [join $missing {, no file }]"
}

foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}

# the tile's netlist stands in for its timing view, so paths run through every copy
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
if {![link_design -hier pic_engine -no_black_boxes]} {
    fail "pic_engine does not link"
}
set tiles [get_cells -filter "ref_name == push_tile" *]
if {[llength $tiles] != 8} {
    fail "[llength $tiles] push_tile instances, not 8"
}

# the constraints pick their port reference from clock arrivals, so the
# wires are read first, and again after the constraints' loads
proc read_parasitics {tiles} {
    read_spef $::env(ENGINE_SPEF)
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    }
}
read_parasitics $tiles

# the port budgets count from the tree's mean arrival once a tree exists
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) == 1}]
tee -quiet -variable sdc_output [list read_sdc $::env(SDC_FILE)]
set sdc_warnings [regexp -all -inline -line {^.*WARNING.*$} $sdc_output]
foreach line $sdc_warnings {
    puts $line
}
if {[llength $sdc_warnings] > 0} {
    fail "[file tail $::env(SDC_FILE)] printed [llength $sdc_warnings] warnings"
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

read_parasitics $tiles

set report [open $::env(REPORT) w]
puts $report "flat timing, mode $::env(MODE), corner $::env(CORNER)"
puts $report "tiles [join [lmap tile $tiles {get_full_name $tile}] {, }]"
puts $report "clock tree [expr {$::clock_tree_built ? {propagated} : {ideal}}]"

# every driver with a load must carry parasitics from one of the files. Tie
# cells are left out because a constant has no timing
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] > 0} {
        if {[string match TIE* [get_property [get_cells -of_objects $pins] ref_name]]} {
            continue
        }
    } else {
        set pins [get_ports -quiet $name]
    }
    if {[llength $pins] == 0} {
        continue
    }
    set net [get_nets -quiet -of_objects $pins]
    if {[llength $net] == 0} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 0} {
        lappend unannotated $name
    }
}
puts $report "drivers without parasitics: [llength $unannotated]"
foreach name [lrange $unannotated 0 19] {
    puts $report "  $name"
}
set unannotated [llength $unannotated]

set setup [worst_slack -max]
set hold [worst_slack -min]
puts $report [format "setup wns %.1f ps tns %.1f ps" $setup [total_negative_slack -max]]
puts $report [format "hold wns %.1f ps tns %.1f ps" $hold [total_negative_slack -min]]

# worst paths across the tile boundary, into the tiles and out of them
foreach direction {input output} {
    set pins [get_pins -quiet -filter "direction == $direction" [lmap tile $tiles {format %s/* [get_full_name $tile]}]]
    set figures {}
    foreach kind {max min} {
        set path [find_timing_paths -through $pins -path_delay $kind -group_path_count 1]
        lappend figures [expr {[llength $path] > 0 ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
    }
    puts $report "tile $direction pins: setup [lindex $figures 0] ps, hold [lindex $figures 1] ps"
}
close $report

set stem [regsub {\.txt(\.tmp)?$} $::env(REPORT) ""]
report_checks -path_delay max -group_path_count 10 -digits 1 > ${stem}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > ${stem}_hold.txt
check_setup -verbose > ${stem}_check_setup.txt

set verdict PASS
if {$setup < 0 || $hold < 0 || $unannotated > 0} {
    set verdict FAIL
}
puts [format "%s flat %s %s: setup %.1f ps, hold %.1f ps, %d drivers without parasitics" \
    $verdict $::env(MODE) $::env(CORNER) $setup $hold $unannotated]
if {$verdict eq "FAIL"} {
    exit 1
}
