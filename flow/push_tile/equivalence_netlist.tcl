source $::env(COMMON_FLOW_DIR)/util.tcl

foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb

# the scan outputs have no counterpart in the RTL
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match test_scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
set taps {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] && $name ni $taps} {
        lappend taps $name
    }
}
write_verilog -remove_cells $taps $::env(NETLIST)
