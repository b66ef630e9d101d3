source $::env(COMMON_FLOW_DIR)/util.tcl

# tiles by number
proc engine_tiles {} {
    set tiles [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^u_tile_([0-9]+)$} [$inst getName] -> number]} {
            dict set tiles $number $inst
        }
    }
    if {[dict size $tiles] != 8} {
        flow_fail "expected 8 push tiles, found [dict size $tiles]"
    }
    return $tiles
}

proc snap_up {value step} {
    return [expr {int(ceil(double($value) / $step - 1e-9)) * $step}]
}

# engine regions from the tile outline, in database units
proc engine_geometry {} {
    set db [ord::get_db]
    set master [[dict get [engine_tiles] 0] getMaster]
    set tile_width [$master getWidth]
    set tile_height [$master getHeight]

    # the rows' site, or the flow's before the rows exist
    set rows [[ord::get_db_block] getRows]
    if {[llength $rows] > 0} {
        set site [[lindex $rows 0] getSite]
    } else {
        foreach library [$db getLibs] {
            set site [$library findSite $::env(PLACE_SITE)]
            if {$site ne "NULL"} {
                break
            }
        }
    }
    set row_height [$site getHeight]

    # columns stay on the sites and on the M5 tracks that the tile pins use
    set column_step [lcm [$site getWidth] [[routing_layer M5] getPitch]]

    set keepout [dbu $::env(ENGINE_KEEPOUT)]
    set halo [dbu $::env(ENGINE_KEEPOUT_HALO)]
    set band_width [snap_up [expr {$keepout + $halo + [dbu $::env(ENGINE_PASSAGE)]}] $column_step]
    set column_pitch [snap_up [expr {$tile_width + [dbu $::env(ENGINE_COLUMN_GAP)]}] $column_step]
    set south_y [snap_up [dbu $::env(ENGINE_CORRIDOR)] $row_height]
    set north_y [snap_up [expr {$south_y + $tile_height + [dbu $::env(ENGINE_CHANNEL)]}] $row_height]
    set north_top [expr {$north_y + $tile_height}]

    set columns {}
    for {set column 0} {$column < 4} {incr column} {
        lappend columns [expr {$band_width + $column * $column_pitch}]
    }
    set die_width [expr {[lindex $columns 3] + $tile_width + $column_step}]
    set die_height [snap_up [expr {$north_top + [dbu $::env(ENGINE_CORRIDOR)]}] $row_height]

    # tap windows in the central channel
    set channel [list [expr {$south_y + $tile_height}] $north_y]
    set window [dbu $::env(ENGINE_TAP_WINDOW)]
    set windows {}
    foreach x $columns {
        set left [expr {$x + ($tile_width - $window) / 2}]
        lappend windows [list $left [lindex $channel 0] [expr {$left + $window}] [lindex $channel 1]]
    }

    return [dict create \
        tile_width $tile_width tile_height $tile_height \
        site_width [$site getWidth] row_height $row_height column_step $column_step \
        die_width $die_width die_height $die_height \
        band_width $band_width columns $columns column_pitch $column_pitch \
        south_y $south_y north_y $north_y north_top $north_top \
        keepout $keepout keepout_edge [expr {$keepout + $halo}] \
        channel $channel tap_windows $windows]
}
