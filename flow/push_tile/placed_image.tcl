set kit $::env(PLATFORM_DIR)/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/fakeram_256x128.lef
read_lef $kit/fakeregfile_64x64.lef
read_def $::env(LAYOUT_DEF)

# supply grid left out, so that cells and macros show
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
