source $::env(COMMON_FLOW_DIR)/util.tcl
source $::env(COMMON_FLOW_DIR)/scan.tcl

define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ENGINE_ESTIMATES_TCL)

# every start cell keeps its place and status
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] [$net isDoNotTouch]
}

# the filler masters, for the fill after routing
set fillers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set fillers [[$inst getMaster] getName] 1
    }
}
set filler_file [open $::env(ECO_REPORTS)/eco_fillers.txt w]
puts $filler_file [lsort [dict keys $fillers]]
close $filler_file
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
puts "eco: start layout on global routes"
report_worst_slack -max
report_worst_slack -min

source $::env(ECO_EDITS)
set report [open $::env(ECO_REPORTS)/eco_edits.txt w]

# nets whose wiring no longer reaches their pins
set touched [dict create]
proc touch {net} {
    global touched
    dict set touched [$net getName] 1
}

# the net of each leaf in the start layout. A port gets a buffer of its own,
# so that the new logic loads neither the port nor the net that the port's
# registers take behind their buffer or hold cell
proc leaf_net {kind args} {
    global block
    switch $kind {
        register - instance {
            lassign $args name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                flow_fail "eco: no cell $name in the start layout"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${name}_$pin"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set port_net [bterm_net [lindex $args 0]]
            set buffer [odb::dbInst_create $block [$::db findMaster BUFx2_ASAP7_75t_R] \
                "$::env(ECO_PREFIX)_port_$::port_count"]
            incr ::port_count
            lappend ::new_cells $buffer
            [$buffer findITerm A] connect $port_net
            set net [odb::dbNet_create $block "[$buffer getName]_net"]
            [$buffer findITerm Y] connect $net
            return $net
        }
        net {
            set net [$block findNet [lindex $args 0]]
            if {$net eq "NULL"} {
                flow_fail "eco: no net [lindex $args 0] in the start layout"
            }
            return $net
        }
        constant {
            set value [lindex $args 0]
            set master [expr {$value eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set inst [odb::dbInst_create $block [$::db findMaster $master] "$::env(ECO_PREFIX)_tie_$::tie_count"]
            incr ::tie_count
            lappend ::new_cells $inst
            set net [odb::dbNet_create $block "[$inst getName]_net"]
            [$inst findITerm [expr {$value eq "1" ? "H" : "L"}]] connect $net
            return $net
        }
    }
    flow_fail "eco: unknown leaf kind $kind"
}

set tie_count 0
set port_count 0
set new_cells {}
set nets [dict create]
foreach leaf $eco_leaves {
    set name [lindex $leaf 0]
    set net [leaf_net {*}[lrange $leaf 1 end]]
    dict set nets $name $net
    touch $net
}

proc eco_net {name} {
    global nets block
    if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $nets $name]
}

# cells of the new cones
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        flow_fail "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [eco_net $net_name]
    }
    lappend new_cells $inst
}

# new registers as scan cells
set new_registers {}
foreach register $eco_new_registers {
    lassign $register name master_name data output output_net peers peer_kind
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
        flow_fail "eco: no scan twin for $master_name"
    }
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    [$inst findITerm D] connect [eco_net $data]
    [$inst findITerm $output] connect [eco_net $output_net]
    set peer_insts [lmap peer $peers {
        set found [$block findInst $peer]
        if {$found eq "NULL"} {
            flow_fail "eco: no peer $peer"
        }
        set found
    }]
    lappend new_registers [list $inst $peer_insts $peer_kind]
    lappend new_cells $inst
}

# changed registers take their new data. What only the old data used goes
set old_nets {}
foreach register $eco_changed_registers {
    lassign $register name data
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        flow_fail "eco: no register $name"
    }
    set input [$inst findITerm D]
    lappend old_nets [$input getNet]
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $input disconnect
    $input connect [eco_net $data]
    $inst setDoNotTouch $dont_touch
}

set removed {}
proc sweep {net} {
    global removed block
    if {$net eq "NULL"} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} [$master getName]]} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach name [lsort -unique $inputs] {
        set input [$block findNet $name]
        if {$input ne "NULL"} {
            touch $input
            sweep $input
        }
    }
}
foreach name [lmap net $old_nets {$net getName}] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        sweep $net
    }
}
set touched [dict filter $touched script {name value} {expr {[$block findNet $name] ne "NULL"}}]

# each new cell starts at the mean of the start cells it connects to, or of
# new cells already seated, and the legalizer then finds it a free site
proc seat {inst seated} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ([dict exists $seated $neighbour] == 0 \
                && [$neighbour getPlacementStatus] eq "NONE")} {
                continue
            }
            lassign [inst_center $neighbour] nx ny
            set x [expr {$x + $nx}]
            set y [expr {$y + $ny}]
            incr count
        }
    }
    if {$count == 0} {
        return 0
    }
    $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
    $inst setPlacementStatus PLACED
    return 1
}
set waiting $new_cells
set seated [dict create]
for {set round 0} {$round < 64 && [llength $waiting] > 0} {incr round} {
    set left {}
    foreach inst $waiting {
        if {[seat $inst $seated]} {
            dict set seated $inst 1
        } else {
            lappend left $inst
        }
    }
    if {[llength $left] == [llength $waiting]} {
        break
    }
    set waiting $left
}
if {[llength $waiting] > 0} {
    flow_fail "eco: [llength $waiting] new cells connect to nothing placed"
}

# the start cells are locked while the new ones are legalized
proc lock_start_cells {} {
    global block start_status
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc unlock_start_cells {} {
    global block start_status
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name]} {
            $inst setPlacementStatus [dict get $start_status $name]
        }
    }
}
lock_start_cells
detailed_placement
unlock_start_cells

# clock leaves of the start layout by branch, with the centre of their sinks
set leaf_sinks [dict create]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![is_scan_cell [$inst getMaster]]} {
        continue
    }
    dict lappend leaf_sinks [[$clock_pin getNet] getName] $inst
}
proc leaf_branch {name} {
    if {[regexp {^clknet_leaf_[0-9]+_(.+)$} $name -> branch]} {
        return $branch
    }
    return $name
}
set leaf_centres [dict create]
dict for {leaf sinks} $leaf_sinks {
    set x 0
    set y 0
    foreach inst $sinks {
        lassign [inst_center $inst] ix iy
        incr x $ix
        incr y $iy
    }
    dict set leaf_centres $leaf [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# a new register that samples a port takes the leaf that drives most of the
# registers sampling that port, so that the port registers keep their common
# arrival. Any other takes the nearest leaf of its peers' branch that has
# taken fewer than ECO_LEAF_SINKS new sinks, so that no leaf's arrival moves
# much. It goes into the scan chain just ahead of the nearest register on that
# leaf, so that its shift paths stay on one leaf. It takes that register's
# scan enable net too
proc nearest {inst candidates} {
    lassign [inst_center $inst] x y
    set best ""
    set best_distance -1
    foreach candidate $candidates {
        lassign [inst_center $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}
set leaf_added [dict create]
set chain_followers {}
foreach entry $new_registers {
    lassign $entry inst peers kind
    set by_leaf [dict create]
    foreach peer $peers {
        dict lappend by_leaf [[[$peer findITerm CLK] getNet] getName] $peer
    }
    set main_leaf ""
    dict for {leaf members} $by_leaf {
        if {$main_leaf eq "" || [llength $members] > [llength [dict get $by_leaf $main_leaf]]} {
            set main_leaf $leaf
        }
    }
    if {$kind eq "port"} {
        set leaf $main_leaf
    } else {
        lassign [inst_center $inst] x y
        set leaf ""
        set best_distance -1
        dict for {candidate centre} $leaf_centres {
            if {[leaf_branch $candidate] ne [leaf_branch $main_leaf]
                || ([dict exists $leaf_added $candidate] && [dict get $leaf_added $candidate] >= $::env(ECO_LEAF_SINKS))} {
                continue
            }
            set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set leaf $candidate
                set best_distance $distance
            }
        }
        if {$leaf eq ""} {
            flow_fail "eco: no leaf of branch [leaf_branch $main_leaf] left for [$inst getName]"
        }
    }
    dict incr leaf_added $leaf
    set followers [lmap sink [dict get $leaf_sinks $leaf] {
        expr {[regexp {\.stage[12]_q|scan_lockup} [$sink getName]] || [$sink findITerm SI] eq "NULL" ? [continue] : $sink}
    }]
    set peer [nearest $inst $followers]
    [$inst findITerm SE] connect [[$peer findITerm SE] getNet]
    touch [[$peer findITerm SE] getNet]
    set clock [$block findNet $leaf]
    [$inst findITerm CLK] connect $clock
    touch $clock
    lappend chain_followers [$peer getName]
    set peer_input [$peer findITerm SI]
    set chain_net [$peer_input getNet]
    [$inst findITerm SI] connect $chain_net
    touch $chain_net
    set dont_touch [$peer isDoNotTouch]
    $peer setDoNotTouch 0
    $peer_input disconnect
    $peer_input connect [output_net $inst]
    $peer setDoNotTouch $dont_touch
    puts $report "register [$inst getName]: clock [$clock getName], scan ahead of [$peer getName]"
}
global_connect

# a net that reaches a new cell, or lost a pin, is routed again whole
proc clear_wires {} {
    global block start_status touched
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
clear_wires
global_route -end_incremental
estimate_parasitics -global_routing

# the ends that the change made or moved: data and scan inputs of the new
# registers, data of the changed ones, and the scan input behind each new one
set ends {}
foreach entry $new_registers {
    set inst [lindex $entry 0]
    lappend ends "[$inst getName]/D" "[$inst getName]/SI"
}
foreach register $eco_changed_registers {
    lappend ends "[lindex $register 0]/D"
}
foreach name $chain_followers {
    lappend ends "$name/SI"
}

proc end_slack {pin kind} {
    set slack [get_property [get_pins $pin] slack_$kind]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e9
    }
    return $slack
}

proc report_ends {title} {
    global ends report
    set worst_setup 1e9
    set worst_hold 1e9
    foreach pin $ends {
        set setup [end_slack $pin max]
        set hold [end_slack $pin min]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold [expr {min($worst_hold, $hold)}]
    }
    puts $report [format "%s: %d ends, worst setup %.1f ps, worst hold %.1f ps" $title [llength $ends] $worst_setup $worst_hold]
    puts [format "eco: %s: %d ends, worst setup %.1f ps, worst hold %.1f ps" $title [llength $ends] $worst_setup $worst_hold]
    return [list $worst_setup $worst_hold]
}
report_ends "placed, global routes"
report_worst_slack -max
report_worst_slack -min

# slew, load and fanout of the new nets. Every start cell and net is left as
# it is, so the repair buffers and sizes new logic alone
proc hold_start {value} {
    global block start_status start_nets
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} {
            $inst setDoNotTouch $value
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $start_nets $name]} {
            $net setDoNotTouch [expr {$value || [dict get $start_nets $name]}]
        }
    }
}
hold_start 1
lock_start_cells
global_route -start_incremental
repair_design
detailed_placement
unlock_start_cells
hold_start 0
clear_wires
global_route -end_incremental
estimate_parasitics -global_routing
report_ends "after the repair of the new nets"

# hold of the new ends, mended with delay cells ahead of each end that
# misses the margin, a few rounds on the global routes. Nothing else is
# repaired, so the start cells keep their sizes
proc hold_cell {deficit} {
    foreach {limit cell} {6 HB1xp67_ASAP7_75t_R 12 HB2xp67_ASAP7_75t_R 20 HB3xp67_ASAP7_75t_R} {
        if {$deficit <= $limit} {
            return $cell
        }
    }
    return HB4xp67_ASAP7_75t_R
}
# the delay goes on the worst hold path at the input pin nearest its end
# that has the setup slack to take it, so that a short path and a long one
# into the same end are told apart
proc hold_pin {end deficit} {
    set path [find_timing_paths -path_delay min -to [get_pins $end] -group_path_count 1]
    foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} {
            continue
        }
        if {[end_slack [get_full_name $pin] max] > $deficit + 60} {
            return [get_full_name $pin]
        }
    }
    return ""
}
set hold_cells 0
for {set round 0} {$round < 6} {incr round} {
    set missing {}
    foreach pin $ends {
        set slack [end_slack $pin min]
        if {$slack < $::env(HOLD_SLACK_MARGIN)} {
            lappend missing $pin [expr {$::env(HOLD_SLACK_MARGIN) - $slack}]
        }
    }
    if {[llength $missing] == 0} {
        break
    }
    global_route -start_incremental
    foreach {end deficit} $missing {
        set pin [hold_pin $end $deficit]
        if {$pin eq ""} {
            puts $report [format "end %s: hold %.1f ps short, and no pin on its path has the setup slack" $end $deficit]
            continue
        }
        puts $report [format "hold cell %s at %s for %s: hold %.1f ps short, setup slack %.1f ps" \
            [hold_cell $deficit] $pin $end $deficit [end_slack $pin max]]
        insert_buffer -buffer_cell [hold_cell $deficit] -load_pins [get_pins $pin] \
            -buffer_name $::env(ECO_PREFIX)_hold -net_name $::env(ECO_PREFIX)_hold_net
        incr hold_cells
    }
    lock_start_cells
    detailed_placement
    unlock_start_cells
    clear_wires
    global_route -end_incremental
    estimate_parasitics -global_routing
}
check_placement
lassign [report_ends "after $hold_cells hold cells"] worst_setup worst_hold
foreach pin $ends {
    if {[end_slack $pin max] < 0 || [end_slack $pin min] < $::env(HOLD_SLACK_MARGIN)} {
        puts $report [format "end %s: setup %.1f ps, hold %.1f ps" $pin [end_slack $pin max] [end_slack $pin min]]
    }
}
report_worst_slack -max
report_worst_slack -min
report_tns

# the top's chains as they now run, in the flow's report and map formats
proc chain_next {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
        set following {}
        foreach current $nets {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend found port
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup* [$inst getName]])} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend following [output_net $inst]
                }
            }
        }
        set nets $following
    }
    if {[llength $found] != 1} {
        flow_fail "eco: a shift path from [$net getName] reaches [llength $found] scan inputs or ports"
    }
    return [lindex $found 0]
}
set chains [dict create]
foreach number {32 33} {
    set cells {}
    set net [bterm_net "test_scan_in\[$number\]"]
    while {1} {
        set next [chain_next $net]
        if {$next eq "port"} {
            break
        }
        lappend cells $next
        set net [output_net $next]
    }
    dict set chains $number $cells
}
set lengths [dict map {number cells} $chains {
    llength [lmap inst $cells {expr {[string match scan_lockup* [$inst getName]] ? [continue] : $inst}}]
}]
set mean [expr {([dict get $lengths 32] + [dict get $lengths 33]) / 2.0}]
set chain_report [open $::env(ECO_REPORTS)/scan_chains.txt w]
dict for {number length} $lengths {
    puts $chain_report [format "chain %d: %d cells (%+.2f%% of the mean)" $number $length \
        [expr {100.0 * ($length - $mean) / $mean}]]
}
set pclk_cells 0
foreach inst [dict get $chains 33] {
    if {[string match scan_lockup* [$inst getName]]} {
        break
    }
    incr pclk_cells
}
puts $chain_report "chain 33: $pclk_cells pclk cells, then the lockup latch scan_lockup_33, then clk cells"
close $chain_report
set chain_map [open $::env(ECO_REPORTS)/scan_chain_map.txt w]
dict for {number cells} $chains {
    set position 0
    foreach inst $cells {
        puts $chain_map "$number $position [$inst getName]"
        incr position
    }
}
close $chain_map
puts "eco: chains 32 and 33 of [dict values $lengths] cells"

# what changed
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
        incr added
        puts $report "added [$inst getName] [[$inst getMaster] getName]"
    }
}
foreach entry $removed {
    puts $report "removed $entry"
}
puts $report "touched nets [dict size $touched]"
close $report
puts [format "eco: %d cells added, %d removed, %d nets touched" $added [llength $removed] [dict size $touched]]

write_db $::env(ECO_OUTPUT)
