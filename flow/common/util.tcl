proc flow_fail {message} {
    puts "FLOW CHECK FAILED: $message"
    error $message
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc gcd {a b} {
    while {$b != 0} {
        set rest [expr {$a % $b}]
        set a $b
        set b $rest
    }
    return $a
}

proc lcm {a b} {
    return [expr {$a / [gcd $a $b] * $b}]
}

# macro instances by master name, sorted by instance name
proc macros_of {master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

proc all_macros {} {
    return [macros_of *]
}

proc routing_layer {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        flow_fail "no layer $name in the technology"
    }
    return $layer
}

# writes the database and a DEF of one stage of the flow
proc save_stage {name} {
    set folder $::env(RESULTS_DIR)/stages
    file mkdir $folder
    write_db $folder/$name.odb
    write_def $folder/$name.def
    puts "stage $name saved in $folder"
}

# runs a command and fails on any warning that it prints
proc fail_on_warnings {what command} {
    tee -quiet -variable output $command
    set warnings [regexp -all -inline -line {^.*WARNING.*$} $output]
    foreach line $warnings {
        puts $line
    }
    if {[llength $warnings] > 0} {
        flow_fail "$what printed [llength $warnings] warnings"
    }
    return $output
}

# the layout tool starts without the system's Tcl packages on its path, so
# the path is taken from the system's tclsh
proc read_json {path} {
    if {[catch {package require json}]} {
        lappend ::auto_path {*}[exec tclsh << {puts $auto_path}]
        package require json
    }
    set handle [open $path]
    set data [json::json2dict [read $handle]]
    close $handle
    return $data
}
