source $::env(COMMON_FLOW_DIR)/util.tcl
source $::env(COMMON_FLOW_DIR)/scan.tcl

save_stage 1_synth

# constraints that match nothing
fail_on_warnings "the constraints" [list read_sdc $::env(FLOW_SDC_FILE)]

# collar select buffers carry the case analysis of mode bist
set select_buffers [get_cells -hierarchical *u_bist_sel_buf]
if {[llength $select_buffers] != 7} {
    flow_fail "expected 7 collar select buffers, found [llength $select_buffers]"
}
set_dont_touch $select_buffers

# outline from the synthesized area, with every flip-flop counted as its
# scan twin and a tap estimate, at the utilization of CORE_UTILIZATION
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach library [$db getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [$site getHeight]
set site_width [$site getWidth]
set height_step [lcm $row_height [[routing_layer M4] getPitch]]
set width_step [lcm $site_width [[routing_layer M5] getPitch]]

set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]
set tap_distance 25.0
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]

# the clock tree, hold buffers and timing repair add TILE_LAYOUT_GROWTH
# percent to the cell area, so the core is sized for the routed tile
set routed_cell_area [expr {$cell_area * (1.0 + $::env(TILE_LAYOUT_GROWTH) / 100.0)}]
set core_area [expr {($routed_cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set side [expr {sqrt($core_area)}]
    set rows [expr {$side / [microns $row_height]}]
    set taps [expr {$rows * ($side / (2 * $tap_distance) + 3.5)}]
    set core_area [expr {($routed_cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}

# a margin of one row height and one M5 step keeps the rails and straps off
# the die edge, because only the M6 straps may become supply pins. The core's
# north edge stays on the grid of rows and M4 tracks that the memories need.
set margin_y $row_height
set margin_x $width_step
set core_top [expr {round(($margin_y + [dbu [expr {sqrt($core_area)}]]) / double($height_step)) * $height_step}]
set core_width [dbu [expr {$core_area / [microns [expr {$core_top - $margin_y}]]}]]
set core_right [expr {round(($margin_x + $core_width) / double($width_step)) * $width_step}]

# least outline that holds the 84 um memories with the bank pairs below them,
# and the three memories with their channels side by side
set least_height [dbu 124.0]
set least_width [dbu 112.0]
if {$core_top - $margin_y < $least_height || $core_right - $margin_x < $least_width} {
    puts "WARNING: the outline cannot hold the macros, so it is enlarged"
    set core_top [expr {max($core_top, int(ceil(($margin_y + $least_height) / double($height_step))) * $height_step)}]
    set core_right [expr {max($core_right, int(ceil(($margin_x + $least_width) / double($width_step))) * $width_step)}]
}

# a held outline replaces the derived one, on the same grid of steps
if {[info exists ::env(TILE_OUTLINE)] && $::env(TILE_OUTLINE) ne ""} {
    lassign $::env(TILE_OUTLINE) die_width die_height
    set core_right [expr {[dbu $die_width] - $margin_x}]
    set core_top [expr {[dbu $die_height] - $margin_y}]
    if {($core_right % $width_step) != 0 || ($core_top % $height_step) != 0} {
        flow_fail "the held outline $die_width x $die_height um is off the grid of rows and tracks"
    }
    puts "outline: held at $die_width x $die_height um"
}

set core [list [microns $margin_x] [microns $margin_y] [microns $core_right] [microns $core_top]]
set die [list 0 0 [microns [expr {$core_right + $margin_x}]] [microns [expr {$core_top + $margin_y}]]]
set core_area_um2 [expr {[microns [expr {$core_right - $margin_x}]] * [microns [expr {$core_top - $margin_y}]]}]

puts [format "outline: cells %.1f um2, macros %.1f um2, about %.0f taps" $cell_area $macro_area $taps]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%% before repair, %.1f%% expected when routed" \
    [lindex $die 2] [lindex $die 3] [expr {[lindex $core 2] - [lindex $core 0]}] [expr {[lindex $core 3] - [lindex $core 1]}] \
    [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / $core_area_um2}] \
    [expr {100.0 * ($routed_cell_area + $macro_area + $taps * $tap_area) / $core_area_um2}]]

set ::env(DIE_AREA) $die
set ::env(CORE_AREA) $core
unset ::env(CORE_UTILIZATION)
