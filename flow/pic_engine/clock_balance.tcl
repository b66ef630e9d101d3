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

# parent node of a branch buffer or node: the node that drives its delay
# chain, or nothing
proc clock_parent {inst} {
    set chain [delay_chain $inst]
    set first [expr {[llength $chain] > 0 ? [lindex $chain end] : $inst}]
    set driver [driver_iterm [[input_iterm $first] getNet]]
    if {$driver ne "" && [regexp {^clkbuf_(node_.+|trunk_tap_[0-9]+)$} [[$driver getInst] getName]]} {
        return [$driver getInst]
    }
    return ""
}

# changes the delay chain ahead of a branch buffer or node by a number of
# cells, and gives the change that was made
proc change_chain {inst count} {
    if {$count > 0} {
        for {set index 0} {$index < $count} {incr index} {
            add_delay_cell $inst
        }
        return $count
    }
    set count [expr {max($count, -[llength [delay_chain $inst]])}]
    for {set index 0} {$index < -$count} {incr index} {
        remove_delay_cell $inst
    }
    return $count
}

# branches are evened out by delay cells at the slow corner. A tile pin is
# aimed earlier than the registers by the tile's insertion delay, so that
# the tile's port registers and the corridor registers clock together. The
# cells that every branch below a node needs stand ahead of that node, so
# that neighbouring branches share them as common clock path, and each
# branch buffer keeps only the rest. A branch that is late loses cells
# where it has some, so the tree is no later than its slowest branch
proc balance_branches {parasitics report_file} {
    set block [ord::get_db_block]
    set tile_delay [tile_insertion_delay]
    puts [format "clock tree: the tile's insertion delay is %.1f ps" $tile_delay]
    set roots [dict create]
    set sinks [dict create]
    set nodes [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^clkbuf_(branch_(.+)|(tile_[0-9]+))$} $name -> - branch tile]} {
            set leaf [expr {$branch ne "" ? $branch : $tile}]
            dict set roots $leaf $inst
            dict set sinks $leaf [branch_sinks $inst]
            dict set offsets $leaf [expr {$tile ne "" ? $tile_delay : 0.0}]
        } elseif {[regexp {^clkbuf_(node_.+|trunk_tap_[0-9]+)$} $name]} {
            dict set nodes $name $inst
        }
    }
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_(branch|tile|delay|node|trunk_tap)} [$inst getName]]} {
            $inst setDoNotTouch 0
        }
    }

    # the tree of nodes above the branch buffers
    set parents [dict create]
    set children [dict create]
    foreach element [concat [dict values $roots] [dict values $nodes]] {
        set parent [clock_parent $element]
        dict set parents [$element getName] $parent
        if {$parent ne ""} {
            dict lappend children [$parent getName] $element
        }
    }
    set node_order [lsort -command [list compare_depth $parents] [dict values $nodes]]

    set cell_delay 22.0
    for {set round 0} {$round < 6} {incr round} {
        estimate_parasitics -$parasitics
        set target -1e9
        dict for {name root} $roots {
            set arrival [branch_arrival [dict get $sinks $name] slow]
            dict set arrivals $name $arrival
            set cells [path_cells $root $parents]
            dict set path_before $name $cells
            set earliest [expr {$arrival + [dict get $offsets $name] - $cells * $cell_delay}]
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

        # cells wanted by each branch, and by each node the least of its
        # children's, the deepest nodes first
        set wanted [dict create]
        dict for {name root} $roots {
            set short [expr {$target - [dict get $offsets $name] - [dict get $arrivals $name]}]
            dict set wanted [$root getName] [expr {int(round($short / $cell_delay))}]
        }
        foreach node $node_order {
            if {![dict exists $children [$node getName]]} {
                continue
            }
            set least {}
            foreach child [dict get $children [$node getName]] {
                lappend least [dict get $wanted [$child getName]]
            }
            set least [tcl::mathfunc::min {*}$least]
            dict set wanted [$node getName] $least
            foreach child [dict get $children [$node getName]] {
                dict set wanted [$child getName] [expr {[dict get $wanted [$child getName]] - $least}]
            }
        }
        set total_change 0
        dict for {name count} $wanted {
            if {$count != 0} {
                incr total_change [expr {abs([change_chain [$block findInst $name] $count])}]
            }
        }

        set changed [dict create]
        dict for {name root} $roots {
            set difference [expr {[path_cells $root $parents] - [dict get $path_before $name]}]
            if {$difference != 0} {
                dict set changed $name $difference
            }
        }
        puts [format "clock tree: round %d on %s parasitics, aim %.1f ps, %d branches changed by %d cells, %.1f ps a cell" \
            $round $parasitics $target [dict size $changed] $total_change $cell_delay]
        if {$total_change == 0} {
            break
        }
    }

    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_(trunk|tile|branch|delay|node)} [$inst getName]]} {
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
        puts $report [format "%-14s %5d sinks  arrival %7.1f ps slow, %7.1f ps fast  delay cells %d own, %d shared" \
            $name [llength $pins] [branch_arrival $pins slow] $fast [llength [delay_chain $root]] \
            [expr {[path_cells $root $parents] - [llength [delay_chain $root]]}]]
    }
    dict for {name node} $nodes {
        puts $report [format "%-22s delay cells %d" $name [llength [delay_chain $node]]]
    }
    close $report
}

# delay cells on the path from the top node down to a branch buffer
proc path_cells {inst parents} {
    set cells 0
    while {$inst ne ""} {
        incr cells [llength [delay_chain $inst]]
        set inst [dict get $parents [$inst getName]]
    }
    return $cells
}

proc node_depth {inst parents} {
    set depth 0
    while {[set inst [dict get $parents [$inst getName]]] ne ""} {
        incr depth
    }
    return $depth
}

proc compare_depth {parents a b} {
    return [expr {[node_depth $b $parents] - [node_depth $a $parents]}]
}
