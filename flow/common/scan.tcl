# the scan cell that replaces a flip-flop, or "" where there is none
proc scan_twin {master_name} {
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> size flavour]} {
        return SDFH${size}_ASAP7_75t_$flavour
    }
    return ""
}

proc is_scan_cell {master} {
    return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

# spare cells stay out of the swap and off the chains
proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc bterm_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        flow_fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# every flip-flop becomes its scan twin, with the enable on the port
proc scan_swap {enable_port} {
    set db [ord::get_db]
    set enable_net [bterm_net $enable_port]
    set swapped 0
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_spare $inst]} {
            continue
        }
        set master_name [[$inst getMaster] getName]
        set twin_name [scan_twin $master_name]
        if {$twin_name eq ""} {
            if {[regexp {^(DFF|ASYNC|DHL|DLL|SDFL)} $master_name]} {
                lappend missing "[$inst getName] ($master_name)"
            }
            continue
        }
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            flow_fail "no master $twin_name"
        }
        set inst [scan_replace_inst $inst $twin]
        [$inst findITerm SE] connect $enable_net
        incr swapped
    }
    if {[llength $missing] > 0} {
        flow_fail "[llength $missing] sequential cells have no scan twin, such as [lindex $missing 0]"
    }
    puts "scan swap: $swapped flip-flops"
    return $swapped
}

# swapMaster needs like pins, so the flip-flop is built again under its name
proc scan_replace_inst {inst twin} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set replacement [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        set iterm [$replacement findITerm $pin]
        if {$iterm eq "NULL"} {
            flow_fail "[$twin getName] has no pin $pin"
        }
        $iterm connect $net
    }
    $replacement setDoNotTouch $dont_touch
    return $replacement
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# a flip-flop that samples an input port through buffers alone
proc samples_port {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            return 0
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKBUF|CKINV)} $cell]} {
            return 0
        }
        set net [[input_iterm [$driver getInst]] getNet]
    }
    return 0
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# orders the scan cells into chains by location. Each chain owns a stripe of
# the core, goes up its west half and comes down its east half.
proc scan_order {cells chain_count} {
    set placed {}
    foreach inst $cells {
        lassign [inst_center $inst] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set stripe [lrange $placed $first $last]
        set half [expr {[llength $stripe] / 2}]
        set west [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
        set east [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
        lappend chains [lmap entry [concat $west $east] {lindex $entry 0}]
    }
    return $chains
}

# a chain never ends on a flip-flop that samples a port, such as the first
# stage of a synchronizer, because the scan output would then carry a value
# that may not have settled
proc scan_fix_end {chain} {
    set position [expr {[llength $chain] - 1}]
    while {$position >= 0 && [samples_port [lindex $chain $position]]} {
        incr position -1
    }
    if {$position < 0} {
        flow_fail "every cell of a chain samples a port"
    }
    set last [lindex $chain $position]
    set chain [lreplace $chain $position $position]
    lappend chain $last
    return $chain
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
                $iterm connect $net
            }
            return $net
        }
    }
    flow_fail "[$inst getName] has no output"
}

# the RTL ties the scan outputs low. The tie cell goes, and the port, or the
# buffer that drives it, takes the last cell of the chain instead.
proc scan_connect_output {port_name source_net} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    set net [$bterm getNet]
    set load ""
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            break
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match TIE* $cell]} {
            if {$load eq ""} {
                $bterm disconnect
                $bterm connect $source_net
            } else {
                $load disconnect
                $load connect $source_net
            }
            if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy [$driver getInst]
                odb::dbNet_destroy $net
            }
            return
        }
        if {![regexp {^(BUF|HB|CKBUF)} $cell]} {
            flow_fail "$port_name is driven by $cell, not by a tie cell"
        }
        set load [input_iterm [$driver getInst]]
        set net [$load getNet]
    }
    flow_fail "$port_name: no tie cell behind the port"
}

# stitches the chains by location, numbered from first_chain in the port
# names; returns the chain lengths
proc scan_stitch {in_pattern out_pattern chain_count {first_chain 0}} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_scan_cell [$inst getMaster]] && ![is_spare $inst]} {
            lappend cells $inst
        }
    }
    if {[llength $cells] < $chain_count} {
        flow_fail "only [llength $cells] scan cells"
    }
    set lengths {}
    set chain $first_chain
    foreach order [scan_order $cells $chain_count] {
        set order [scan_fix_end $order]
        set previous [bterm_net [format $in_pattern $chain]]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst]
        }
        scan_connect_output [format $out_pattern $chain] $previous
        lappend lengths [llength $order]
        incr chain
    }
    return $lengths
}
