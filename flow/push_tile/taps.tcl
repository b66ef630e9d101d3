source $::env(COMMON_FLOW_DIR)/util.tcl

# rows are cut at the macro halos, the placement keep-out around each macro
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# a row piece beside a macro that kept no tap gets one by hand at its west end
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps_by_row [dict create]
set tap_count 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend taps_by_row [$box yMin] [$box xMin]
        incr tap_count
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {!$tapped} {
        set inst [odb::dbInst_create $block $tap_master TAP_ROW_[incr added]]
        $inst setOrient [$row getOrient]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
    }
}
puts "taps: $tap_count placed by tapcell, $added by hand in rows that had none"
