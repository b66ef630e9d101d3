proc fail {message} {
    puts "read_back: $message"
    exit 1
}

foreach name {LEVEL MODE CORNER LIBERTY_FILES NETLIST SPEF_FILE SDC_FILE REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set level $::env(LEVEL)
set missing {}
foreach path [concat $::env(LIBERTY_FILES) $::env(NETLIST) $::env(SPEF_FILE) $::env(SDC_FILE)] {
    if {![file exists $path]} {
        lappend missing $path
    }
}
if {[llength $missing] > 0} {
    fail "no file [join $missing {, no file }]"
}

# the hand-off folder and the kit's Liberty, nothing else
foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
if {![link_design $level]} {
    fail "$level does not link"
}
read_spef $::env(SPEF_FILE)

# for comparison the project's own mode constraints can be read in place of
# the written ones, with the sign-off's helpers and their port references
set project [expr {[info exists ::env(PROJECT_CONSTRAINTS)] && $::env(PROJECT_CONSTRAINTS) == 1}]
if {$project} {
    set ::clock_tree_built 1
}
if {[catch {tee -quiet -variable sdc_output [list read_sdc $::env(SDC_FILE)]} message]} {
    fail "[file tail $::env(SDC_FILE)] does not read: $message"
}
# a tile's timing view cannot show what its tied test pins switch inside it,
# which the flat run covers, so that note is no complaint about the constraints
set complaints {}
foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $sdc_output] {
    if {![regexp {WARNING STA-3793\M} $line]} {
        lappend complaints $line
    }
}
foreach line $complaints {
    puts $line
}
if {[llength $complaints] > 0} {
    fail "[file tail $::env(SDC_FILE)] printed [llength $complaints] warnings or errors"
}

# every register that a port budget counts from must be one pin of the netlist
set names {}
if {$project} {
    set_propagated_clock [all_clocks]
    set names project
} else {
    set file [open $::env(SDC_FILE)]
    set text [read $file]
    close $file
    set references [lsort -unique [concat \
        [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text] \
        [regexp -all -inline {\-reference_pin \[get_pins [^\{\s\]]+\]} $text]]]
    if {[llength $references] == 0} {
        fail "[file tail $::env(SDC_FILE)] names no reference register"
    }
    foreach reference $references {
        if {![regexp {\[get_pins \{([^\}]+)\}\]} $reference -> name]} {
            regexp {\[get_pins ([^\]]+)\]} $reference -> name
        }
        set pins [get_pins -quiet $name]
        if {[llength $pins] != 1} {
            fail "reference $name matches [llength $pins] pins"
        }
        lappend names $name
    }
}

# every endpoint constrained and every port with its budget; a line of the
# check that is not understood fails the run
with_output_to_variable setup_check {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay}
set unconstrained 0
set missing_delays 0
set listed {}
foreach line [split $setup_check "\n"] {
    if {[string trim $line] eq "" || [regexp {WARNING STA-3793\M} $line]} {
        continue
    }
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
        incr unconstrained $count
    } elseif {[regexp {^Warning: There (?:is|are) (\d+) (?:input|output) ports? missing set_(?:input|output)_delay\.$} \
                  $line -> count]} {
        incr missing_delays $count
    } elseif {[regexp {^\s+\S+$} $line]} {
        lappend listed [string trim $line]
    } else {
        fail "check_setup printed a line not understood: $line"
    }
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set report [open $::env(REPORT) w]
puts $report "level $level"
puts $report "mode $::env(MODE)"
puts $report "corner $::env(CORNER)"
puts $report "references [join $names { }]"
puts $report [format "setup %.2f" $setup]
puts $report [format "hold %.2f" $hold]
puts $report "unconstrained $unconstrained"
puts $report "missing_delays $missing_delays"
close $report

set stem [regsub {\.txt(\.tmp)?$} $::env(REPORT) ""]
report_checks -path_delay max -group_path_count 5 -digits 1 > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${stem}_hold.rpt
foreach name [lrange $listed 0 19] {
    puts "  $name"
}
set verdict PASS
if {$setup < 0 || $hold < 0 || $unconstrained > 0 || $missing_delays > 0} {
    set verdict FAIL
}
puts [format "%s read_back %s %s %s: setup %.1f ps, hold %.1f ps, %d unconstrained, %d missing delays" \
    $verdict $level $::env(MODE) $::env(CORNER) $setup $hold $unconstrained $missing_delays]
if {$verdict eq "FAIL"} {
    exit 1
}
