# Port budgets count from the mean clock arrival at the engine's own registers. Flat timing also loads every
# tile's registers, which the engine's own timing sees only as blocks, so there the tiles are left out of the
# mean and the engine register nearest it becomes the reference. Elsewhere this is the sign-off's reference.
proc port_reference {clock} {
    if {![info exists ::flat_timing]} {
        return [at_mean_arrival $clock]
    }
    if {[info commands ::clock_arrival::sinks] eq ""} {
        error "port_reference: flat timing runs in the layout program, whose register arrivals are not loaded"
    }

    # largest distance from the mean over the corners, for each engine register
    set distance {}
    dict for {corner arrivals} [::clock_arrival::sinks $clock] {
        set engine {}
        dict for {pin time} $arrivals {
            if {![string match u_tile_* [get_full_name $pin]]} {
                dict set engine $pin $time
            }
        }
        if {[dict size $engine] == 0} {
            error "port_reference: no register of $clock outside the tiles"
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $engine]] / [dict size $engine]}]
        dict for {pin time} $engine {
            set gap [expr {abs($time - $mean)}]
            if {![dict exists $distance $pin] || [dict get $distance $pin] < $gap} {
                dict set distance $pin $gap
            }
        }
    }
    if {[dict size $distance] == 0} {
        return [list -clock $clock]
    }

    set nearest ""
    dict for {pin gap} $distance {
        if {$nearest eq "" || $gap < $best} {
            set nearest $pin
            set best $gap
        }
    }
    return [list -clock $clock -reference_pin $nearest]
}
