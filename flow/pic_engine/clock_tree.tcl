source $::env(ENGINE_FLOW_DIR)/geometry.tcl
source $::env(COMMON_FLOW_DIR)/scan.tcl
source $::env(ENGINE_FLOW_DIR)/clock_groups.tcl

set block [ord::get_db_block]
set geometry [engine_geometry]
set_dont_use $::env(DONT_USE_CELLS)

# wire estimates of the layout tool, in force for the whole step
source $::env(ENGINE_ESTIMATES_TCL)

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc place_clock_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    return $inst
}

# sinks of the clock port
set clock_net [[$block findBTerm clk] getNet]
set tile_pins {}
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend tile_pins $iterm
    } else {
        lappend sinks $iterm
    }
}

# each sink's branch, as the scan order took it
set port_registers [port_registers]
set groups [dict create]
foreach iterm $sinks {
    dict lappend groups [clock_group [$iterm getInst] $port_registers $geometry] $iterm
}

# each tile pin has a driver of its own, because its delay is set apart
# from the registers of its column
foreach iterm $tile_pins {
    dict set groups tile_[scan [[$iterm getInst] getName] u_tile_%d] [list $iterm]
}
dict for {group members} $groups {
    puts "clock tree: $group holds [llength $members] sinks"
}

# trunk from the clock pin along the central channel, a repeater and a tap
# in the window of each column
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root [place_clock_cell BUFx16f_ASAP7_75t_R clkbuf_trunk_root [dbu 4.0] $trunk_y]
[$root findITerm A] connect $clock_net
foreach iterm $sinks {
    $iterm disconnect
}
foreach iterm $tile_pins {
    $iterm disconnect
}
set trunk_net [new_clock_net clk_trunk]
[$root findITerm Y] connect $trunk_net

set taps_group [$block findGroup clock_taps]
set column 0
foreach window [dict get $geometry tap_windows] {
    lassign $window left bottom right top
    set middle_x [expr {($left + $right) / 2}]
    set window_y [expr {($bottom + $top) / 2}]
    set repeater [place_clock_cell BUFx16f_ASAP7_75t_R clkbuf_trunk_$column \
        [expr {$middle_x - [dbu 2.0]}] $window_y]
    [$repeater findITerm A] connect $trunk_net
    set trunk_net [new_clock_net clk_trunk_$column]
    [$repeater findITerm Y] connect $trunk_net
    $taps_group addInst $repeater

    # the tap carries the column's load, so the trunk drives only the next
    # window
    set tap [place_clock_cell BUFx16f_ASAP7_75t_R clkbuf_trunk_tap_$column [expr {$middle_x + [dbu 2.0]}] $window_y]
    [$tap findITerm A] connect $trunk_net
    $taps_group addInst $tap
    set tap_net [new_clock_net clk_trunk_tap_$column]
    [$tap findITerm Y] connect $tap_net

    # the column's registers hang on a node of their own beside the tap, so
    # that the delay which sets them apart from the tiles is shared by all
    # four corridor branches and gives common clock path to their neighbours
    set node [place_clock_cell BUFx16f_ASAP7_75t_R clkbuf_node_column_$column $middle_x \
        [expr {$window_y - [dbu 1.5]}]]
    [$node findITerm A] connect $tap_net
    $taps_group addInst $node
    set node_net [new_clock_net clk_trunk_node_column_$column]
    [$node findITerm Y] connect $node_net

    # the corridor branches cross the tiles on M7, so their buffers stand
    # in the corridors straight below and above the window
    foreach side {south north} y [list [expr {[dict get $geometry south_y] / 2}] \
        [expr {([dict get $geometry north_top] + [dict get $geometry die_height]) / 2}]] {
        foreach group [list ${side}_$column ${side}_${column}_plain] {
            if {![dict exists $groups $group]} {
                continue
            }
            set branch [place_clock_cell BUFx12f_ASAP7_75t_R clkbuf_branch_$group $middle_x $y]
            [$branch findITerm A] connect $node_net
            dict set roots $group $branch
        }
    }
    foreach tile [list $column [expr {$column + 4}]] y [list [expr {$bottom + [dbu 1.0]}] [expr {$top - [dbu 2.0]}]] {
        set driver [place_clock_cell BUFx24_ASAP7_75t_R clkbuf_tile_$tile $middle_x $y]
        [$driver findITerm A] connect $tap_net
        $taps_group addInst $driver
        dict set roots tile_$tile $driver
    }
    incr column
}

# the band's branches start at a node of their own at the root, beside
# the clock pin, for the same reason
set band_node [place_clock_cell BUFx16f_ASAP7_75t_R clkbuf_node_band [dbu 8.0] $trunk_y]
[$band_node findITerm A] connect [[$root findITerm Y] getNet]
set band_net [new_clock_net clk_trunk_node_band]
[$band_node findITerm Y] connect $band_net
foreach group {ports ports_plain band band_plain} {
    if {![dict exists $groups $group]} {
        continue
    }
    set x_sum 0
    set y_sum 0
    foreach iterm [dict get $groups $group] {
        lassign [inst_center [$iterm getInst]] x y
        incr x_sum $x
        incr y_sum $y
    }
    set count [llength [dict get $groups $group]]
    set branch [place_clock_cell BUFx12f_ASAP7_75t_R clkbuf_branch_$group \
        [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    [$branch findITerm A] connect $band_net
    dict set roots $group $branch
}

# layers of the trunk, a setting of the layout tool
source $::env(ENGINE_CLOCK_LAYERS_TCL)

# each branch drives its sinks, and the tree builder grows a tree on it
set tree_nets {}
dict for {group driver} $roots {
    set net [new_clock_net clk_$group]
    [$driver findITerm Y] connect $net
    foreach iterm [dict get $groups $group] {
        $iterm connect $net
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend tree_nets [[$inst findITerm GCLK] getNet]
        }
    }
    if {![string match tile_* $group]} {
        lappend tree_nets $net
    }
}
global_connect

# pclk stays in the band. Its branch is evened out with the core clock's,
# because in shift both clocks come in phase and are timed together
set apb_port_net [[$block findBTerm pclk] getNet]
set apb_sinks [$apb_port_net getITerms]
set apb_pin [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set branch [place_clock_cell BUFx12f_ASAP7_75t_R clkbuf_branch_apb [dbu 4.0] [$apb_pin yMin]]
[$branch findITerm A] connect $apb_port_net
set apb_net [new_clock_net clk_apb]
[$branch findITerm Y] connect $apb_net
foreach iterm $apb_sinks {
    set inst [$iterm getInst]
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $apb_net
    $inst setDoNotTouch $dont_touch
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[$inst findITerm GCLK] getNet]
    }
}
lappend tree_nets $apb_net
global_connect

# the branches' trees are built from the buffers of the tile's own tree, so
# that the registers beside a tile see their clock scale between corners as
# the tile's registers do
set tile_clock_cells [open $::env(TILE_CLOCK_CELLS)]
set tree_cells [split [string trim [read $tile_clock_cells]] \n]
close $tile_clock_cells
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -buf_list $tree_cells \
    {*}$::env(ENGINE_TREE_OPTIONS)

source $::env(ENGINE_FLOW_DIR)/clock_balance.tcl
set_propagated_clock [all_clocks]
balance_branches placement $::env(REPORTS_DIR)/clock_branches.txt
