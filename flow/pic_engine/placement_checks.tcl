source $::env(ENGINE_FLOW_DIR)/geometry.tcl
source $::env(COMMON_FLOW_DIR)/scan.tcl
source $::env(COMMON_FLOW_DIR)/checks.tcl

global_connect
check_supplies
check_macros
check_placement -verbose
check_constrained
check_spare_reach

# metal revision cells fixed side by side in one row, ties at the ends
set block [ord::get_db_block]
set previous ""
foreach name [list tie_high bit0 bit1 bit2 bit3 bit4 bit5 bit6 bit7 tie_low] {
    set inst [$block findInst u_apb.u_metal_revision.u_$name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
        flow_fail "metal revision cell u_$name is missing, not fixed or not dont_touch"
    }
    set box [$inst getBBox]
    if {$previous ne "" && ([$box xMin] != [$previous xMax] || [$box yMin] != [$previous yMin])} {
        flow_fail "metal revision cell u_$name does not follow the one before it in its row"
    }
    set previous $box
}
puts "metal revision: ten cells fixed side by side in one row"

# keep-out, column gaps and tap windows
set geometry [engine_geometry]
set edge [dict get $geometry keepout_edge]
set tile_width [dict get $geometry tile_width]
lassign [dict get $geometry channel] channel_bottom channel_top
set columns [dict get $geometry columns]
set faults {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    lassign [inst_center $inst] x y
    set name [$inst getName]
    if {$x < $edge && $y < $edge} {
        lappend faults "$name lies in the keep-out"
    }
    if {$y > [dict get $geometry south_y] && $y < [dict get $geometry north_top]} {
        for {set column 0} {$column < 3} {incr column} {
            if {$x > [lindex $columns $column] + $tile_width && $x < [lindex $columns [expr {$column + 1}]]} {
                lappend faults "$name lies in the gap east of column $column"
            }
        }
    }
    if {$y > $channel_bottom && $y < $channel_top && $x > [dict get $geometry band_width]} {
        set in_window 0
        foreach window [dict get $geometry tap_windows] {
            if {$x > [lindex $window 0] && $x < [lindex $window 2]} {
                set in_window 1
            }
        }
        if {!$in_window} {
            lappend faults "$name lies in the central channel"
        } elseif {![string match clkbuf* $name]} {
            lappend faults "$name lies in a tap window but is no clock tree buffer"
        }
    }
}
foreach fault [lrange $faults 0 19] {
    puts "floorplan: $fault"
}
if {[llength $faults] > 0} {
    flow_fail "[llength $faults] cells break the floorplan"
}
puts "floorplan: keep-out, column gaps and central channel free of cells"

# loads behind buffers and inverters
proc loads_behind_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend pending [[driver_iterm_of $inst] getNet]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc driver_iterm_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    flow_fail "[$inst getName] has no output"
}

# next scan load of a net
proc next_in_chain {net} {
    set next {}
    foreach load [loads_behind_buffers $net] {
        if {![string match *dbITerm $load]} {
            if {[string match test_scan_out* $load]} {
                lappend next $load
            }
        } elseif {[[$load getMTerm] getName] eq "SI" || ([[$load getMTerm] getName] eq "D"
                  && [string match scan_lockup_* [[$load getInst] getName]])} {
            lappend next $load
        }
    }
    if {[llength $next] != 1} {
        flow_fail "a scan path branches or ends: [llength $next] scan loads"
    }
    return [lindex $next 0]
}

# top chains and tile chains
set block [ord::get_db_block]
set chained 0
foreach chain {32 33} {
    set load [next_in_chain [[$block findBTerm "test_scan_in\[$chain\]"] getNet]]
    set cells 0
    while {![string match test_scan_out* $load]} {
        incr cells
        if {$cells > 100000} {
            flow_fail "scan chain $chain loops"
        }
        set load [next_in_chain [[driver_iterm_of [$load getInst]] getNet]]
    }
    if {$load ne "test_scan_out\[$chain\]"} {
        flow_fail "scan chain $chain ends on $load"
    }
    incr chained $cells
    puts "scan: chain $chain holds $cells cells from port to port"
}
set scan_cells 0
foreach inst [$block getInsts] {
    if {[is_scan_cell [$inst getMaster]] && ![is_spare $inst]} {
        incr scan_cells
    }
}
if {$chained != $scan_cells + 1} {
    flow_fail "the top chains hold $chained cells, but there are $scan_cells scan cells and one lockup latch"
}
dict for {number tile} [engine_tiles] {
    for {set chain 0} {$chain < 4} {incr chain} {
        set port [expr {4 * $number + $chain}]
        set pins [lmap load [loads_behind_buffers [[$block findBTerm "test_scan_in\[$port\]"] getNet]] {
            expr {[string match test_scan* $load] ? $load : "[[$load getInst] getName]/[[$load getMTerm] getName]"}
        }]
        if {$pins ne [list "[$tile getName]/test_scan_in\[$chain\]"]} {
            flow_fail "test_scan_in\[$port\] reaches $pins"
        }
        set output [$tile findITerm "test_scan_out\[$chain\]"]
        if {[loads_behind_buffers [$output getNet]] ne [list "test_scan_out\[$port\]"]} {
            flow_fail "[$tile getName]/test_scan_out\[$chain\] does not reach test_scan_out\[$port\]"
        }
    }
}
puts "scan: 32 tile chains reach their ports, the top chains hold all $scan_cells scan cells"

save_stage 3_detail_place
