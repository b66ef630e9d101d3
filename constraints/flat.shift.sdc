# the port budgets count from the engine's own registers, as in the engine's timing
set ::flat_timing 1

source [file join [file dirname [info script]] pic_engine.shift.sdc]

# the macros inside the tiles have typical views only, so their delays take twice the derate of the cells
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
