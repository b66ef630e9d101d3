source $::env(COMMON_FLOW_DIR)/util.tcl

set kit $::env(PLATFORM_DIR)/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(LAYOUT_DEF)

source $::env(COMMON_FLOW_DIR)/picture.tcl

# the cells that the ECO added, as its report lists them
set block [ord::get_db_block]
set added {}
set report [open $::env(ECO_EDITS_REPORT)]
foreach line [split [read $report] "\n"] {
    set words [split $line " "]
    if {[lindex $words 0] eq "added"} {
        set name [lindex $words 1]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            flow_fail "no added cell $name in the layout"
        }
        lappend added $inst
    }
}
close $report
if {[llength $added] == 0} {
    flow_fail "the ECO report lists no added cell"
}

# the picture frames the added cells with a margin, in the top band
lassign {1e12 1e12 -1e12 -1e12} left bottom right top
foreach inst $added {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
}
set margin [dbu 10]
set frame [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]]
set picture_area [lmap value $frame {microns $value}]
set picture_pixel [expr {([lindex $picture_area 2] - [lindex $picture_area 0]) / $::env(IMAGE_WIDTH)}]

draw_picture {
    foreach inst $added {
        gui::highlight_inst [$inst getName] 1
    }
    picture_label [expr {([lindex $picture_area 0] + [lindex $picture_area 2]) / 2}] \
        [expr {[lindex $picture_area 3] - 20 * $picture_pixel}] "[llength $added] cells added by the ECO"
    # the wires are left out, so that the highlighted cells stand out
    set controls {{Nets/Power false} {Nets/Ground false} {Misc/Instances/Names false}}
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
        lappend controls [list Layers/$layer false]
    }
    picture_save $controls
}
