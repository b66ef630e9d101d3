source $::env(COMMON_FLOW_DIR)/scan.tcl

# the tile's insertion delay at one corner, from the rising arc of the clock
# pin's tree in that corner's view, read at the edge that the tile's driver
# gives there. A view without a table holds one value
proc tile_insertion_delay {view_file edge} {
    set view [open $view_file]
    set text [read $view]
    close $view
    set arc_pattern {pin\("clk"\).*?timing_type : max_clock_tree_path;\s*cell_rise\(([a-z_0-9]+)\) \{\s*values\("([^"]+)"\)}
    if {![regexp $arc_pattern $text -> template values]} {
        flow_fail "the tile's view [file tail $view_file] gives no insertion delay at its clock pin"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text -> index
    set index [split $index ,]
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

# delay cells ahead of a branch buffer or node, the nearest first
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

proc add_delay_cell {root master} {
    set block [ord::get_db_block]
    set group [string range [$root getName] [string length clkbuf_] end]
    set location [lmap value [inst_center $root] {microns $value}]
    set cell [insert_buffer -buffer_cell $master -load_pins [list [get_pins [$root getName]/A]] \
        -location $location -buffer_name clkbuf_delay_$group -net_name clk_delay_$group]
    if {[catch {get_full_name $cell} name]} {
        set name [$cell getName]
    }
    if {[$root getGroup] ne "NULL"} {
        [$root getGroup] addInst [$block findInst $name]
    }
}

# each cell of a chain drives only the next one, so its load is moved to
# the net ahead of it
proc remove_delay_cell {cell} {
    set upstream [[input_iterm $cell] getNet]
    set net [output_net $cell]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    odb::dbInst_destroy $cell
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $upstream
    }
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

# cells of each kind in the chain ahead of a branch buffer or node
proc chain_counts {inst kinds} {
    set counts [dict create]
    foreach kind $kinds {
        dict set counts $kind 0
    }
    foreach cell [delay_chain $inst] {
        dict incr counts [[$cell getMaster] getName]
    }
    return $counts
}

# cells of each kind on the path from the top node down to a branch buffer
proc path_counts {inst parents kinds} {
    set counts [chain_counts $inst $kinds]
    while {[set inst [dict get $parents [$inst getName]]] ne ""} {
        dict for {kind count} [chain_counts $inst $kinds] {
            dict incr counts $kind $count
        }
    }
    return $counts
}

# sets the chain ahead of a branch buffer or node to the counts given, and
# gives the number of cells added and removed
proc set_chain {inst counts} {
    set changed 0
    dict for {kind count} $counts {
        set present [lmap cell [delay_chain $inst] {
            expr {[[$cell getMaster] getName] eq $kind ? $cell : [continue]}
        }]
        for {set index [llength $present]} {$index < $count} {incr index} {
            add_delay_cell $inst $kind
            incr changed
        }
        foreach cell [lrange $present $count end] {
            remove_delay_cell $cell
            incr changed
        }
    }
    return $changed
}

# delay of a cell of each kind at each corner, taken as the mean over the
# cells in place. A kind with none in place keeps the value it had
proc measure_delays {kinds delays} {
    foreach kind $kinds {
        set cells {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match clkbuf_delay_* [$inst getName]] && [[$inst getMaster] getName] eq $kind} {
                lappend cells $inst
            }
        }
        if {[llength $cells] == 0} {
            continue
        }
        set step [expr {max(1, [llength $cells] / 40)}]
        foreach corner {slow fast} {
            set sum 0.0
            set count 0
            for {set index 0} {$index < [llength $cells]} {incr index $step} {
                set name [[lindex $cells $index] getName]
                set sum [expr {$sum + [arrival_at [get_pins $name/Y] $corner] - [arrival_at [get_pins $name/A] $corner]}]
                incr count
            }
            dict set delays $kind $corner [expr {$sum / $count}]
        }
    }
    return $delays
}

# the earliest aim at the slow corner, and an aim at the fast one, that
# every branch can reach with cells of the two kinds. A branch needs n_slow
# and n_fast more than its bare path gives, and can reach that exactly when
# n_fast / n_slow lies between the two kinds' ratios of fast to slow delay.
# Where no aim within 40 ps of the latest bare branch fits every branch,
# the earliest is taken and the branches outside it come as near as they can
proc choose_aims {bare delays kinds} {
    lassign $kinds first second
    set low_ratio [expr {[dict get $delays $first fast] / [dict get $delays $first slow]}]
    set high_ratio [expr {[dict get $delays $second fast] / [dict get $delays $second slow]}]
    set latest [tcl::mathfunc::max {*}[lmap {name times} $bare {dict get $times slow}]]
    set first_aim {}
    for {set slow [expr {ceil($latest)}]} {$slow <= $latest + 40} {set slow [expr {$slow + 1}]} {
        set lower -1e9
        set upper 1e9
        dict for {name times} $bare {
            set need [expr {$slow - [dict get $times slow]}]
            set lower [expr {max($lower, [dict get $times fast] + $low_ratio * $need)}]
            set upper [expr {min($upper, [dict get $times fast] + $high_ratio * $need)}]
        }
        set aim [list $slow [expr {($lower + $upper) / 2}] [expr {$upper - $lower}]]
        if {$lower <= $upper} {
            return $aim
        }
        if {$first_aim eq ""} {
            set first_aim $aim
        }
    }
    return $first_aim
}

# the counts of the two kinds, none below zero, that come nearest a need at
# both corners, each corner's miss taken in steps of the first kind's delay
proc nearest_counts {need delays kinds} {
    lassign $kinds first second
    lassign [lmap kind $kinds {dict get $delays $kind slow}] first_slow second_slow
    lassign [lmap kind $kinds {dict get $delays $kind fast}] first_fast second_fast
    lassign $need need_slow need_fast
    set determinant [expr {$first_slow * $second_fast - $second_slow * $first_fast}]
    set first_real [expr {($need_slow * $second_fast - $second_slow * $need_fast) / $determinant}]
    set second_real [expr {($first_slow * $need_fast - $need_slow * $first_fast) / $determinant}]
    set best {}
    foreach a [list [expr {floor($first_real) - 1}] [expr {floor($first_real)}] [expr {ceil($first_real)}] \
        [expr {ceil($first_real) + 1}]] {
        foreach b [list [expr {floor($second_real) - 1}] [expr {floor($second_real)}] [expr {ceil($second_real)}] \
            [expr {ceil($second_real) + 1}]] {
            set a [expr {max(0, int($a))}]
            set b [expr {max(0, int($b))}]
            set miss_slow [expr {($need_slow - $a * $first_slow - $b * $second_slow) / $first_slow}]
            set miss_fast [expr {($need_fast - $a * $first_fast - $b * $second_fast) / $first_fast}]
            set miss [expr {$miss_slow * $miss_slow + $miss_fast * $miss_fast}]
            if {$best eq "" || $miss < [lindex $best 2]} {
                set best [list $a $b $miss]
            }
        }
    }
    return [dict create $first [lindex $best 0] $second [lindex $best 1]]
}

# branches are evened out at the slow and the fast corner together, by
# delay cells of two kinds whose delay scales differently between the
# corners. A tile pin is aimed earlier than the registers by the tile's
# insertion delay at each corner, from that corner's view, so that the
# tile's port registers and the corridor registers clock together at both.
# The cells that every branch below a node needs stand ahead of that node,
# so that neighbouring branches share them as common clock path, and each
# branch buffer keeps only the rest
proc balance_branches {parasitics report_file} {
    set block [ord::get_db_block]
    set kinds $::env(ENGINE_CLOCK_DELAY_CELLS)
    set tile_delay [dict create slow [tile_insertion_delay $::env(TILE_SLOW_LIB) 20.0] \
        fast [tile_insertion_delay $::env(TILE_FAST_LIB) 10.0]]
    puts [format "clock tree: the tile's insertion delay is %.1f ps slow, %.1f ps fast" \
        [dict get $tile_delay slow] [dict get $tile_delay fast]]
    set roots [dict create]
    set sinks [dict create]
    set nodes [dict create]
    set offsets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^clkbuf_(branch_(.+)|(tile_[0-9]+))$} $name -> - branch tile]} {
            set leaf [expr {$branch ne "" ? $branch : $tile}]
            dict set roots $leaf $inst
            dict set sinks $leaf [branch_sinks $inst]
            foreach corner {slow fast} {
                dict set offsets $leaf $corner [expr {$tile ne "" ? [dict get $tile_delay $corner] : 0.0}]
            }
        } elseif {[regexp {^clkbuf_(node_.+|trunk_tap_[0-9]+)$} $name]} {
            dict set nodes $name $inst
        }
    }
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_(branch|tile|delay|node|trunk_tap)} [$inst getName]]} {
            $inst setDoNotTouch 0
        }
    }

    # the tree of nodes above the branch buffers, and the branches below
    # each element
    set parents [dict create]
    set children [dict create]
    foreach element [concat [dict values $roots] [dict values $nodes]] {
        set parent [clock_parent $element]
        dict set parents [$element getName] $parent
        if {$parent ne ""} {
            dict lappend children [$parent getName] $element
        }
    }
    set below [dict create]
    dict for {name root} $roots {
        set inst $root
        while {$inst ne ""} {
            dict lappend below [$inst getName] $name
            set inst [dict get $parents [$inst getName]]
        }
    }
    set top_elements [lmap element [concat [dict values $nodes] [dict values $roots]] {
        expr {[dict get $parents [$element getName]] eq "" ? $element : [continue]}
    }]

    # starting delays of the two kinds, replaced by the measured ones once
    # cells of a kind stand in the tree
    lassign $kinds first second
    set delays [dict create $first {slow 22.0 fast 11.0} $second {slow 20.0 fast 12.5}]
    for {set round 0} {$round < 8} {incr round} {
        estimate_parasitics -$parasitics
        set delays [measure_delays $kinds $delays]

        # each branch's arrival without its delay cells, with its offset
        set bare [dict create]
        dict for {name root} $roots {
            set counts [path_counts $root $parents $kinds]
            foreach corner {slow fast} {
                set time [expr {[branch_arrival [dict get $sinks $name] $corner] + [dict get $offsets $name $corner]}]
                dict for {kind count} $counts {
                    set time [expr {$time - $count * [dict get $delays $kind $corner]}]
                }
                dict set bare $name $corner $time
            }
        }
        # the aims move with the measured delays of the cells, and a move of
        # under 2 ps is not followed, so that the rounds settle
        lassign [choose_aims $bare $delays $kinds] new_slow new_fast room
        if {$round == 0 || abs($new_slow - $aim_slow) > 2.0 || abs($new_fast - $aim_fast) > 2.0} {
            set aim_slow $new_slow
            set aim_fast $new_fast
        }

        # cells wanted on each branch's path, shared out from the top node
        # down, each element taking the least that all branches below it
        # want. A branch within 0.3 of a cell's delay of both aims keeps
        # its cells
        set wanted [dict create]
        dict for {name times} $bare {
            set need [list [expr {$aim_slow - [dict get $times slow]}] [expr {$aim_fast - [dict get $times fast]}]]
            set present [path_counts [dict get $roots $name] $parents $kinds]
            set near 1
            foreach corner {slow fast} corner_need $need {
                set given 0.0
                dict for {kind count} $present {
                    set given [expr {$given + $count * [dict get $delays $kind $corner]}]
                }
                if {abs($corner_need - $given) > 0.3 * [dict get $delays $first $corner]} {
                    set near 0
                }
            }
            dict set wanted $name [expr {$near ? $present : [nearest_counts $need $delays $kinds]}]
        }
        set total_change 0
        set pending [lmap element $top_elements {list $element [dict create $first 0 $second 0]}]
        while {[llength $pending] > 0} {
            lassign [lindex $pending 0] element above
            set pending [lrange $pending 1 end]
            set share [dict create]
            foreach kind $kinds {
                set least [tcl::mathfunc::min {*}[lmap name [dict get $below [$element getName]] {
                    expr {[dict get $wanted $name $kind] - [dict get $above $kind]}
                }]]
                dict set share $kind $least
            }
            incr total_change [set_chain $element $share]
            if {[dict exists $children [$element getName]]} {
                set next [dict map {kind count} $above {expr {$count + [dict get $share $kind]}}]
                foreach child [dict get $children [$element getName]] {
                    lappend pending [list $child $next]
                }
            }
        }
        puts [format "clock tree: round %d on %s parasitics, aim %.1f ps slow, %.1f ps fast (room %.1f ps), %d cells changed, cells %s" \
            $round $parasitics $aim_slow $aim_fast $room $total_change \
            [join [lmap kind $kinds {format "%s %.1f/%.1f ps" $kind [dict get $delays $kind slow] [dict get $delays $kind fast]}] ", "]]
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
    puts $report [format "tile insertion delay %.1f ps slow, %.1f ps fast, %s parasitics" \
        [dict get $tile_delay slow] [dict get $tile_delay fast] $parasitics]
    puts $report [format "aim %.1f ps slow, %.1f ps fast, with offsets" $aim_slow $aim_fast]
    dict for {name root} $roots {
        set pins [dict get $sinks $name]
        set own [chain_counts $root $kinds]
        set path [path_counts $root $parents $kinds]
        puts $report [format "%-14s %5d sinks  arrival %7.1f ps slow, %7.1f ps fast  delay cells %s" \
            $name [llength $pins] [branch_arrival $pins slow] [branch_arrival $pins fast] \
            [join [lmap kind $kinds {format "%d/%d" [dict get $own $kind] [dict get $path $kind]}] " "]]
    }
    dict for {name node} $nodes {
        set own [chain_counts $node $kinds]
        puts $report [format "%-22s delay cells %s" $name [join [lmap kind $kinds {dict get $own $kind}] " "]]
    }
    puts $report "delay cells are given as own/path for each kind: [join $kinds {, }]"
    close $report
}
