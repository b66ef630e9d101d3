# Port budgets count from the mean clock arrival at the engine's own registers. Flat timing also loads every
# tile's registers, which the engine's own timing sees only as blocks, so there the tiles are left out of the
# mean and the engine register nearest it becomes the reference. Elsewhere this is the sign-off's reference.
proc port_reference {clock} {
    if {![info exists ::flat_timing]} {
        return [at_mean_arrival $clock]
    }

    # each register's clock arrival at each corner, from the procs that the sign-off's file gives the
    # session it runs in
    set by_corner {}
    if {[info commands ::clock_arrival::sinks] ne ""} {
        set by_corner [::clock_arrival::sinks $clock]
    } else {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict set by_corner $corner $pin $time
            }
        }
    }

    # largest distance from the mean over the corners, for each engine register
    set distance {}
    dict for {corner arrivals} $by_corner {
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
