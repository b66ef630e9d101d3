source $::env(ENGINE_FLOW_DIR)/geometry.tcl
source $::env(COMMON_FLOW_DIR)/scan.tcl

set block [ord::get_db_block]
set geometry [engine_geometry]

# corridor fences, one a column beside its tile's data pins
set edge [dict get $geometry keepout_edge]
set tile_width [dict get $geometry tile_width]
set die_height [dict get $geometry die_height]
set boxes [dict create]
set patterns [dict create]
set tile_fence [dict create]
set column 0
foreach x [dict get $geometry columns] {
    set left [expr {$column == 0 ? $edge : $x}]
    set right [expr {$x + $tile_width}]
    dict set boxes south_column_$column [list $left 0 $right [dict get $geometry south_y]]
    dict set boxes north_column_$column [list $left [dict get $geometry north_top] $right $die_height]
    foreach row {0 1} side {south north} {
        set tile [expr {4 * $row + $column}]
        dict set patterns ${side}_column_$column [list [format {^u_merge_%d_%d\.} $row $column] \
            [format {^u_row_bus_%d\.[a-z_]+\\?\[%d\\?\]} $row $column] \
            [format {^(merge|tile)_reset_n_q\\?\[%d\\?\]} $tile]]
        if {$column == 0} {
            dict lappend patterns ${side}_column_0 [format {^row_reset_n_q\\?\[%d\\?\]} $row]
        }
        dict set tile_fence u_tile_$tile ${side}_column_$column
    }
    incr column
}

# registers and clock gates by name
set fence_of [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
    }
    dict for {fence fence_patterns} $patterns {
        foreach pattern $fence_patterns {
            if {[regexp $pattern [$inst getName]]} {
                dict set fence_of $inst $fence
            }
        }
    }
}

# logic joins a fence when every register, tile pin and port that it feeds
# belongs to that fence. The walk back from these leaves out the clock,
# reset and enable trees
set largest_net 300
set feeds [dict create]
proc walk_back {net sink} {
    upvar feeds feeds largest_net largest_net
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen $net] || [llength [$net getITerms]] > $largest_net} {
            continue
        }
        dict set seen $net 1
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            continue
        }
        dict set feeds $inst $sink 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pending [$iterm getNet]
            }
        }
    }
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set sink [dict get $tile_fence [$inst getName]]
    } elseif {[$master isSequential]} {
        set sink [expr {[dict exists $fence_of $inst] ? [dict get $fence_of $inst] : "none"}]
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            walk_back [$iterm getNet] $sink
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
        walk_back [$bterm getNet] none
    }
}
dict for {inst sinks} $feeds {
    set sinks [dict keys $sinks]
    if {[llength $sinks] == 1 && $sinks ne "none"} {
        dict set fence_of $inst $sinks
    }
}

# inclusive fences, whose area other cells cannot use either, so the rest
# of the top logic places in the band and the corridor gaps
set members [dict create]
dict for {inst fence} $fence_of {
    dict lappend members $fence $inst
}
dict for {fence box} $boxes {
    if {![dict exists $members $fence]} {
        flow_fail "fence $fence holds no cell"
    }
    set region [odb::dbRegion_create $block $fence]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $fence]
    foreach inst [dict get $members $fence] {
        $group addInst $inst
    }
    puts [format "fence %-14s %5d cells in %.1f %.1f %.1f %.1f um" $fence [llength [dict get $members $fence]] \
        {*}[lmap value $box {microns $value}]]
}
