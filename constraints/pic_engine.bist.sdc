set clk_period 1000
set pclk_period 10000

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# scan, the reset bypass and the clock gates' test enable stay off while the controllers run, and the
# collar selects are held only in the flat run because the tiles are timing views here
set_case_analysis 0 [get_ports {test_mode test_scan_en}]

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

# scan chains carry nothing outside shift, and the tester drives them at 10 ns there, so here they
# keep only a short outside budget that holds every port timed
set core_scan_in {}
for {set chain 0} {$chain < 33} {incr chain} {
    lappend core_scan_in [get_ports "test_scan_in\[$chain\]"]
}
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in

# chain 33 starts on the APB registers, so its input counts from pclk's mean arrival and keeps its hold
# check, which is cut between the two clocks
set_input_delay {*}$apb -max 100 [get_ports {test_scan_in[33]}]
set_input_delay {*}$apb -min 0 [get_ports {test_scan_in[33]}]
set_output_delay {*}$core -max 100 [get_ports test_scan_out*]
set_output_delay {*}$core -min 0 [get_ports test_scan_out*]

# resets, with a short delay from the mean arrival that gives each its clock
set_input_delay {*}$core -max 100 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 100 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# each reset is asynchronous to its clock and enters only the first stage of its synchronizer, so the
# path is bounded instead of timed, and its hold check is cut
set core_reset_sync [get_pins -hierarchical *u_rst_sync_core.u_sync.stage1_q*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync
set apb_reset_sync [get_pins -hierarchical *u_rst_sync_apb.u_sync.stage1_q*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_sync
set_false_path -hold -from [get_ports presetn] -to $apb_reset_sync

# clk and pclk are asynchronous and every path between them passes a synchronizer or is held by one,
# so the path is bounded to one core period instead of timed, and its hold check is cut
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
