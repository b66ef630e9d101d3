source $::env(COMMON_FLOW_DIR)/sites.tcl

# the ten metal revision cells stand side by side in one row, ties at the
# ends, so that both tie nets pass every bit buffer and a change of metal
# alone moves a bit
set block [ord::get_db_block]
set names [list u_apb.u_metal_revision.u_tie_high]
foreach bit {0 1 2 3 4 5 6 7} {
    lappend names u_apb.u_metal_revision.u_bit$bit
}
lappend names u_apb.u_metal_revision.u_tie_low
set cells {}
set width 0
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        flow_fail "no metal revision cell $name"
    }
    lappend cells $inst
    incr width [[$inst getMaster] getWidth]
}

# middle of the read data registers of ID's low byte, as placed
set x_sum 0
set y_sum 0
set count 0
foreach inst [$block getInsts] {
    if {[regexp {^u_apb\.apb_prdata\\?\[([0-9]+)\\?\]} [$inst getName] -> bit] && $bit < 8} {
        set box [$inst getBBox]
        incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
}
if {$count != 8} {
    flow_fail "expected 8 read data registers u_apb.apb_prdata\[7:0\], found $count"
}
set target [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]

set free [cut_rows [standard_cell_rows] [fixed_boxes]]
lassign [row_place $free $target $width 1] left row_y
set orient [dict get $free $row_y orient]
foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr left [[$inst getMaster] getWidth]
}
puts [format "metal revision: ten cells fixed in one row at %.3f %.3f um, the read data registers' middle at %.3f %.3f um" \
    [microns [expr {$left - $width}]] [microns $row_y] [microns [lindex $target 0]] [microns [lindex $target 1]]]
