set kit $::env(PLATFORM_DIR)/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(LAYOUT_DEF)

# the same layers and adjustment as the flow's global route
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $::env(IMAGE_FILE).rpt

set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Layers/M8 Layers/M9} {
    lappend options [list $control false]
}
lappend options [list "Heat Maps/Routing Congestion" true]
save_image -width $::env(IMAGE_WIDTH) {*}[concat {*}[lmap option $options {list -display_option $option}]] \
    $::env(IMAGE_FILE)
