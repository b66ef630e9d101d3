source $::env(COMMON_FLOW_DIR)/util.tcl

set kit $::env(PLATFORM_DIR)/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(LAYOUT_DEF)

source $::env(COMMON_FLOW_DIR)/picture.tcl

# the spares that the change used, from its record, and the revision cells
set block [ord::get_db_block]
set used {}
set record [open $::env(ECO_SPARES_RECORD)]
gets $record
while {[gets $record line] >= 0} {
    set name [lindex [split $line "\t"] 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        flow_fail "no used spare $name in the layout"
    }
    lappend used $inst
}
close $record
if {[llength $used] == 0} {
    flow_fail "the change's record names no used spare"
}
set revision {}
foreach inst [$block getInsts] {
    if {[string match $::env(ECO_REVISION_CELLS) [$inst getName]]} {
        lappend revision $inst
    }
}
if {[llength $revision] != 10} {
    flow_fail "[llength $revision] revision cells, not 10"
}

# the picture frames both sets with a margin, at the west edge of the band
lassign {1e12 1e12 -1e12 -1e12} left bottom right top
foreach inst [concat $used $revision] {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
}
set margin [dbu 8]
set frame [list [expr {max(0, $left - $margin)}] [expr {$bottom - $margin}] [expr {$right + $margin}] \
    [expr {$top + $margin}]]
set picture_area [lmap value $frame {microns $value}]
set picture_pixel [expr {([lindex $picture_area 2] - [lindex $picture_area 0]) / $::env(IMAGE_WIDTH)}]

draw_picture {
    foreach inst $used {
        gui::highlight_inst [$inst getName] 1
    }
    foreach inst $revision {
        gui::highlight_inst [$inst getName] 3
    }
    picture_label [expr {([lindex $picture_area 0] + [lindex $picture_area 2]) / 2}] \
        [expr {[lindex $picture_area 3] - 20 * $picture_pixel}] \
        "[llength $used] spares used by release 1.5, and the 10 revision cells"
    # the wires are left out, so that the highlighted cells stand out
    set controls {{Nets/Power false} {Nets/Ground false} {Misc/Instances/Names false}}
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
        lappend controls [list Layers/$layer false]
    }
    picture_save $controls
}
