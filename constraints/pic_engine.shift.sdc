set clk_period 10000
set pclk_period 10000

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock, in phase with the core clock while the tester shifts
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# test_mode stays high through a whole scan test and holds the reset bypass and the clock gates open.
# test_scan_en is left free: the tester switches it between shift and capture, so its paths to every
# scan cell are timed here, and with it every path through the scan cells' data inputs
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_load 4 [all_outputs]

# a timing view must be written without input drivers, or every arc of the view includes the driver
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] port_reference.tcl]
set core [port_reference clk]
set apb [port_reference pclk]

# ingress stream
set ingress_in [get_ports {ing_valid ing_data* ing_last}]
set_input_delay {*}$core -max 400 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 400 [get_ports ing_ready]
set_output_delay {*}$core -min 0 [get_ports ing_ready]

# egress stream
set egress_out [get_ports {egr_valid egr_data* egr_last}]
set_output_delay {*}$core -max 400 $egress_out
set_output_delay {*}$core -min 0 $egress_out
set_input_delay {*}$core -max 400 [get_ports egr_ready]
set_input_delay {*}$core -min 0 [get_ports egr_ready]

# apb
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# scan chains
# chains 0 to 32 start on core registers, and chain 33 on the APB registers, so its input counts from
# pclk's mean arrival
set core_scan_in {}
for {set chain 0} {$chain < 33} {incr chain} {
    lappend core_scan_in [get_ports "test_scan_in\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$apb -max 4000 [get_ports {test_scan_in[33]}]
set_input_delay {*}$apb -min 0 [get_ports {test_scan_in[33]}]
set_output_delay {*}$core -max 4000 [get_ports test_scan_out*]
set_output_delay {*}$core -min 0 [get_ports test_scan_out*]

# scan enable, with the budget of the scan chains. It reaches the APB registers of chain 33 as well,
# which pclk clocks in phase with clk here
set_input_delay {*}$core -max 4000 [get_ports test_scan_en]
set_input_delay {*}$core -min 0 [get_ports test_scan_en]

# resets, driven by the tester past the synchronizers
set_input_delay {*}$core -max 4000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 4000 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]
