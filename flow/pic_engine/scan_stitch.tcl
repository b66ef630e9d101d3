source $::env(ENGINE_FLOW_DIR)/geometry.tcl
source $::env(COMMON_FLOW_DIR)/scan.tcl
source $::env(ENGINE_FLOW_DIR)/clock_groups.tcl

# the chains are stitched twice. After the first placement they follow the
# clock groups by location, so that placement sees them, and once the tree
# is built they are stitched again along its leaves (from the global-route
# step), because only the built tree tells which registers share a leaf
set tree_built [expr {[[ord::get_db_block] findInst clkbuf_trunk_root] ne "NULL"}]

# the flow skips its first placement because the pins are placed. This one
# gives the places by which the chains are ordered
if {!$tree_built} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
    save_stage 3_first_place
}

# clock port of a register and the clock drivers between them, the port's
# first
proc clock_path {inst} {
    set drivers {}
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [list [[lindex $bterms 0] getName] $drivers]
        }
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            break
        }
        set gate [$driver getInst]
        set drivers [linsert $drivers 0 [$gate getName]]
        set clock_pin [$gate findITerm CLK]
        if {$clock_pin eq "NULL"} {
            set clock_pin [input_iterm $gate]
        }
        set net [$clock_pin getNet]
    }
    flow_fail "no clock port found behind [$inst getName]"
}

proc clock_port {inst} {
    return [lindex [clock_path $inst] 0]
}

# no chain ends on a register that samples a port or on a stage of a
# synchronizer, so that the pairs below stay together
proc may_end_chain {inst} {
    return [expr {![samples_port $inst] && ![string match {*.stage[12]_q*} [$inst getName]]}]
}

# the first stage of a synchronizer must feed its second stage alone, so the
# second stage follows it in the chain, taken from wherever it was ordered
proc pair_synchronizers {chains} {
    set second {}
    foreach chain $chains {
        foreach inst $chain {
            if {[string match {*.stage2_q*} [$inst getName]]} {
                dict set second [$inst getName] $inst
            }
        }
    }
    set chains [lmap chain $chains {
        lmap inst $chain {
            if {[string match {*.stage2_q*} [$inst getName]]} continue
            set inst
        }
    }]
    set paired {}
    foreach chain $chains {
        set result {}
        foreach inst $chain {
            lappend result $inst
            set name [$inst getName]
            if {[string match {*.stage1_q*} $name]} {
                set partner [string map {.stage1_q .stage2_q} $name]
                if {![dict exists $second $partner]} {
                    flow_fail "no second stage $partner for $name"
                }
                lappend result [dict get $second $partner]
                dict unset second $partner
            }
        }
        lappend paired $result
    }
    if {[dict size $second] > 0} {
        flow_fail "second stages without a first: [dict keys $second]"
    }
    return $paired
}

# a chain runs out along the outer half of its band and corridor and comes
# back along the inner half. The position along it is the distance from
# the split row along the band, and then east along the corridor
proc route_position {x y split_y corridor_y1 corridor_y2 band_width direction} {
    set corridor_middle [expr {($corridor_y1 + $corridor_y2) / 2}]
    set corner [expr {abs($corridor_middle - $split_y)}]
    if {$y >= $corridor_y1 && $y <= $corridor_y2} {
        set position [expr {$corner + $x}]
        set outer [expr {$direction * ($y - $corridor_middle) < 0}]
    } else {
        set position [expr {abs($y - $split_y)}]
        set outer [expr {$x < $band_width / 2}]
    }
    return [list $position $outer]
}

# cells of one clock group, each next the nearest of those left
proc nearest_order {cells x y} {
    set left [lmap inst $cells {concat [list $inst] [inst_center $inst]}]
    set order {}
    while {[llength $left] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] inst x y
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    return $order
}

# the chain keeps the registers of one clock gate, or the plain registers
# of one clock branch, together, so that a shift path mostly joins two
# registers on one leaf of the tree and gets the common clock path's credit
# for hold. The groups follow the route by their centres
proc grouped_route_order {cells split_y corridor_y1 corridor_y2 band_width direction} {
    set groups [dict create]
    foreach inst $cells {
        dict lappend groups [scan_clock_key $inst] $inst
    }
    set out {}
    set back {}
    dict for {key members} $groups {
        set x_sum 0
        set y_sum 0
        foreach inst $members {
            lassign [inst_center $inst] x y
            incr x_sum $x
            incr y_sum $y
        }
        set count [llength $members]
        lassign [route_position [expr {$x_sum / $count}] [expr {$y_sum / $count}] \
            $split_y $corridor_y1 $corridor_y2 $band_width $direction] position outer
        if {$outer} {
            lappend out [list $key $position]
        } else {
            lappend back [list $key $position]
        }
    }
    set order {}
    set x 0
    set y $split_y
    foreach entry [concat [lsort -real -index 1 $out] [lsort -real -decreasing -index 1 $back]] {
        set members [nearest_order [dict get $groups [lindex $entry 0]] $x $y]
        lappend order {*}$members
        lassign [inst_center [lindex $members end]] x y
    }
    return $order
}

# clock gate of a register, or the branch that its clock takes
proc scan_clock_key {inst} {

    set driver [driver_iterm [[$inst findITerm CLK] getNet]]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] getName]
    }
    return [clock_group $inst $::scan_port_registers $::scan_geometry]
}

# moves the last cell that may end the chain to its end
proc fix_chain_end {chain} {
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
        if {[may_end_chain [lindex $chain $position]]} {
            set last [lindex $chain $position]
            return [concat [lreplace $chain $position $position] [list $last]]
        }
    }
    flow_fail "no cell of the chain may end it"
}

# a lockup latch takes the chain on its data pin
proc scan_input {inst} {
    set input [$inst findITerm SI]
    if {$input eq "NULL"} {
        set input [$inst findITerm D]
    }
    return $input
}

proc connect_chain {chain scan_in scan_out} {
    set previous [bterm_net $scan_in]
    foreach inst $chain {
        [scan_input $inst] connect $previous
        set previous [output_net $inst]
    }
    scan_connect_output $scan_out $previous
}

# clock arrival at a register, at the fast corner where hold binds
proc hold_arrival {inst} {
    set scene {}
    if {[llength [sta::scenes]] > 1} {
        set scene [list -scene fast]
    }
    with_output_to_variable text {report_arrival {*}$scene -digits 3 [get_pins [$inst getName]/CLK]}
    if {![regexp {\([a-z]+ \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
        flow_fail "no clock arrival at [$inst getName]"
    }
    return [expr {($early + $late) / 2.0}]
}

# mean arrival and centre below a node of the tree, the arrival from up to
# four registers a leaf
proc subtree_summary {node} {
    global tree_children tree_cells tree_summary
    if {[dict exists $tree_summary $node]} {
        return [dict get $tree_summary $node]
    }
    if {[dict exists $tree_cells $node]} {
        set cells [dict get $tree_cells $node]
        set samples [lrange $cells 0 3]
        set arrival 0.0
        foreach inst $samples {
            set arrival [expr {$arrival + [hold_arrival $inst] / [llength $samples]}]
        }
        set x_sum 0.0
        set y_sum 0.0
        foreach inst $cells {
            lassign [inst_center $inst] x y
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
        }
        set count [llength $cells]
        set summary [list $arrival [expr {$x_sum / $count}] [expr {$y_sum / $count}] $count]
    } else {
        set sums {0.0 0.0 0.0}
        set count 0
        foreach child [dict get $tree_children $node] {
            lassign [subtree_summary $child] arrival x y weight
            set sums [lmap sum $sums value [list $arrival $x $y] {expr {$sum + $value * $weight}}]
            incr count $weight
        }
        set summary [concat [lmap sum $sums {expr {$sum / $count}}] $count]
    }
    dict set tree_summary $node $summary
    return $summary
}

# a leaf's registers in nearest-neighbour order, and below a node its
# subtrees one after the other. Above the branch buffers the latest subtree
# comes first. Below them the tree builder has balanced the leaves, so the
# nearest subtree comes first there, which keeps the chain short
proc visit_tree {node x y} {
    global tree_children tree_cells tree_root
    if {[dict exists $tree_cells $node]} {
        return [nearest_order [dict get $tree_cells $node] $x $y]
    }
    set children [dict get $tree_children $node]
    set latest_first [expr {$node eq $tree_root || [regexp {^clkbuf_(trunk|node|delay)} $node]}]
    if {$latest_first} {
        set ranked [lmap child $children {list $child [lindex [subtree_summary $child] 0]}]
        set children [lmap entry [lsort -real -decreasing -index 1 $ranked] {lindex $entry 0}]
    }
    set order {}
    while {[llength $children] > 0} {
        set index 0
        if {!$latest_first} {
            set best_distance -1
            for {set position 0} {$position < [llength $children]} {incr position} {
                lassign [subtree_summary [lindex $children $position]] - child_x child_y
                set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set index $position
                    set best_distance $distance
                }
            }
        }
        set part [visit_tree [lindex $children $index] $x $y]
        set children [lreplace $children $index $index]
        lappend order {*}$part
        lassign [inst_center [lindex $part end]] x y
    }
    return $order
}

# on the built tree, the chain runs leaf by leaf, so that most shift paths
# share their whole clock path, and enters every subtree once. A path
# between branches is launched no earlier than it is captured, and keeps
# its hold without padding
proc tree_order {cells x y} {
    global tree_children tree_cells tree_summary tree_root
    set tree_children [dict create]
    set tree_cells [dict create]
    set tree_summary [dict create]
    set edges [dict create]
    foreach inst $cells {
        lassign [clock_path $inst] port drivers
        set parent $port
        foreach node [concat $drivers [list "[lindex $drivers end] registers"]] {
            if {![dict exists $edges $parent $node]} {
                dict set edges $parent $node 1
                dict lappend tree_children $parent $node
            }
            set parent $node
        }
        dict lappend tree_cells $parent $inst
    }
    set ports [lsort -unique [lmap inst $cells {clock_port $inst}]]
    if {[llength $ports] != 1} {
        flow_fail "one part of a chain takes the clocks $ports"
    }
    set tree_root [lindex $ports 0]
    return [visit_tree $tree_root $x $y]
}

proc port_center {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# the net that a chain's first cell takes: the scan input's, behind the
# buffers that the flow put on the port
proc chain_head {port_name} {
    set net [bterm_net $port_name]
    for {set depth 0} {$depth < 16} {incr depth} {
        set loads [net_loads $net]
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
            break
        }
        set net [output_net [[lindex $loads 0] getInst]]
    }
    return $net
}

# the scan output port, or the input of the buffers that serve it alone
proc chain_tail {port_name} {
    set load [[ord::get_db_block] findBTerm $port_name]
    set net [$load getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]] \
            || [llength [net_loads $net]] + [llength [$net getBTerms]] != 1} {
            break
        }
        set load [input_iterm [$driver getInst]]
        set net [$load getNet]
    }
    return $load
}

# a chain of a stitched layout takes its new order. The buffers that served
# only the old shift paths, the flow's and hold repair's, go with them
proc restitch_chain {chain scan_in scan_out} {
    set block [ord::get_db_block]
    set previous [chain_head $scan_in]
    set tail [chain_tail $scan_out]
    set old_nets [list [[$tail getNet] getName]]
    foreach inst $chain {
        set input [scan_input $inst]
        lappend old_nets [[$input getNet] getName]
        set dont_touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $input disconnect
        $input connect $previous
        $inst setDoNotTouch $dont_touch
        set previous [output_net $inst]
    }
    $tail disconnect
    $tail connect $previous
    foreach name $old_nets {
        set net [$block findNet $name]
        while {$net ne "NULL" && [llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
            set driver [driver_iterm $net]
            if {$driver eq "" || ![is_buffer [$driver getInst]]} {
                break
            }
            set upstream [[input_iterm [$driver getInst]] getNet]
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
            set net $upstream
        }
    }
}

set block [ord::get_db_block]
set geometry [engine_geometry]

set core_cells {}
set apb_cells {}
foreach inst [$block getInsts] {
    if {![is_scan_cell [$inst getMaster]] || [is_spare $inst]} {
        continue
    }
    switch [clock_port $inst] {
        clk {lappend core_cells $inst}
        pclk {lappend apb_cells $inst}
        default {flow_fail "[$inst getName] is clocked by [clock_port $inst]"}
    }
}

# chain 32 takes the southern half of the registers and chain 33 the
# northern half, with the pclk registers first, behind a lockup latch
set total [expr {[llength $core_cells] + [llength $apb_cells]}]
set south_count [expr {$total / 2}]
set by_height [lsort -integer -index 1 [lmap inst $core_cells {list $inst [lindex [inst_center $inst] 1]}]]
set south [lmap entry [lrange $by_height 0 [expr {$south_count - 1}]] {lindex $entry 0}]
set north [lmap entry [lrange $by_height $south_count end] {lindex $entry 0}]
set split_y [lindex [lindex $by_height $south_count] 1]

if {$tree_built} {
    set lockup [$block findInst scan_lockup_33]
    if {$lockup eq "NULL"} {
        flow_fail "no lockup latch scan_lockup_33"
    }
    set south_chain [tree_order $south {*}[port_center {test_scan_in[32]}]]
    set apb_chain [tree_order $apb_cells {*}[port_center {test_scan_in[33]}]]
    lassign [inst_center $lockup] x y
    set north_chain [tree_order $north $x $y]
} else {
    set band_width [dict get $geometry band_width]
    set ::scan_port_registers [port_registers]
    set ::scan_geometry $geometry
    set south_chain [grouped_route_order $south $split_y 0 [dict get $geometry south_y] $band_width 1]
    set north_chain [grouped_route_order $north $split_y [dict get $geometry north_top] \
        [dict get $geometry die_height] $band_width -1]
    set apb_chain [grouped_route_order $apb_cells [dict get $geometry die_height] 0 0 $band_width 1]
}
lassign [pair_synchronizers [list $south_chain $north_chain $apb_chain]] south_chain north_chain apb_chain
set south_chain [fix_chain_end $south_chain]
set north_chain [fix_chain_end $north_chain]

if {$tree_built} {
    set chain [concat $apb_chain [list $lockup] $north_chain]
    restitch_chain $south_chain {test_scan_in[32]} {test_scan_out[32]}
    restitch_chain $chain {test_scan_in[33]} {test_scan_out[33]}
} else {
    connect_chain $south_chain {test_scan_in[32]} {test_scan_out[32]}

    # the latch holds the last pclk bit through the high phase of pclk, so
    # that the first clk register of the chain takes it without a hold race
    set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup_33]
    set last_apb [lindex $apb_chain end]
    [$lockup findITerm CLK] connect [[$last_apb findITerm CLK] getNet]
    $lockup setLocation {*}[inst_center $last_apb]
    $lockup setPlacementStatus PLACED
    set chain [concat $apb_chain [list $lockup] $north_chain]
    connect_chain $chain {test_scan_in[33]} {test_scan_out[33]}
    $lockup setDoNotTouch 1
    global_connect
}

# chain report and map, in shift order from the scan input
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set lengths [list [llength $south_chain] [expr {[llength $apb_chain] + [llength $north_chain]}]]
set mean [expr {$total / 2.0}]
foreach number {32 33} length $lengths {
    set deviation [expr {100.0 * ($length - $mean) / $mean}]
    puts $report [format "chain %d: %d cells (%+.2f%% of the mean)" $number $length $deviation]
    if {abs($deviation) > 5.0} {
        close $report
        flow_fail "scan chain $number is [format %.1f $deviation]% off the mean"
    }
}
puts $report "chain 33: [llength $apb_chain] pclk cells, then the lockup latch scan_lockup_33, then clk cells"
close $report

set map [open $::env(REPORTS_DIR)/scan_chain_map.txt w]
foreach number {32 33} cells [list $south_chain $chain] {
    set position 0
    foreach inst $cells {
        puts $map "$number $position [$inst getName]"
        incr position
    }
}
close $map
set stitch [expr {$tree_built ? "on the tree" : "by location"}]
puts "scan stitch $stitch: chains 32 and 33 of $lengths cells, [llength $apb_cells] of them on pclk"
if {!$tree_built} {
    save_stage 3_scan_stitch
}
