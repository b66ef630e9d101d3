proc fail {message} {
    puts "write_sdc: $message"
    exit 1
}

foreach name {LEVEL DATABASE SPEF_FILE LIBERTY_SS LIBERTY_TT LIBERTY_FF CONSTRAINTS OUTPUT_DIR COMMIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set level $::env(LEVEL)
set modes {func bist shift}
set corners {SS TT FF}

# the final database at every corner, so that each interface's reference
# register is chosen once for all of them
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env(LIBERTY_$corner) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(DATABASE)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_FILE)
}

# the project's functional constraints, read as sign-off reads them, give
# the clocks and their trees
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/$level.func.sdc
set_propagated_clock [all_clocks]

# the register nearest the mean clock arrival over all corners, for each
# clock that a port budget counts from
set references {}
set distances {}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set found [at_mean_arrival $clock]
    if {[lsearch -exact $found -reference_pin] < 0} {
        fail "no register of $clock to count port budgets from"
    }
    set pin [lindex $found [expr {[lsearch -exact $found -reference_pin] + 1}]]
    dict set references $clock [get_full_name $pin]
    puts "write_sdc: $clock budgets count from [get_full_name $pin]"

    # its distance from the mean, for the record
    set largest 0.0
    dict for {corner arrivals} [::clock_arrival::sinks $clock] {
        set mean [::clock_arrival::mean $arrivals]
        set gap [expr {[dict get $arrivals $pin] - $mean}]
        set largest [expr {max($largest, abs($gap))}]
        puts [format "write_sdc: %s at %s, mean %.1f ps over %d registers, reference %+.1f ps" \
            $clock $corner $mean [dict size $arrivals] $gap]
    }
    dict set distances $clock $largest
}

# Each mode's constraints are evaluated again in a child interpreter whose
# SDC commands only record their arguments, and whose object queries return
# their own text. Comments are copied from the source, and the helpers that
# only a sign-off session has are replaced by the reference registers above.
proc word {text} {
    if {[regexp {^[A-Za-z0-9_./*:-]+$} $text]} {
        return $text
    }
    return "{$text}"
}

proc query {command args} {
    return "\[[join [concat [list $command] [lmap arg $args {word $arg}]] { }]\]"
}

# a list of queries of one kind, as the for loops of the source build, is
# written as one query
proc argument {value} {
    if {[regexp {^\[.*\]$} $value]} {
        return $value
    }
    if {[llength $value] > 1 && [regexp {^\[} [lindex $value 0]]} {
        set patterns {}
        set command ""
        foreach item $value {
            if {![regexp {^\[(get_ports|get_pins|get_clocks|get_cells) (.*)\]$} $item -> kind pattern]} {
                fail "cannot merge the query list $value"
            }
            if {$command ne "" && $command ne $kind} {
                fail "queries of two kinds in one list: $value"
            }
            set command $kind
            regexp {^\{(.*)\}$} $pattern -> pattern
            lappend patterns $pattern
        }
        return "\[$command {[join $patterns { }]}\]"
    }
    return [word $value]
}

set sdc_commands {create_clock set_clock_uncertainty set_case_analysis set_timing_derate set_load
    set_driving_cell set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_clock_groups set_propagated_clock set_input_transition}
set query_commands {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs all_outputs
    all_registers all_clocks}

proc record {command args} {
    lappend ::recorded "$command [join [lmap arg $args {argument $arg}] { }]"
}

proc reference {clock} {
    if {![dict exists $::references $clock]} {
        fail "no reference register for $clock"
    }
    return [list -clock $clock -reference_pin "\[get_pins [word [dict get $::references $clock]]\]"]
}

proc write_mode {mode} {
    global level sdc_commands query_commands
    set source $::env(CONSTRAINTS)/$level.$mode.sdc
    set file [open $source]
    set text [read $file]
    close $file

    set child [interp create]
    foreach command $sdc_commands {
        $child alias $command record $command
    }
    foreach command $query_commands {
        $child alias $command query $command
    }
    $child alias at_mean_arrival reference
    $child alias port_reference reference
    $child alias source skip_source
    $child eval {rename unknown {}}
    $child eval {proc unknown {args} {error "not an SDC command: [lindex $args 0]"}}

    set lines {}
    lappend lines "# $level, mode $mode, written by scripts/write_sdc.tcl from constraints/$level.$mode.sdc"
    lappend lines "# at commit $::env(COMMIT), on the final layout"
    set comments {}
    set pending ""
    set clocks_done 0
    foreach line [split $text "\n"] {
        if {$pending eq ""} {
            if {[regexp {^\s*#} $line]} {
                lappend comments $line
                continue
            }
            if {[string trim $line] eq ""} {
                set comments {}
                continue
            }
        }
        append pending $line "\n"
        if {![info complete $pending]} {
            continue
        }
        set ::recorded {}
        if {[catch {$child eval $pending} message]} {
            fail "$source: $message"
        }
        set command $pending
        set pending ""
        if {[llength $::recorded] == 0} {
            continue
        }

        # port budgets count from named registers, at every corner
        if {!$clocks_done && [regexp {^set_(input|output)_delay} [lindex $::recorded 0]]} {
            lappend lines "" "# the built clock tree is timed"
            lappend lines "set_propagated_clock \[all_clocks\]"
            set names {}
            foreach clock [dict keys $::references] {
                lappend names "$clock from [dict get $::references $clock]"
            }
            set largest [tcl::mathfunc::max {*}[dict values $::distances]]
            lappend lines "" "# port budgets count from the clock pin of the register nearest the mean clock arrival"
            lappend lines "# at every corner of the final layout, [format %.1f $largest] ps from it at most:"
            lappend lines "# [join $names {, }]"
            set clocks_done 1
        }
        # a comment on a condition of the source explains what is no longer there
        if {[regexp {^\s*if\s} $command]} {
            set comments {}
        }
        if {[llength $comments] > 0} {
            lappend lines ""
            lappend lines {*}$comments
        }
        set comments {}
        lappend lines {*}$::recorded
    }
    if {$pending ne ""} {
        fail "$source ends inside a command"
    }
    if {!$clocks_done} {
        fail "$source sets no port delay"
    }
    interp delete $child

    set output [open $::env(OUTPUT_DIR)/$level.$mode.sdc w]
    puts $output [join $lines "\n"]
    close $output
    puts "write_sdc: $level.$mode.sdc, [llength [lsearch -all -regexp $lines {^[a-z]}]] commands"
}

# the helpers' files are left out, and nothing else may be sourced
proc skip_source {path} {
    if {![regexp {(sdc\.tcl|port_reference\.tcl)$} $path]} {
        fail "sources $path"
    }
}

file mkdir $::env(OUTPUT_DIR)
foreach mode $modes {
    write_mode $mode
}
