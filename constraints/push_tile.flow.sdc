set clk_period 1000

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have typical views only, so their delays take twice the derate of the cells
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# drivers and loads
set_load 4 [all_outputs]

# a timing view must be written without input drivers, or every arc of the view includes the driver
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port_delay [expr {0.6 * $clk_period}]

# engine reset, already synchronized in the engine and registered at the pin
set_input_delay {*}$core -max $port_delay [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# row-bus words and credits
set row_bus [get_ports {in_valid in_kind* in_data* in_last}]
set_input_delay {*}$core -max $port_delay $row_bus
set_input_delay {*}$core -min 0 $row_bus
set credits [get_ports {credit_field credit_block}]
set_output_delay {*}$core -max $port_delay $credits
set_output_delay {*}$core -min 0 $credits

# egress words
set egress [get_ports {out_valid out_kind* out_data* out_last}]
set_output_delay {*}$core -max $port_delay $egress
set_output_delay {*}$core -min 0 $egress
set_input_delay {*}$core -max $port_delay [get_ports out_credit]
set_input_delay {*}$core -min 0 [get_ports out_credit]

# bist control and results
set bist_in [get_ports {bist_start bist_sel*}]
set_input_delay {*}$core -max $port_delay $bist_in
set_input_delay {*}$core -min 0 $bist_in
set bist_out [get_ports {bist_done bist_pass bist_fail_addr*}]
set_output_delay {*}$core -max $port_delay $bist_out
set_output_delay {*}$core -min 0 $bist_out

# status
set status [get_ports {idle count_overflow outside}]
set_output_delay {*}$core -max $port_delay $status
set_output_delay {*}$core -min 0 $status

# scan chains
set_input_delay {*}$core -max $port_delay [get_ports test_scan_in*]
set_input_delay {*}$core -min 0 [get_ports test_scan_in*]
set_output_delay {*}$core -max $port_delay [get_ports test_scan_out*]
set_output_delay {*}$core -min 0 [get_ports test_scan_out*]

# test enables, left free so that the layout repairs hold on the shift paths as well
set test_enables [get_ports {test_mode test_scan_en}]
set_input_delay {*}$core -max $port_delay $test_enables
set_input_delay {*}$core -min 0 $test_enables

# both change only while the tester runs its clock at 10 ns, so the layout gives their setup ten core
# periods. Sign-off holds test_mode by case analysis in every mode and test_scan_en in func and bist,
# and times test_scan_en in mode shift with the 6 ns outside budget of the scan chains
set_multicycle_path -setup 10 -from $test_enables
set_multicycle_path -hold 9 -from $test_enables
