source $::env(ENGINE_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set geometry [engine_geometry]

proc block_placement {x1 y1 x2 y2} {
    create_blockage -region [list [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
}

# monitor keep-out with its halo, free of cells and of wires below M8
set edge [dict get $geometry keepout_edge]
block_placement 0 0 $edge $edge
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [routing_layer $name] 0 0 $edge $edge
}

# central channel, open only in the tap windows
lassign [dict get $geometry channel] channel_bottom channel_top
set x [dict get $geometry band_width]
foreach window [dict get $geometry tap_windows] {
    block_placement $x $channel_bottom [lindex $window 0] $channel_top
    set x [lindex $window 2]
}
block_placement $x $channel_bottom [dict get $geometry die_width] $channel_top

# column gaps
set tile_width [dict get $geometry tile_width]
set columns [dict get $geometry columns]
for {set column 0} {$column < 3} {incr column} {
    block_placement [expr {[lindex $columns $column] + $tile_width}] [dict get $geometry south_y] \
        [lindex $columns [expr {$column + 1}]] [dict get $geometry north_top]
}

puts [format "blockages: keep-out to %.1f um from the corner, channel open in %d windows, %d column gaps" \
    [microns $edge] [llength [dict get $geometry tap_windows]] [expr {[llength $columns] - 1}]]
