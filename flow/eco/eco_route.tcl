source $::env(COMMON_FLOW_DIR)/util.tcl

read_db $::env(ECO_PLACED)

# the new and cleared nets are routed, and the router mends what it meets
# on the way
set route_arguments [list -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt \
    -output_maze $::env(ECO_REPORTS)/eco_maze.log -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_arguments
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_arguments
}
if {[check_antennas]} {
    flow_fail "eco: antenna violations remain after three repairs"
}

set filler_file [open $::env(ECO_REPORTS)/eco_fillers.txt]
set filler_masters [read -nonewline $filler_file]
close $filler_file
filler_placement $filler_masters
global_connect
check_placement

write_db $::env(ECO_ROUTED)
