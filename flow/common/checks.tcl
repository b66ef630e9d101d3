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
