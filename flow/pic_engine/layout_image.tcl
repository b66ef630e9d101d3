source $::env(COMMON_FLOW_DIR)/util.tcl

set kit $::env(PLATFORM_DIR)/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(LAYOUT_DEF)

source $::env(COMMON_FLOW_DIR)/picture.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set tiles [all_macros]
if {[llength $tiles] != 8} {
    flow_fail "expected 8 push tiles, found [llength $tiles]"
}

# keep-out: the placement blockage at the die's south-west corner
set keepout {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$keepout eq ""} {
    flow_fail "no placement blockage at the south-west corner"
}

# top band: west of the first tile column, from the keep-out to the north edge
set west [$die xMax]
foreach tile $tiles {
    set west [expr {min($west, [[$tile getBBox] xMin])}]
}
set band [list [$die xMin] [lindex $keepout 3] $west [$die yMax]]

# supply grid and instance names left out, and the cells, far below a pixel,
# shown by their density
draw_picture {
    foreach tile $tiles {
        gui::highlight_inst [$tile getName] 7
        picture_box_label [inst_box $tile] [$tile getName]
    }
    picture_outline picture_keepout $keepout 4
    picture_box_label $keepout "keep-out"
    picture_outline picture_band $band 2
    picture_box_label $band "top band"
    highlight_spares 1
    picture_save {{Nets/Power false} {Nets/Ground false} {Layers/M8 false} {Layers/M9 false}
        {Misc/Instances/Names false} {"Heat Maps/Placement Density" true}}
}
