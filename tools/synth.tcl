# gatesyn script for one hardened level, driven by tools/tools.mk
set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)

set_thread_count $::env(NUM_CORES)

# slow corner, every threshold flavour, macros last
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

set rtl_options {}
foreach parameter [split [string trim $::env(SYNTH_PARAMETERS)]] {
    if {$parameter ne ""} {
        lappend rtl_options -parameter $parameter
    }
}
read_rtl -top $top -ignore_assertions {*}$rtl_options {*}$::env(SYNTH_SOURCES)

# registers pair by name and hold the source's value, so that the sign-off
# rtl check and the paired equivalence check can follow every one of them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# kept by name for the constraints and for test
set kept_cells {}
foreach cell [delete_from_list [get_cells -hierarchical *] [all_registers -cells]] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend kept_cells $cell
    }
}
foreach pattern $::env(SYNTH_KEEP_CELLS) {
    set kept_cells [concat $kept_cells [get_cells -hierarchical $pattern]]
}
set_dont_touch $kept_cells
puts "kept cells: [llength $kept_cells]"

synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_delay max -group_path_count 20 > $out/paths.txt
