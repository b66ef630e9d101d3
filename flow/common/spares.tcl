source $::env(COMMON_FLOW_DIR)/sites.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set plan [read_json $::env(SPARES_FILE)]
set pitch [dbu [dict get $plan pitch_um]]

# the standard-cell area, and where a group can stand in it: off the fixed
# cells and soft blockages, the pin edges of macros and the level's own
# keep-outs
set area [standard_cell_rows]
set avoid [fixed_boxes]

# the pin edges of macros keep their room for pin and hold buffers, so
# groups stand at least SPARE_PIN_KEEPOUT from the pins of each edge
set keepout [dbu $::env(SPARE_PIN_KEEPOUT)]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set body [$inst getBBox]
    set edges [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set gaps [list [expr {[$pin xMin] - [$body xMin]}] [expr {[$body xMax] - [$pin xMax]}] \
            [expr {[$pin yMin] - [$body yMin]}] [expr {[$body yMax] - [$pin yMax]}]]
        set side [lindex {west east south north} [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]]
        set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        if {[dict exists $edges $side]} {
            lassign [dict get $edges $side] x1 y1 x2 y2
            set box [list [expr {min($x1, [lindex $box 0])}] [expr {min($y1, [lindex $box 1])}] \
                [expr {max($x2, [lindex $box 2])}] [expr {max($y2, [lindex $box 3])}]]
        }
        dict set edges $side $box
    }
    dict for {side box} $edges {
        lassign $box x1 y1 x2 y2
        lappend avoid [list [expr {$x1 - $keepout}] [expr {$y1 - $keepout}] [expr {$x2 + $keepout}] [expr {$y2 + $keepout}]]
    }
}

# the level's hook may set keep-outs of its own before this script
if {[info exists spare_keepouts]} {
    lappend avoid {*}$spare_keepouts
}
set free [cut_rows $area $avoid]

# grid at the pitch, centred on the core
set core [$block getCoreArea]
set grid {}
foreach low [list [$core xMin] [$core yMin]] high [list [$core xMax] [$core yMax]] {
    set count [expr {int(ceil(double($high - $low) / $pitch))}]
    set first [expr {($low + $high - ($count - 1) * $pitch) / 2}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        lappend points [expr {$first + $index * $pitch}]
    }
    lappend grid $points
}
lassign $grid grid_x grid_y

# the cell of each grid point takes a group at the point where cells stand
# there, and else at the middle of its standard-cell area where that area
# is at least a quarter of the cell, which puts groups along the corridors
# and the channels between macros that the points miss
set half [expr {$pitch / 2}]
set targets {}
foreach grid_y_point $grid_y {
    foreach grid_x_point $grid_x {
        set x1 [expr {$grid_x_point - $half}]
        set x2 [expr {$grid_x_point + $half}]
        set y1 [expr {$grid_y_point - $half}]
        set y2 [expr {$grid_y_point + $half}]
        set covered 0.0
        set x_moment 0.0
        set y_moment 0.0
        set on_point 0
        dict for {y row} $area {
            set top [expr {$y + [dict get $row height]}]
            if {$top <= $y1 || $y >= $y2} {
                continue
            }
            set low [expr {max($y, $y1)}]
            set high [expr {min($top, $y2)}]
            foreach interval [dict get $row intervals] {
                lassign $interval left right
                if {$grid_y_point >= $y && $grid_y_point < $top && $grid_x_point >= $left && $grid_x_point < $right} {
                    set on_point 1
                }
                set left [expr {max($left, $x1)}]
                set right [expr {min($right, $x2)}]
                if {$right <= $left} {
                    continue
                }
                set part [expr {double($right - $left) * ($high - $low)}]
                set covered [expr {$covered + $part}]
                set x_moment [expr {$x_moment + $part * ($left + $right) / 2.0}]
                set y_moment [expr {$y_moment + $part * ($low + $high) / 2.0}]
            }
        }
        if {$on_point} {
            lappend targets [list $grid_x_point $grid_y_point point]
        } elseif {$covered >= double($pitch) * $pitch / 4} {
            lappend targets [list [expr {round($x_moment / $covered)}] [expr {round($y_moment / $covered)}] corridor]
        }
    }
}

# a group's cells in two rows, the widest first, each into the shorter row
set members {}
foreach entry [dict get $plan cells] {
    for {set copy 0} {$copy < [dict get $entry count]} {incr copy} {
        lappend members [list [dict get $entry name]_$copy [dict get $entry master]]
    }
}
lappend members [list tie_high [dict get $plan ties high]] [list tie_low [dict get $plan ties low]]
set sized {}
foreach member $members {
    set master [$db findMaster [lindex $member 1]]
    if {$master eq "NULL"} {
        flow_fail "spares.json names the master [lindex $member 1], which the libraries lack"
    }
    lappend sized [list {*}$member [$master getWidth]]
}
set layout {{} {}}
set widths {0 0}
foreach member [lsort -integer -decreasing -index 2 $sized] {
    set row [expr {[lindex $widths 1] < [lindex $widths 0]}]
    lset layout $row end+1 $member
    lset widths $row [expr {[lindex $widths $row] + [lindex $member 2]}]
}
set group_width [expr {max([lindex $widths 0], [lindex $widths 1])}]

# groups from the south-west, row by row
set targets [lsort -integer -index 0 $targets]
set targets [lsort -integer -index 1 $targets]
if {[llength $targets] > 100} {
    flow_fail "[llength $targets] spare groups, more than two digits number"
}
set report_lines {}
set counts [dict create]
set group 0
foreach target $targets {
    set prefix [format spare_%02d $group]
    lassign [row_place $free $target $group_width 2] x y
    set low [odb::dbNet_create $block ${prefix}_low]
    set names {}
    foreach row_members $layout row_y [list $y [expr {$y + [dict get $free $y height]}]] {
        set orient [dict get $free $row_y orient]
        set left $x
        foreach member $row_members {
            lassign $member name master_name width
            set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$name]
            $inst setOrient $orient
            $inst setLocation $left $row_y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$iterm isInputSignal] || ($name eq "tie_low" && [$iterm isOutputSignal])} {
                    $iterm connect $low
                }
            }
            $inst setDoNotTouch 1
            dict incr counts $master_name
            lappend names $name
            set left [expr {$left + $width}]
        }
        dict set free $row_y intervals [cut_intervals [dict get $free $row_y intervals] $x $left]
    }
    $low setDoNotTouch 1
    lassign $target target_x target_y kind
    lappend report_lines [format "%s  %-8s %8.3f %8.3f  at %8.3f %8.3f  %d cells" $prefix $kind \
        [microns $target_x] [microns $target_y] [microns $x] [microns $y] [llength $names]]
    incr group
}
global_connect

# report, and the count held to the plan once it is set
set planned [dict get $plan groups]
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report [format "spare groups: %d at a pitch of %.1f um, %d cells each, %.3f um wide in two rows" \
    $group [dict get $plan pitch_um] [llength $members] [microns $group_width]]
puts $report "planned groups: $planned"
puts $report "group     target    x        y         lower left x  y"
foreach line $report_lines {
    puts $report $line
}
puts $report "cells by master:"
set total 0
foreach master_name [lsort [dict keys $counts]] {
    puts $report [format "  %-24s %5d" $master_name [dict get $counts $master_name]]
    incr total [dict get $counts $master_name]
}
puts $report [format "  %-24s %5d" total $total]
close $report
puts "spares: $group groups of [llength $members] cells, $total cells, listed in $::env(REPORTS_DIR)/spares.txt"
if {$planned ne "null" && $planned != $group} {
    flow_fail "the grid gives $group spare groups, but spares.json plans $planned"
}
