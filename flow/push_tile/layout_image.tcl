set kit $::env(PLATFORM_DIR)/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
    read_lef $kit/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# supply grid and fill left out, so the signal routing shows
set options {}
foreach control {Nets/Power Nets/Ground} {
    lappend options [list $control false]
}
save_image -width $::env(IMAGE_WIDTH) {*}[concat {*}[lmap option $options {list -display_option $option}]] \
    $::env(IMAGE_FILE)
