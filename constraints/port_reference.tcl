# Port budgets count from the mean clock arrival at the engine's own registers. Flat timing also loads every
# tile's registers, which the engine's own timing sees only as blocks, so there the tiles are left out of the
# mean and the register nearest it becomes the reference. Elsewhere this is the sign-off's own reference.
proc port_reference {clock} {
    if {![info exists ::flat_timing] || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [at_mean_arrival $clock]
    }
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $pins] == 0} {
        return [at_mean_arrival $clock]
    }

    # engine registers and their mean at each corner
    set own {}
    set times {}
    dict for {pin corners} $pins {
        if {[string match u_tile_* [get_full_name $pin]]} {
            continue
        }
        dict set own $pin $corners
        dict for {corner time} $corners {
            dict lappend times $corner $time
        }
    }
    if {[dict size $own] == 0} {
        error "port_reference: no register of $name outside the tiles"
    }
    set means [dict map {corner values} $times {
        expr {[tcl::mathop::+ {*}$values] / [llength $values]}
    }]

    # nearest rising-edge flip-flop at every corner
    set ranked {}
    dict for {pin corners} $own {
        if {![string match DFF* [get_property [get_cells -of_objects $pin] ref_name]] &&
            ![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set off 0.0
        dict for {corner time} $corners {
            set off [expr {max($off, abs($time - [dict get $means $corner]))}]
        }
        lappend ranked [list $off [get_full_name $pin] $pin]
    }
    if {[llength $ranked] == 0} {
        error "port_reference: no flip-flop of $name outside the tiles"
    }
    set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    return [list -clock $name -reference_pin $pin]
}
