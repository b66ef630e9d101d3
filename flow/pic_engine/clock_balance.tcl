source $::env(COMMON_FLOW_DIR)/scan.tcl

# the tile's insertion delay, from the rising arc of the clock pin's tree
# in its slow view. The arc is read at a 20 ps edge, about what the tile's
# own driver gives, and a view without a table holds one value
proc tile_insertion_delay {} {
    set view [open $::env(TILE_SLOW_LIB)]
    set text [read $view]
    close $view
    set arc_pattern {pin\("clk"\).*?timing_type : max_clock_tree_path;\s*cell_rise\(([a-z_0-9]+)\) \{\s*values\("([^"]+)"\)}
    if {![regexp $arc_pattern $text -> template values]} {
        flow_fail "the tile's slow view gives no insertion delay at its clock pin"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text -> index
    set index [split $index ,]
    set edge 20.0
    for {set position 1} {$position < [llength $index]} {incr position} {
        set upper [lindex $index $position]
        if {$edge <= $upper} {
            set lower [lindex $index [expr {$position - 1}]]
            set share [expr {($edge - $lower) / double($upper - $lower)}]
            return [expr {[lindex $values [expr {$position - 1}]] * (1 - $share) + [lindex $values $position] * $share}]
        }
    }
    return [lindex $values end]
}

proc arrival_at {pin corner} {
    set scene {}
    if {[llength [sta::scenes]] > 1} {
        set scene [list -scene $corner]
    }
    with_output_to_variable text {report_arrival {*}$scene -digits 3 $pin}
    if {![regexp {\([a-z]+ \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
        flow_fail "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# mean clock arrival of a branch, from up to 48 of its sinks spread over it
proc branch_arrival {pins corner} {
    set step [expr {max(1, [llength $pins] / 48)}]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set sum [expr {$sum + [arrival_at [get_pins [lindex $pins $index]] $corner]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# clock pins of the registers and tiles behind a branch buffer
proc branch_sinks {root} {
    set pins {}
    set pending [list [[$root findITerm Y] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

# delay cells ahead of a branch buffer, the nearest first
proc delay_chain {root} {
    set chain {}
    set input [$root findITerm A]
    while {1} {
        set driver [driver_iterm [$input getNet]]
        if {$driver eq "" || ![string match clkbuf_delay_* [[$driver getInst] getName]]} {
            return $chain
        }
        lappend chain [$driver getInst]
        set input [input_iterm [$driver getInst]]
    }
}

proc add_delay_cell {root} {
    set block [ord::get_db_block]
    set group [string range [$root getName] [string length clkbuf_] end]
    set location [lmap value [inst_center $root] {microns $value}]
    set cell [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [get_pins [$root getName]/A]] \
        -location $location -buffer_name clkbuf_delay_$group -net_name clk_delay_$group]
    if {[catch {get_full_name $cell} name]} {
        set name [$cell getName]
    }
    if {[$root getGroup] ne "NULL"} {
        [$root getGroup] addInst [$block findInst $name]
    }
}

# the chain is the branch's own, so the cell next to the branch buffer
# drives nothing else
proc remove_delay_cell {root} {
    set input [$root findITerm A]
    set net [$input getNet]
    set cell [[driver_iterm $net] getInst]
    set upstream [[input_iterm $cell] getNet]
    odb::dbInst_destroy $cell
    $input disconnect
    $input connect $upstream
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# branches are evened out by delay cells ahead of their branch buffer, at
# the slow corner. A tile pin is aimed earlier than the registers by the
# tile's insertion delay, so that the tile's port registers and the
# corridor registers clock together. A branch that is late loses cells
# where it has some, so the tree is no later than its slowest branch
proc balance_branches {parasitics report_file} {
    set block [ord::get_db_block]
    set tile_delay [tile_insertion_delay]
    puts [format "clock tree: the tile's insertion delay is %.1f ps" $tile_delay]
    set roots [dict create]
    set sinks [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_(branch_(.+)|(tile_[0-9]+))$} [$inst getName] -> - branch tile]} {
            set name [expr {$branch ne "" ? $branch : $tile}]
            dict set roots $name $inst
            dict set sinks $name [branch_sinks $inst]
            dict set offsets $name [expr {$tile ne "" ? $tile_delay : 0.0}]
        }
    }
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_(branch|tile|delay)} [$inst getName]]} {
            $inst setDoNotTouch 0
        }
    }

    set cell_delay 22.0
    for {set round 0} {$round < 6} {incr round} {
        estimate_parasitics -$parasitics
        set target -1e9
        dict for {name root} $roots {
            set arrival [branch_arrival [dict get $sinks $name] slow]
            dict set arrivals $name $arrival
            set earliest [expr {$arrival + [dict get $offsets $name] - [llength [delay_chain $root]] * $cell_delay}]
            set target [expr {max($target, $earliest)}]
        }
        if {$round > 0} {
            set gains {}
            dict for {name count} $changed {
                lappend gains [expr {([dict get $arrivals $name] - [dict get $previous $name]) / $count}]
            }
            if {[llength $gains] > 0} {
                set cell_delay [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
            }
        }
        set previous $arrivals
        set changed [dict create]
        dict for {name root} $roots {
            set short [expr {$target - [dict get $offsets $name] - [dict get $arrivals $name]}]
            set count [expr {int(round($short / $cell_delay))}]
            if {$count > 0} {
                for {set index 0} {$index < $count} {incr index} {
                    add_delay_cell $root
                }
                dict set changed $name $count
            } elseif {$count < 0} {
                set count [expr {max($count, -[llength [delay_chain $root]])}]
                for {set index 0} {$index < -$count} {incr index} {
                    remove_delay_cell $root
                }
                if {$count < 0} {
                    dict set changed $name $count
                }
            }
        }
        puts [format "clock tree: round %d on %s parasitics, aim %.1f ps, %d branches changed, %.1f ps a cell" \
            $round $parasitics $target [dict size $changed] $cell_delay]
        if {[dict size $changed] == 0} {
            break
        }
    }

    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_(trunk|tile|branch|delay)} [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    global_connect

    estimate_parasitics -$parasitics
    set report [open $report_file w]
    puts $report [format "tile insertion delay %.1f ps at the slow corner, %s parasitics" $tile_delay $parasitics]
    dict for {name root} $roots {
        set pins [dict get $sinks $name]
        set fast [expr {[llength [sta::scenes]] > 1 ? [branch_arrival $pins fast] : 0.0}]
        puts $report [format "%-14s %5d sinks  arrival %7.1f ps slow, %7.1f ps fast  delay cells %d" $name \
            [llength $pins] [branch_arrival $pins slow] $fast [llength [delay_chain $root]]]
    }
    close $report
}
