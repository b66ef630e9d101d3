source $::env(ENGINE_FLOW_DIR)/geometry.tcl

save_stage 1_synth

# constraints that match nothing
fail_on_warnings "the constraints" [list read_sdc $::env(FLOW_SDC_FILE)]

# die and core, inset by one row and one column step so that the rails
# and straps stay inside the die
set geometry [engine_geometry]
set die_width [dict get $geometry die_width]
set die_height [dict get $geometry die_height]
set margin_x [dict get $geometry column_step]
set margin_y [dict get $geometry row_height]

set ::env(DIE_AREA) [list 0 0 [microns $die_width] [microns $die_height]]
set ::env(CORE_AREA) [list [microns $margin_x] [microns $margin_y] \
    [microns [expr {$die_width - $margin_x}]] [microns [expr {$die_height - $margin_y}]]]

puts [format "engine: tile %.3f x %.3f um, die %.3f x %.3f um" \
    [microns [dict get $geometry tile_width]] [microns [dict get $geometry tile_height]] \
    [microns $die_width] [microns $die_height]]
puts [format "engine: band %.3f um, columns at %s um, rows at y %.3f and %.3f um" \
    [microns [dict get $geometry band_width]] \
    [join [lmap x [dict get $geometry columns] {format %.3f [microns $x]}] " "] \
    [microns [dict get $geometry south_y]] [microns [dict get $geometry north_y]]]
