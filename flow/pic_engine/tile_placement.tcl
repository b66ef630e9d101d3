source $::env(ENGINE_FLOW_DIR)/geometry.tcl
source $::env(COMMON_FLOW_DIR)/checks.tcl

# the south row stands R0 with its data pins on the south edge and the
# north row MX with them on the north edge, so that both rows have their
# clock pins on the central channel
set geometry [engine_geometry]
set columns [dict get $geometry columns]
dict for {number inst} [engine_tiles] {
    set column [expr {$number % 4}]
    if {$number < 4} {
        set y [dict get $geometry south_y]
        set orientation R0
    } else {
        set y [dict get $geometry north_y]
        set orientation MX
    }
    set x [lindex $columns $column]
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM

    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
        flow_fail "[$inst getName] landed at [$box xMin] [$box yMin], not at $x $y"
    }
    puts [format "tile %-9s %-3s at %8.3f %8.3f" [$inst getName] $orientation [microns $x] [microns $y]]
}

check_macros
