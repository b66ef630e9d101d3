source $::env(COMMON_FLOW_DIR)/util.tcl

# clock wires are routed on M4 and above, and M5 stands for them in the
# estimates, because the platform's clock value is far above M5's resistance
set_wire_rc -clock -layer M5

# each macro is clocked MACRO_CLOCK_ADVANCE ps ahead of the registers, so
# that its input hold is met by skew. The tree builder is asked to build this
# pin latency as skew, and it leaves no latency set.
set macro_clock_pins {}
foreach inst [all_macros] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
            lappend macro_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
if {[llength $macro_clock_pins] != 11} {
    flow_fail "expected 11 macro clock pins, found [llength $macro_clock_pins]"
}
set_clock_latency -$::env(MACRO_CLOCK_ADVANCE) $macro_clock_pins
puts "clock tree: [llength $macro_clock_pins] macro clock pins advanced by $::env(MACRO_CLOCK_ADVANCE) ps"
