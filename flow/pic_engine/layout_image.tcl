set kit $::env(PLATFORM_DIR)/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(LAYOUT_DEF)

# supply grid left out
set options {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9} {
    lappend options [list $control false]
}

# cells are far below a pixel, so their density shows where they stand
lappend options [list "Heat Maps/Placement Density" true]
save_image -width $::env(IMAGE_WIDTH) {*}[concat {*}[lmap option $options {list -display_option $option}]] \
    $::env(IMAGE_FILE)
