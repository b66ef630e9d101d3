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

# port budgets, counted from the mean clock arrival at the port registers.
# Sign-off times one corner at a time and counts from the register nearest
# that corner's mean, so here the late budgets count from the slow corner's
# register and the early ones from the fast corner's. With the branches even,
# that register may stand on any branch, so for the core clock it is taken
# among the merge nodes and row-bus stages, whose clock paths leave those of
# the port registers at the trunk's root: the repair then takes no credit
# for common clock path that sign-off's register might not give
source /opt/signoff/sdc.tcl
proc corner_references {clock candidates} {
    if {[info commands ::clock_arrival::sinks] eq ""} {
        set both [at_mean_arrival $clock]
        return [dict create slow $both fast $both]
    }
    set arrivals [::clock_arrival::sinks $clock]
    set references [dict create]
    foreach role {slow fast} {
        set corner [expr {[dict exists $arrivals $role] ? $role : [lindex [dict keys $arrivals] 0]}]
        if {$corner eq ""} {
            dict set references $role [list -clock $clock]
            continue
        }
        set pins [dict get $arrivals $corner]
        set mean [::clock_arrival::mean $pins]
        set ranked {}
        dict for {pin time} $pins {
            set name [get_full_name $pin]
            foreach pattern $candidates {
                if {[string match $pattern $name]} {
                    lappend ranked [list [expr {abs($time - $mean)}] $name $pin]
                    break
                }
            }
        }
        if {[llength $ranked] == 0} {
            error "corner_references: no register of $clock matches $candidates"
        }
        set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
        dict set references $role [list -clock $clock -reference_pin $nearest]
    }
    return $references
}
set core_references [corner_references clk {u_merge_* u_row_bus_*}]
set core [dict get $core_references slow]
set core_early [dict get $core_references fast]
set apb_references [corner_references pclk *]
set apb [dict get $apb_references slow]
set apb_early [dict get $apb_references fast]

# ingress stream
set ingress_in [get_ports {ing_valid ing_data* ing_last}]
set_input_delay {*}$core -max 400 $ingress_in
set_input_delay {*}$core_early -min 0 $ingress_in
set_output_delay {*}$core -max 400 [get_ports ing_ready]
set_output_delay {*}$core_early -min 0 [get_ports ing_ready]

# egress stream
set egress_out [get_ports {egr_valid egr_data* egr_last}]
set_output_delay {*}$core -max 400 $egress_out
set_output_delay {*}$core_early -min 0 $egress_out
set_input_delay {*}$core -max 400 [get_ports egr_ready]
set_input_delay {*}$core_early -min 0 [get_ports egr_ready]

# apb
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb_early -min 0 $apb_in
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb_early -min 0 $apb_out

# scan chains carry nothing outside shift, and the tester drives them at 10 ns there, so here they
# keep only a short outside budget that holds every port timed
set_input_delay {*}$core -max 100 [get_ports test_scan_in*]
set_input_delay {*}$core_early -min 0 [get_ports test_scan_in*]
set_output_delay {*}$core -max 100 [get_ports test_scan_out*]
set_output_delay {*}$core_early -min 0 [get_ports test_scan_out*]

# resets, with a short delay from the mean arrival that gives each its clock
set_input_delay {*}$core -max 100 [get_ports rst_n]
set_input_delay {*}$core_early -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 100 [get_ports presetn]
set_input_delay {*}$apb_early -min 0 [get_ports presetn]

# each reset is asynchronous to its clock and enters only the first stage of its synchronizer, so the
# path is bounded instead of timed. Its hold check stays, because mode shift times both resets as inputs
# of the tester's clock. The bound counts from the reference register's late arrival, and the layout
# read this path 20 ps shorter than sign-off, whose register is taken among all, so the layout keeps 30 ps
# of the bound in hand for the hold cells that it adds here
set reset_bound [expr {1000 - 30}]
set core_reset_sync [get_pins -hierarchical *u_rst_sync_core.u_sync.stage1_q*/D]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
set apb_reset_sync [get_pins -hierarchical *u_rst_sync_apb.u_sync.stage1_q*/D]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_sync

# clk and pclk are asynchronous and every path between them passes a synchronizer or is held by one,
# so the path is bounded to one core period instead of timed. Its hold check stays, with both clocks in
# phase, because mode shift runs them together and times every path between them
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock pclk] -to [get_clocks clk]

# test enables, left free so that the layout repairs hold on the shift paths as well
set test_enables [get_ports {test_mode test_scan_en}]
set_input_delay {*}$core -max 400 $test_enables
set_input_delay {*}$core_early -min 0 $test_enables

# both change only while the tester runs its clocks at 10 ns, so the layout gives their setup ten core
# periods. Sign-off holds test_mode by case analysis in every mode and test_scan_en in func and bist,
# and times test_scan_en in mode shift with the 4 ns outside budget of the scan chains. Both multipliers
# count launching clk periods, because counted in pclk periods at an APB register the hold check would
# stand 81 ns after the launch
set_multicycle_path -setup -start 10 -from $test_enables
set_multicycle_path -hold -start 9 -from $test_enables
