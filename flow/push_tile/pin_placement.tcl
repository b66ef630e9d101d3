source $::env(COMMON_FLOW_DIR)/util.tcl

# port bits in the order given, buses from bit 0 up
proc port_bits {patterns} {
    set bits {}
    foreach pattern $patterns {
        set ports [get_ports $pattern]
        if {[llength $ports] == 0} {
            flow_fail "no port matches $pattern"
        }
        set names [lmap port $ports {get_name $port}]
        foreach name [lsort -dictionary $names] {
            lappend bits $name
        }
    }
    return $bits
}

set die [[ord::get_db_block] getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set pin_layer M5
set pitch [microns [[routing_layer $pin_layer] getPitch]]
set track_offset [microns [lindex [[[ord::get_db_block] findTrackGrid [routing_layer $pin_layer]] getGridX] 0]]
set pin_size [list [microns [[routing_layer $pin_layer] getWidth]] 0.288]

# the south edge faces the row corridor: ingress words and credits at the
# west, where the row bus arrives, the egress words at the east, towards
# the merge node, and control, BIST and test between them
set ingress [port_bits {in_valid in_kind* in_last in_data* credit_field credit_block}]
set control [port_bits {rst_n bist_start bist_sel* bist_done bist_pass bist_fail_addr* \
    idle count_overflow outside test_mode test_scan_en test_scan_in* test_scan_out*}]
set egress [port_bits {out_credit out_valid out_kind* out_last out_data*}]
set south [concat $ingress $control $egress]

set margin 2.0
set tracks [expr {int(($die_width - 2 * $margin) / $pitch)}]
set step [expr {$tracks / [llength $south]}]
if {$step < 2} {
    flow_fail "[llength $south] pins do not fit on the south edge"
}
set first_track [expr {int(ceil($margin / $pitch))}]
set index 0
foreach name $south {
    set x [expr {$track_offset + ($first_track + $index * $step) * $pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -pin_size $pin_size \
        -force_to_die_boundary
    incr index
}

# the clock enters at the middle of the inner edge, from the central channel
set middle_track [expr {round(($die_width / 2.0 - $track_offset) / $pitch)}]
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$track_offset + $middle_track * $pitch}] $die_height] \
    -pin_size $pin_size -force_to_die_boundary

set left_out {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {$name ne "clk" && $name ni $south} {
        lappend left_out $name
    }
}
if {[llength $left_out] > 0} {
    flow_fail "ports without a place: $left_out"
}
puts "pins: [llength $south] on the south edge, every $step tracks of $pin_layer, clk on the north edge"
