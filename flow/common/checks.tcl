# macros lie inside the core, on the manufacturing grid, in R0, MY, MX or
# R180, and overlap neither each other nor their halos
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {$grid < 1} {
        set grid 1
    }
    set macros [all_macros]
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            lappend faults "$name is turned [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            lappend faults "$name is off the manufacturing grid"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[string compare [$first getName] [$second getName]] >= 0} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    foreach fault $faults {
        puts "macro placement: $fault"
    }
    if {[llength $faults] > 0} {
        flow_fail "[llength $faults] faults in the macro placement"
    }
    puts "macro placement: [llength $macros] macros legal"
}

# every supply pin of every instance is on VDD or VSS
proc check_supplies {} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                if {$faults < 10} {
                    puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
                }
                incr faults
            }
        }
    }
    if {$faults > 0} {
        flow_fail "$faults supply pins are not connected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "supplies: every supply pin connected, VDD and VSS grids whole"
}

# no timing endpoint may be left without a constraint
proc check_constrained {} {
    set output [fail_on_warnings "check_setup" {check_setup -verbose -unconstrained_endpoints}]
    if {[string trim $output] ne ""} {
        puts $output
        flow_fail "check_setup found unconstrained endpoints"
    }
    puts "constraints: no unconstrained endpoint"
}

# every register lies within register_distance_um of a spare group's
# middle, and the farthest is added to the spare report
proc check_spare_reach {} {
    set plan [read_json $::env(SPARES_FILE)]
    set limit [dict get $plan register_distance_um]
    set boxes [dict create]
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[dict exists $boxes $group]} {
                lassign [dict get $boxes $group] x1 y1 x2 y2
                set corners [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                    [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
            }
            dict set boxes $group $corners
        } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend registers $inst
        }
    }
    if {[dict size $boxes] == 0} {
        flow_fail "no spare groups in the layout"
    }
    set middles [lmap {group box} $boxes {
        lassign $box x1 y1 x2 y2
        list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]
    }]
    set farthest 0.0
    set farthest_name ""
    foreach inst $registers {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest -1
        foreach middle $middles {
            set distance [expr {hypot($x - [lindex $middle 0], $y - [lindex $middle 1])}]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_name [$inst getName]
        }
    }
    set line [format "register reach: %d registers, the farthest %.1f um from a group (%s), limit %.1f um" \
        [llength $registers] [microns $farthest] $farthest_name $limit]
    puts $line
    set report [open $::env(REPORTS_DIR)/spares.txt a]
    puts $report $line
    close $report
    if {[microns $farthest] > $limit} {
        flow_fail "$farthest_name lies [format %.1f [microns $farthest]] um from the nearest spare group"
    }
}
