source $::env(ENGINE_FLOW_DIR)/geometry.tcl

# port bits whose names match, buses from bit 0 up
proc ports_matching {names pattern} {
    set found [lsearch -all -inline -regexp $names $pattern]
    if {[llength $found] == 0} {
        flow_fail "no port matches $pattern"
    }
    return [lsort -dictionary $found]
}

proc scan_ports {first last} {
    set names {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend names "test_scan_in\[$chain\]" "test_scan_out\[$chain\]"
    }
    return $names
}

proc place_west {name layer y} {
    set width [microns [[routing_layer $layer] getWidth]]
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size [list 0.288 $width] \
        -force_to_die_boundary
}

# pin groups from south to north, four empty slots apart
set block [ord::get_db_block]
set port_names [lmap bterm [$block getBTerms] {$bterm getName}]
set gap [lrepeat 4 ""]
set south [concat {test_mode test_scan_en} [scan_ports 0 15] $gap [ports_matching $port_names {^ing_}] $gap]
set north [concat {rst_n} $gap [ports_matching $port_names {^egr_}] $gap \
    {pclk presetn} [ports_matching $port_names {^apb_}] $gap [scan_ports 16 33]]

set placed [lsearch -all -inline -not -exact [concat $south $north clk] ""]
foreach name $port_names {
    if {[lsearch -exact $placed $name] < 0} {
        flow_fail "port $name belongs to no pin group"
    }
}
if {[llength [lsort -unique $placed]] != [llength $placed]} {
    flow_fail "a port stands in two pin groups"
}

# west edge above the keep-out halo, clk at the middle
set geometry [engine_geometry]
set die_height [microns [dict get $geometry die_height]]
set bottom [expr {[microns [dict get $geometry keepout_edge]] + 1.0}]
set top [expr {$die_height - 1.0}]
set middle [expr {$die_height / 2.0}]

# neighbouring pins alternate between M4 and M6
set layers {M4 M6}
set pin_count 0
set pitch [expr {($middle - $bottom) / [llength $south]}]
set slot 0
foreach name $south {
    if {$name ne ""} {
        place_west $name [lindex $layers [expr {$slot % 2}]] [expr {$bottom + $slot * $pitch}]
        incr pin_count
    }
    incr slot
}
puts [format "pins: %d south of clk, %.3f um apart" $pin_count $pitch]

place_west clk M6 $middle

set pitch [expr {($top - $middle) / [llength $north]}]
set slot 1
foreach name $north {
    if {$name ne ""} {
        place_west $name [lindex $layers [expr {$slot % 2}]] [expr {$middle + $slot * $pitch}]
        incr pin_count
    }
    incr slot
}
puts [format "pins: %d on the west edge from y %.1f to %.1f um, clk at %.3f um, %.3f um apart north of it" \
    [expr {$pin_count + 1}] $bottom $top $middle $pitch]
