source $::env(COMMON_FLOW_DIR)/util.tcl
source $::env(COMMON_FLOW_DIR)/scan.tcl

set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env([string toupper $corner]_LIBERTY) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(STAGE_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF_FILE)
    }
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]
        && ![is_spare $inst]}]
}

# the timing pin of an instance pin, with the brackets of bus names escaped
proc timing_pin {inst pin_name} {
    set pin [get_pins -quiet [string map {\[ \\[ \] \\]} [$inst getName]/$pin_name]]
    if {[llength $pin] != 1} {
        flow_fail "no timing pin for [$inst getName]/$pin_name"
    }
    return $pin
}

# the registers that a port meets through logic alone, since every input is
# registered at the pin and every output comes from a register
proc port_registers {bterm} {
    set found {}
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_register $inst]} {
                    lappend found $inst
                    continue
                }
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                foreach other [$inst getITerms] {
                    if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets [lsort -unique $next]
    }
    return [lsort -unique $found]
}

# register clock pins, and those of the registers on each interface's ports
set block [ord::get_db_block]
set registers [dict create]
set macro_pins {}
foreach inst [$block getInsts] {
    if {[is_register $inst]} {
        dict set registers [$inst getName]/CLK [timing_pin $inst CLK]
    }
}
foreach inst [all_macros] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
            lappend macro_pins [timing_pin $inst [[$iterm getMTerm] getName]]
        }
    }
}
set interfaces {
    reset {rst_n}
    row_bus {in_valid in_kind* in_data* in_last}
    credits {credit_field credit_block}
    egress {out_valid out_kind* out_data* out_last out_credit}
    bist {bist_start bist_sel* bist_done bist_pass bist_fail_addr*}
    status {idle count_overflow outside}
    scan {test_scan_in* test_scan_out*}
}
set port_registers [dict create]
dict for {interface patterns} $interfaces {
    set found [dict create]
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                foreach inst [port_registers $bterm] {
                    dict set found [$inst getName]/CLK 1
                }
            }
        }
    }
    dict set port_registers $interface [dict keys $found]
}

# every pin on the tree's nets, for its slew
set tree_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            lappend tree_pins [timing_pin [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
}
if {[llength $tree_pins] < [dict size $registers]} {
    flow_fail "only [llength $tree_pins] pins on clock nets for [dict size $registers] registers"
}

# arrivals, skew and slew by corner
set report [open $::env(CLOCK_REPORT) w]
puts $report "clock clk, [dict size $registers] registers, [llength $macro_pins] macro clock pins, [llength $tree_pins] tree pins"
puts $report ""
puts $report [format "%-8s %10s %10s %10s %8s %10s %10s" corner "min ps" "mean ps" "max ps" "skew ps" "macro ps" "slew ps"]
set interface_lines {}
foreach corner $corners {
    set arrivals {}
    dict for {name pin} $registers {
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} {
            flow_fail "no clock arrival at $name"
        }
        dict set arrivals $name $arrival
    }
    set values [dict values $arrivals]
    set average [mean $values]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]

    # the macros' advance on the mean of all registers
    set advances {}
    foreach pin $macro_pins {
        lappend advances [expr {$average - [clock_arrival $pin $corner]}]
    }

    set worst_slew 0.0
    foreach pin $tree_pins {
        with_output_to_variable text {report_slews -corner $corner -digits 3 $pin}
        foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
            set worst_slew [expr {max($worst_slew, $value)}]
        }
    }
    puts $report [format "%-8s %10.1f %10.1f %10.1f %8.1f %10s %10.1f" $corner $earliest $average $latest \
        [expr {$latest - $earliest}] [format "%.0f-%.0f" [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]] \
        $worst_slew]

    dict for {interface pins} $port_registers {
        set offsets {}
        foreach name $pins {
            if {[dict exists $arrivals $name]} {
                lappend offsets [expr {[dict get $arrivals $name] - $average}]
            }
        }
        if {[llength $offsets] == 0} {
            continue
        }
        lappend interface_lines [format "%-8s %-10s %5d %10.1f %10.1f" $corner $interface [llength $offsets] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
}
puts $report ""
puts $report "macro ps is the macros' clock advance on the register mean, slew ps the largest at any tree pin"
puts $report ""
puts $report [format "%-8s %-10s %5s %10s %10s" corner interface count "early ps" "late ps"]
foreach line $interface_lines {
    puts $report $line
}
close $report
