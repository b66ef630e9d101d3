source $::env(COMMON_FLOW_DIR)/util.tcl

proc cut_intervals {intervals left right} {
    set kept {}
    foreach interval $intervals {
        lassign $interval x1 x2
        if {$right <= $x1 || $left >= $x2} {
            lappend kept $interval
            continue
        }
        if {$left > $x1} {
            lappend kept [list $x1 $left]
        }
        if {$right < $x2} {
            lappend kept [list $right $x2]
        }
    }
    return $kept
}

proc common_intervals {first second} {
    set common {}
    foreach a $first {
        foreach b $second {
            set left [expr {max([lindex $a 0], [lindex $b 0])}]
            set right [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$right > $left} {
                lappend common [list $left $right]
            }
        }
    }
    return $common
}

# each row's spans less the boxes that overlap it
proc cut_rows {rows boxes} {
    dict for {y row} $rows {
        set top [expr {$y + [dict get $row height]}]
        set intervals [dict get $row intervals]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$y2 > $y && $y1 < $top} {
                set intervals [cut_intervals $intervals $x1 $x2]
            }
        }
        dict set rows $y intervals $intervals
    }
    return $rows
}

proc box_corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the standard-cell area: the rows by height with their site spans, less
# the macros with their halos, the hard blockages and the exclusive regions
proc standard_cell_rows {} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set spans {}
        if {[dict exists $rows $y]} {
            set spans [dict get $rows $y intervals]
        }
        lappend spans [list [$box xMin] [$box xMax]]
        dict set rows $y [dict create height [$box dy] orient [$row getOrient] intervals $spans]
    }

    # the tap step already cut the rows at the halos, and the flow names the
    # halos only up to the floorplan, so later stages take the macros alone
    set halo_x 0
    set halo_y 0
    if {[info exists ::env(MACRO_ROWS_HALO_X)]} {
        set halo_x [dbu $::env(MACRO_ROWS_HALO_X)]
        set halo_y [dbu $::env(MACRO_ROWS_HALO_Y)]
    }
    set hard {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lassign [box_corners [$inst getBBox]] x1 y1 x2 y2
            lappend hard [list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend hard [box_corners [$blockage getBBox]]
        }
    }
    foreach region [$block getRegions] {
        if {[$region getRegionType] eq "EXCLUSIVE"} {
            foreach box [$region getBoundaries] {
                lappend hard [box_corners $box]
            }
        }
    }
    return [cut_rows [lsort -integer -stride 2 -index 0 $rows] $hard]
}

# what a fixed cell keeps clear of besides: the fixed cells, such as taps,
# and the soft blockages, which keep their area free of logic
proc fixed_boxes {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            lappend boxes [box_corners [$inst getBBox]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            lappend boxes [box_corners [$blockage getBBox]]
        }
    }
    return $boxes
}

proc snap {value origin step direction} {
    set steps [expr {double($value - $origin) / $step}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : $direction eq "down" ? floor($steps + 1e-9) : round($steps)}]
    return [expr {$origin + int($steps) * $step}]
}

# lower left of the place nearest a target, by x plus y, where a block of
# the width stands free in row_count adjoining rows
proc row_place {free target width row_count} {
    set first_row [lindex [[ord::get_db_block] getRows] 0]
    set site_width [[$first_row getSite] getWidth]
    set site_origin [[$first_row getBBox] xMin]
    lassign $target x y
    set heights [dict keys $free]
    set candidates {}
    for {set index 0} {$index + $row_count <= [llength $heights]} {incr index} {
        set stack [lrange $heights $index [expr {$index + $row_count - 1}]]
        set adjoining 1
        foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
            if {$upper != $lower + [dict get $free $lower height]} {
                set adjoining 0
            }
        }
        if {$adjoining} {
            set middle [expr {([lindex $stack 0] + [lindex $stack end] + [dict get $free [lindex $stack end] height]) / 2}]
            lappend candidates [list $stack [expr {abs($middle - $y)}]]
        }
    }
    set best ""
    set best_cost -1
    foreach candidate [lsort -integer -index 1 $candidates] {
        lassign $candidate stack distance
        if {$best_cost >= 0 && $distance >= $best_cost} {
            break
        }
        set spans [dict get $free [lindex $stack 0] intervals]
        foreach height [lrange $stack 1 end] {
            set spans [common_intervals $spans [dict get $free $height intervals]]
        }
        foreach interval $spans {
            lassign $interval left right
            set low [snap $left $site_origin $site_width up]
            set high [snap [expr {$right - $width}] $site_origin $site_width down]
            if {$high < $low} {
                continue
            }
            set place [snap [expr {$x - $width / 2}] $site_origin $site_width nearest]
            set place [expr {min(max($place, $low), $high)}]
            set cost [expr {abs($place + $width / 2 - $x) + $distance}]
            if {$best_cost < 0 || $cost < $best_cost} {
                set best [list $place [lindex $stack 0]]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        flow_fail "no room for [microns $width] um in $row_count rows near [microns $x] [microns $y] um"
    }
    return $best
}
