source $::env(ENGINE_FLOW_DIR)/geometry.tcl

# the core reset reaches registers in the band and in both corridors. Left to
# the repair as one net, its buffers zigzag between the two corridors, so
# each corridor gets a buffer of its own at its west end, and the repair
# then buffers each corridor's net along it
set block [ord::get_db_block]
set geometry [engine_geometry]
set bypass [$block findInst u_rst_sync_core.u_bypass]
if {$bypass eq "NULL"} {
    flow_fail "the core reset's bypass gate u_rst_sync_core.u_bypass is missing"
}
set reset_net ""
set nets [list [[$bypass findITerm Y] getNet]]
for {set level 0} {$level < 3 && $reset_net eq ""} {incr level} {
    set next {}
    foreach net $nets {
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            foreach output [[$load getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                    if {[llength [[$output getNet] getITerms]] > 8} {
                        set reset_net [$output getNet]
                    }
                }
            }
        }
    }
    set nets $next
}
if {$reset_net eq ""} {
    flow_fail "the core reset net behind u_rst_sync_core.u_bypass was not found"
}

# the hook is sourced inside a procedure, so the split's places are global
set ::band_edge [dict get $geometry band_width]
set ::middle [expr {[dict get $geometry die_height] / 2}]
set ::south_y [expr {[dict get $geometry south_y] / 2}]
set ::north_y [expr {([dict get $geometry north_top] + [dict get $geometry die_height]) / 2}]

# an inverter of the reset that fans out as widely moves to the band's edge
# and gets the same split
proc split_reset {net} {
    global band_edge middle south_y north_y
    set corridors [dict create south {} north {}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getITerms]] > 8} {
                $inst setLocation $band_edge $middle
                split_reset $output
                continue
            }
        }
        lassign [$inst getLocation] x y
        if {$x < $band_edge} {
            continue
        }
        set side [expr {$y < $middle ? "south" : "north"}]
        dict lappend corridors $side [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
    foreach side {south north} {
        set pins [dict get $corridors $side]
        if {[llength $pins] == 0} {
            continue
        }
        set y [expr {$side eq "south" ? $south_y : $north_y}]
        set name [regsub -all {[^A-Za-z0-9]} [$net getName] _]
        insert_buffer -load_pins $pins -buffer_cell $::env(RESET_BUFFER) \
            -location [list [microns $band_edge] [microns $y]] \
            -buffer_name reset_${side}_$name -net_name reset_${side}_$name
        puts "core reset: [llength $pins] loads of [$net getName] in the $side corridor behind their own buffer"
    }
}

split_reset $reset_net
