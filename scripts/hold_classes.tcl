source $::env(COMMON_FLOW_DIR)/util.tcl
source $::env(COMMON_FLOW_DIR)/scan.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]

proc is_hold_cell {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc is_sequential {inst} {
    return [regexp {^(SDF|DFF|DLL|DHL|ICG|ASYNC)} [[$inst getMaster] getName]]
}

# clock branch, clock gate and leaf driver of a register
proc clock_source {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        return {none none none}
    }
    set net [$clock_pin getNet]
    set leaf [expr {$net eq "NULL" ? "none" : [$net getName]}]
    set gate none
    set branch none
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            set branch [expr {$branch eq "none" ? "port" : $branch}]
            break
        }
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        set name [$cell getName]
        if {[string match ICG* [[$cell getMaster] getName]] && $gate eq "none"} {
            set gate $name
        }
        if {[regexp {^clkbuf_(branch_.+|tile_[0-9]+)$} $name -> found]} {
            set branch $found
            break
        }
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [input_iterm $cell]
        }
        set net [$input getNet]
    }
    return [list $branch $gate $leaf]
}

proc clock_relation {launch capture} {
    lassign [clock_source $launch] launch_branch launch_gate launch_leaf
    lassign [clock_source $capture] capture_branch capture_gate capture_leaf
    if {$launch_leaf eq $capture_leaf} {
        return "same leaf"
    } elseif {$launch_gate eq $capture_gate && $launch_gate ne "none"} {
        return "same clock gate"
    } elseif {$launch_branch eq $capture_branch} {
        return "same branch"
    }
    return "different branches"
}

proc module_of {name} {
    set name [string trimleft $name \\]
    return [lindex [split $name .] 0]
}

# source of a hold chain: the first driver that is not a hold cell
proc chain_source {net} {
    set count 0
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [list port [[lindex [$net getBTerms] 0] getName] $count]
        }
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            return [list none "" $count]
        }
        set inst [$driver getInst]
        if {![is_hold_cell $inst]} {
            return [list inst $inst $count]
        }
        incr count
        set net [[input_iterm $inst] getNet]
    }
}

# start points behind a combinational driver
proc starts_behind {inst} {
    set found {}
    set pending [list $inst]
    set seen [dict create]
    while {[llength $pending] > 0 && [dict size $seen] < 400} {
        set cell [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $cell]} {
            continue
        }
        dict set seen $cell 1
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] > 0} {
                lappend found [list port [[lindex [$net getBTerms] 0] getName]]
                continue
            }
            set driver [driver_iterm $net]
            if {$driver eq ""} {
                continue
            }
            set source [$driver getInst]
            if {[[$source getMaster] isBlock]} {
                lappend found [list tile [$source getName]]
            } elseif {[is_sequential $source]} {
                lappend found [list register $source]
            } else {
                lappend pending $source
            }
        }
    }
    return $found
}

# ends that a chain of hold cells reaches through buffers: output ports and
# the input pins of other cells
proc chain_ends {net} {
    set ends {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ends [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_hold_cell $inst] || [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend pending [output_net $inst]
            } else {
                lappend ends [list pin $iterm]
            }
        }
    }
    return $ends
}

proc output_port_class {name} {
    switch -regexp -- $name {
        {^egr_} {return "egress output"}
        {^ing_} {return "ingress output"}
        {^apb_} {return "APB output"}
        {^test_} {return "test output"}
    }
    return "other output"
}

proc port_class {name} {
    switch -regexp -- $name {
        {^ing_} {return "ingress input"}
        {^egr_} {return "egress input"}
        {^apb_|^psel|^penable} {return "APB input"}
        {^(rst_n|presetn)$} {return "reset input"}
        {^test_} {return "test input"}
    }
    return "other input"
}

proc register_class {inst} {
    if {[string match {*stage[12]_q*} [$inst getName]]} {
        return "synchronizer to register"
    }
    return "register to register"
}

# classes by the endpoint that a chain of hold cells drives and the point
# it starts from
set classes [dict create]
set examples [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} {
        continue
    }
    incr total
    set output [output_net $inst]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && ![is_hold_cell [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    lassign [chain_source [[input_iterm $inst] getNet]] kind source depth
    set chain_length [expr {$depth + 1}]
    foreach end [chain_ends $output] {
        lassign $end end_kind load
        if {$end_kind eq "port"} {
            set class [output_port_class $load]
            dict incr classes [list $class "" port] $chain_length
            dict lappend examples $class [list $chain_length $load]
            set chain_length 0
            continue
        }
        set sink [$load getInst]
        set pin [[$load getMTerm] getName]
        set relation ""
        if {[[$sink getMaster] isBlock]} {
            set class "into a tile"
        } elseif {$pin eq "SI" || [string match DLL* [[$sink getMaster] getName]]} {
            set class "scan shift"
            if {$kind eq "inst" && [is_sequential $source]} {
                set relation [clock_relation $source $sink]
            } elseif {$kind eq "port"} {
                set relation "from a port"
            }
        } elseif {$pin eq "SE"} {
            set class "scan enable"
        } elseif {$kind eq "port"} {
            set class [port_class $source]
        } elseif {$kind eq "inst" && [[$source getMaster] isBlock]} {
            set class "from a tile"
        } elseif {$kind eq "inst" && [is_sequential $source]} {
            set class [register_class $source]
            set relation [clock_relation $source $sink]
        } elseif {$kind eq "inst"} {
            set starts [starts_behind $source]
            set class "register to register"
            foreach start $starts {
                lassign $start start_kind start_name
                if {$start_kind eq "port"} {
                    set class [port_class $start_name]
                    break
                } elseif {$start_kind eq "tile"} {
                    set class "from a tile"
                } elseif {[register_class $start_name] ne "register to register"} {
                    set class [register_class $start_name]
                }
            }
        } else {
            set class "unknown"
        }
        set module [module_of [$sink getName]]
        set key [list $class $relation $module]
        dict incr classes $key $chain_length
        dict lappend examples $class [list $chain_length "[$sink getName]/$pin"]
        # a chain that fans out is counted once
        set chain_length 0
    }
}

# totals by class, by clock relation and by module
set report [open $::env(REPORT) w]
puts $report "hold cells: $total"
set by_class [dict create]
set by_relation [dict create]
dict for {key count} $classes {
    lassign $key class relation module
    dict incr by_class $class $count
    if {$relation ne ""} {
        dict incr by_relation "$class, $relation" $count
    }
}
puts $report "\nby class"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $by_class] {
    puts $report [format "  %-28s %6d" $class $count]
}
puts $report "\nby clock relation of launch and capture"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $by_relation] {
    puts $report [format "  %-52s %6d" $class $count]
}
puts $report "\nby class and module, 100 cells or more"
set rows {}
dict for {key count} $classes {
    lassign $key class relation module
    lappend rows [list "$class, $module" $count]
}
set merged [dict create]
foreach row $rows {
    dict incr merged [lindex $row 0] [lindex $row 1]
}
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $merged] {
    if {$count >= 100} {
        puts $report [format "  %-52s %6d" $name $count]
    }
}
# the three longest chains of each class, whose endpoints the path
# reports take
puts $report "\nlongest chains of each class"
set endpoints [open $::env(REPORT).endpoints w]
dict for {class list} $examples {
    foreach example [lrange [lsort -integer -decreasing -index 0 $list] 0 2] {
        puts $report [format "  %-28s %3d cells before %s" $class {*}$example]
        puts $endpoints "$class\t[lindex $example 1]"
    }
}
close $report
close $endpoints
puts "hold classes: $total hold cells, report in $::env(REPORT)"
