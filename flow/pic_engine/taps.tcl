source $::env(ENGINE_FLOW_DIR)/geometry.tcl
source $::env(COMMON_FLOW_DIR)/scan.tcl

set block [ord::get_db_block]
set geometry [engine_geometry]

# rows cut at the hard blockages, so that no tap or end cap stands in them
set site_width [dict get $geometry site_width]
foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach blockage [$block getBlockages] {
        set blocked [$blockage getBBox]
        if {[$blockage isSoft] || [$blocked yMax] <= [$box yMin] || [$blocked yMin] >= [$box yMax]} {
            continue
        }
        set kept {}
        foreach piece $pieces {
            lassign $piece left right
            set cut_left [expr {[$blocked xMin] / $site_width * $site_width}]
            set cut_right [snap_up [$blocked xMax] $site_width]
            if {$cut_right <= $left || $cut_left >= $right} {
                lappend kept $piece
                continue
            }
            if {$cut_left > $left} {
                lappend kept [list $left $cut_left]
            }
            if {$cut_right < $right} {
                lappend kept [list $cut_right $right]
            }
        }
        set pieces $kept
    }
    if {$pieces eq [list [list [$box xMin] [$box xMax]]]} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orientation [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set number 0
    foreach piece $pieces {
        lassign $piece left right
        odb::dbRow_create $block ${name}_$number $site $left $y $orientation HORIZONTAL \
            [expr {($right - $left) / $site_width}] $site_width
        incr number
    }
}

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# the tap windows form an exclusive region that holds only their own taps
# and end caps, which keeps placement and legalization out of them. The
# clock tree adds its trunk taps to the group clock_taps
set region [odb::dbRegion_create $block clock_taps]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region clock_taps]
foreach window [dict get $geometry tap_windows] {
    odb::dbBox_create $region {*}$window
}
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} {
        continue
    }
    incr taps
    lassign [inst_center $inst] x y
    foreach window [dict get $geometry tap_windows] {
        lassign $window left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            $group addInst $inst
        }
    }
}
puts "taps: $taps in [llength [$block getRows]] rows, [llength [$group getInsts]] of them in the tap windows"
