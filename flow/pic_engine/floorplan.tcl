source $::env(ENGINE_FLOW_DIR)/geometry.tcl

save_stage 1_synth

# constraints that match nothing
fail_on_warnings "the constraints" [list read_sdc $::env(FLOW_SDC_FILE)]

# metal revision cells of the ID register. Tie repair would give each bit a
# tie cell of its own and buffer removal would take the bit buffers out, so
# the ten cells and their nets are kept as synthesis wrote them, for a change
# of metal alone to move a bit later
set revision_cells [get_cells -hierarchical u_apb.u_metal_revision.u_*]
if {[llength $revision_cells] != 10} {
    flow_fail "expected 10 metal revision cells, found [llength $revision_cells]"
}
set block [ord::get_db_block]
foreach bit {0 1 2 3 4 5 6 7} {
    set buffer [$block findInst u_apb.u_metal_revision.u_bit$bit]
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    set loads [llength [[[$buffer findITerm Y] getNet] getITerms]]
    if {$driver eq "NULL" || ![string match u_apb.u_metal_revision.u_tie_* [[$driver getInst] getName]]
        || $loads < 2} {
        flow_fail "metal revision bit $bit is not read from a tie cell through its buffer"
    }
}
set_dont_touch $revision_cells
set_dont_touch [get_nets -of_objects $revision_cells]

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
