foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# worst hold slack through each hold cell, and how many sit in each 20 ps band
set report [open $::env(REPORT) w]
set bands {}
set cells 0
foreach inst [get_cells hold*] {
    set name [get_full_name $inst]
    if {![regexp {^hold[0-9]+$} $name]} {
        continue
    }
    set slack [get_property [get_pins $name/Y] slack_min]
    puts $report "$name [get_full_name [get_lib_cells -of_objects $inst]] $slack"
    if {[string is double -strict $slack] && $slack < 1e6} {
        set band [expr {min(int(floor($slack / 20.0)) * 20, 200)}]
    } else {
        set band untimed
    }
    dict incr bands $band
    incr cells
}
close $report
if {$cells == 0} {
    error "hold_cell_slack: no hold cell in the layout"
}
foreach band [lsort -dictionary [dict keys $bands]] {
    puts [format "hold cells with slack from %s ps: %d" $band [dict get $bands $band]]
}
