proc fail {message} {
    puts "FLOW CHECK FAILED: clock_sink: $message"
    error "clock_sink: $message"
}

# a long list of peers comes in a file, one a line
if {[info exists ::env(PEERS_FILE)]} {
    set peers_file [open $::env(PEERS_FILE)]
    set ::env(PEERS) [join [split [string trim [read $peers_file]] "\n"] " "]
    close $peers_file
}
foreach name {DATABASE SDC_FILE LIBERTY_FILES SPEF_FILE SINK PEERS REPORT CORNER MODE} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set missing {}
foreach path [concat $::env(DATABASE) $::env(SDC_FILE) $::env(LIBERTY_FILES) $::env(SPEF_FILE)] {
    if {![file exists $path]} {
        lappend missing $path
    }
}
if {[llength $missing] > 0} {
    fail "no file [join $missing {, no file }]"
}
file delete -force $::env(REPORT)
set sink $::env(SINK)
set peers $::env(PEERS)
if {[lsearch -exact $peers $sink] >= 0} {
    fail "$sink is among its own peers"
}

foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
read_db $::env(DATABASE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# clock arrival and slew at the clock pin of each register
proc clock_pin {name} {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
        fail "no register $name in [file tail $::env(DATABASE)]"
    }
    set pins [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
    if {[llength $pins] != 1} {
        fail "$name ([get_full_name [get_lib_cells -of_objects $cell]]) has [llength $pins] register clock pins"
    }
    set pin [lindex $pins 0]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] == 0 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "no clock arrives at [get_full_name $pin]"
    }
    return [list [get_full_name $pin] [join $clocks ,] $arrival [get_property $pin slew_max]]
}

lassign [clock_pin $sink] sink_pin sink_clocks latency slew
set measured {}
foreach peer $peers {
    lappend measured [clock_pin $peer]
}

# skew is the sink's latency less the peer's, or less the peers' mean

set report [open $::env(REPORT) w]
puts $report "corner $::env(CORNER) mode $::env(MODE) parasitics extracted"
puts $report [format "sink %s clock %s latency %.1f slew %.1f" $sink_pin $sink_clocks $latency $slew]
set total 0.0
foreach entry $measured {
    lassign $entry pin clocks arrival peer_slew
    set total [expr {$total + $arrival}]
    puts $report [format "peer %s clock %s latency %.1f slew %.1f skew %.1f" \
        $pin $clocks $arrival $peer_slew [expr {$latency - $arrival}]]
}
set mean [expr {$total / [llength $measured]}]
set skew [expr {$latency - $mean}]
puts $report [format "peers %d mean_latency %.1f skew %.1f" [llength $measured] $mean $skew]
set summary [format "clock_sink: %s latency %.1f ps, skew against peers %.1f ps" $sink $latency $skew]
puts $report $summary
close $report
puts $summary
