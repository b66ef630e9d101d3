proc gated_registers {gate} {
    set registers {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend registers [$iterm getInst]
        }
    }
    return $registers
}

# registers and clock gates behind the combinational logic of a net, in one
# direction. Nets wider than a bus enable are left out, so the scan enable
# and the resets do not pull in the whole design
proc registers_beside {nets direction} {
    set found [dict create]
    set seen [dict create]
    set pending $nets
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen $net] || [llength [$net getITerms]] > 600} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            if {[$master isBlock]} {
                continue
            }
            if {[$master isSequential]} {
                dict set found $inst 1
                continue
            }
            foreach other [$inst getITerms] {
                if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend pending [$other getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

# registers on the paths of the core clock's ports. The test enables are
# held in every sign-off mode and the tiles' own scan ports reach no register
proc port_registers {} {
    set block [ord::get_db_block]
    set port_nets {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name in {clk pclk presetn test_mode test_scan_en} || [regexp {^apb_} $name]} {
            continue
        }
        if {[regexp {^test_scan_(in|out)\[([0-9]+)\]$} $name -> side chain] && $chain < 32} {
            continue
        }
        lappend port_nets [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]]
    }
    set registers [dict create]
    foreach direction {forward backward} {
        set nets [lmap entry $port_nets {
            if {[lindex $entry 1] ne $direction} continue
            lindex $entry 0
        }]
        foreach inst [registers_beside $nets $direction] {
            dict set registers $inst 1
        }
    }
    return $registers
}

# clock branch of a sink of the core clock, a clock gate or a register.
# A sink joins the port branch or the rest of the band, or the corridor
# branch of its column. Clock gates and plain registers of a branch hang
# on separate roots, because the tree builder does not balance the trees
# behind the gates against the registers beside them
proc clock_group {inst port_registers geometry} {
    set gate [string match ICG* [[$inst getMaster] getName]]
    set members [expr {$gate ? [gated_registers $inst] : [list $inst]}]
    set on_port_path 0
    foreach member $members {
        if {[dict exists $port_registers $member]} {
            set on_port_path 1
        }
    }
    set band_width [dict get $geometry band_width]
    set middle_y [expr {[dict get $geometry die_height] / 2}]
    set column_pitch [dict get $geometry column_pitch]
    lassign [inst_center $inst] x y
    if {$x < $band_width} {
        set group [expr {$on_port_path ? "ports" : "band"}]
    } else {
        set group [expr {$y < $middle_y ? "south" : "north"}]_[expr {min(3, ($x - $band_width) / $column_pitch)}]
    }
    if {!$gate} {
        append group _plain
    }
    return $group
}
