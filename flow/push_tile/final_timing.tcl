source $::env(COMMON_FLOW_DIR)/util.tcl

set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env([string toupper $corner]_LIBERTY) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(STAGE_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# ASAP7 has one set of extraction rules, so each corner reads the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_FILE)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# paths and limits
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
    > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

# slack by corner
set summary [open $reports/final_summary.txt w]
foreach corner $corners {
    puts $summary [format "%-5s setup wns %7.1f ps, tns %9.1f ps; hold wns %7.1f ps, tns %9.1f ps" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# logic cells and their area, without taps, fill and decap
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$master getName]] ||
        [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
puts $summary [format "cells %d, cell area %.1f um2, core %.3f x %.3f um" $cells $cell_area \
    [microns [$core dx]] [microns [$core dy]]]
close $summary
