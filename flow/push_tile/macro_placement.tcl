source $::env(COMMON_FLOW_DIR)/util.tcl
source $::env(COMMON_FLOW_DIR)/checks.tcl

proc snap {value step direction} {
    set steps [expr {double($value) / $step}]
    if {$direction eq "down"} {
        return [expr {int(floor($steps + 1e-9)) * $step}]
    }
    return [expr {int(ceil($steps - 1e-9)) * $step}]
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "macro %-24s %-4s at %8.3f %8.3f" [$inst getName] $orientation [microns $x] [microns $y]]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set grid [lcm [$site getWidth] [[routing_layer M5] getPitch]]

set memories [macros_of fakeram_256x128]
set banks [macros_of fakeregfile_64x64]
if {[llength $memories] != 3 || [llength $banks] != 4} {
    flow_fail "expected 3 fakeram_256x128 and 4 fakeregfile_64x64, found [llength $memories] and [llength $banks]"
}
set field {}
set buffers {}
foreach inst $memories {
    if {[string match *u_field* [$inst getName]]} {
        lappend field $inst
    } else {
        lappend buffers $inst
    }
}
if {[llength $field] != 1} {
    flow_fail "no single field memory among [lmap inst $memories {$inst getName}]"
}

# both macros have all their pins on M4 along the west edge in R0, and MY
# turns them east. The memories stand flush with the inner (north) edge.
set memory_width [[[lindex $memories 0] getMaster] getWidth]
set memory_height [[[lindex $memories 0] getMaster] getHeight]
set memory_y [expr {[$core yMax] - $memory_height}]

# the field memory sits in the north-west corner with its pins towards the
# gather channel. The particle buffers face each other across the central
# channel, which also takes the clock pin.
set central_channel [dbu 24.0]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
place_at $field [$core xMin] $memory_y MY
place_at [lindex $buffers 0] [snap [expr {$middle - $central_channel / 2 - $memory_width}] $grid down] $memory_y MY
place_at [lindex $buffers 1] [snap [expr {$middle + $central_channel / 2}] $grid up] $memory_y R0

# the banks stand as two back-to-back pairs with their pins out, halfway up
# the band below the memories. The deposit logic fills the channel between
# the pairs and the band west of them.
set bank_width [[[lindex $banks 0] getMaster] getWidth]
set bank_height [[[lindex $banks 0] getMaster] getHeight]
set east_channel [dbu 16.0]
set pair_channel [dbu 24.0]
set halo [dbu $::env(MACRO_ROWS_HALO_Y)]
set bank_y [snap [expr {[$core yMin] + ($memory_y - $halo - [$core yMin] - $bank_height) / 2}] $grid down]
set pair_b [snap [expr {[$core xMax] - $east_channel - 2 * $bank_width}] $grid down]
set pair_a [snap [expr {$pair_b - $pair_channel - 2 * $bank_width}] $grid down]
place_at [lindex $banks 0] $pair_a $bank_y R0
place_at [lindex $banks 1] [expr {$pair_a + $bank_width}] $bank_y MY
place_at [lindex $banks 2] $pair_b $bank_y R0
place_at [lindex $banks 3] [expr {$pair_b + $bank_width}] $bank_y MY

check_macros

# the nets into the east particle buffer's pins climb the central channel
# from the logic below, and at the channel's south mouth they overflowed by
# a track. Global placement leaves the mouth free, so fewer nets end there.
set mouth_half [dbu 6.0]
set east_x [lindex [[lindex $buffers 1] getLocation] 0]
set mouth [odb::dbBlockage_create $block [expr {$east_x - $central_channel / 2}] [expr {$memory_y - $mouth_half}] \
    $east_x [expr {$memory_y + $mouth_half}]]
$mouth setSoft
puts [format "central channel mouth: kept free in global placement from %.3f to %.3f um, %.3f to %.3f um" \
    [microns [expr {$east_x - $central_channel / 2}]] [microns $east_x] \
    [microns [expr {$memory_y - $mouth_half}]] [microns [expr {$memory_y + $mouth_half}]]]
