source [file join [file dirname [info script]] pic_engine.bist.sdc]

# every collar selects its controller for the whole run, and the value is set on the kept buffer
# behind the select register because that register gives only an inverted output
set_case_analysis 1 [get_pins -hierarchical *u_bist_sel_buf/Y]

# the macros inside the tiles have typical views only, so their delays take twice the derate of the cells
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
