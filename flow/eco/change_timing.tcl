proc fail {message} {
    puts "FLOW CHECK FAILED: change_timing: $message"
    error "change_timing: $message"
}

foreach path [concat $::env(DATABASE) $::env(SDC_FILE) $::env(LIBERTY_FILES) $::env(SPEF_FILE) \
    $::env(ECO_SPARES_RECORD)] {
    if {![file exists $path]} {
        fail "no file $path"
    }
}
file delete -force $::env(REPORT)

foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
read_db $::env(DATABASE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# the worst setup and hold path through the output of each used spare
set report [open $::env(REPORT).tmp w]
set record [open $::env(ECO_SPARES_RECORD)]
gets $record
set count 0
set outputs {}
while {[gets $record line] >= 0} {
    lassign [split $line "\t"] logic spare master
    set pins [get_pins -quiet $spare/* -filter "direction==output"]
    if {[llength $pins] != 1} {
        fail "$spare has [llength $pins] outputs"
    }
    lappend outputs [get_full_name $pins]
    foreach {kind delay} {setup max hold min} {
        set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
            fail "no $kind path through [get_full_name $pins]"
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        set startpoint [get_full_name [get_property $path startpoint]]
        puts $report [format "%s\t%s\t%s\t%s\t%.1f\t%s\t%s" $logic $spare $::env(CORNER) $kind $slack \
            $startpoint $endpoint]
    }
    incr count
}
close $record
if {$count == 0} {
    fail "the record names no used spare"
}
foreach {kind delay} {setup max hold min} {
    puts $report "# $::env(CORNER) $kind, the worst path through the used spares"
    report_checks -through [get_pins $outputs] \
        -path_delay $delay -fields {slew cap fanout} -digits 1 > $::env(REPORT).path
    set path_file [open $::env(REPORT).path]
    puts $report [read $path_file]
    close $path_file
}
file delete $::env(REPORT).path
close $report
file rename -force $::env(REPORT).tmp $::env(REPORT)
puts "change_timing: $count used spares at $::env(CORNER)"
