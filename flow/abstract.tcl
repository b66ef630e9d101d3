set view $::env(VIEW)
foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
read_db $::env(BLOCK_DATABASE)
set block [ord::get_db_block]
set name [$block getName]

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
    puts "abstract: $name, [llength [$block getBTerms]] pins, written to $::env(VIEW_FILE)"
} else {
    # the input drivers of the block's constraints would be counted into
    # every arc of the model, so the constraints are read without them
    set ::timing_view 1
    read_sdc $::env(BLOCK_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[info exists ::env(BLOCK_SPEF)]} {
        set_propagated_clock [all_clocks]
        read_spef $::env(BLOCK_SPEF)
    } else {
        estimate_parasitics -placement
    }
    write_timing_model -library_name ${name}_$view -cell_name $name $::env(VIEW_FILE)
    puts "timing view: $name at the $view corner, written to $::env(VIEW_FILE)"
}
