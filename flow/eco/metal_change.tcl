source $::env(COMMON_FLOW_DIR)/util.tcl

read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
source $::env(ECO_EDITS)

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc signal_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lappend found $iterm
        }
    }
    return $found
}

# a spare is free while every input is on its group's tie-low net and no
# output has a net
proc spare_free {inst group} {
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
            return 0
        }
    }
    return 1
}

# every dont_touch cell and net of the release, which keep the flag
set kept_cells [lsort [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}}]]
set kept_nets [lsort [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]]
puts "eco: [llength $kept_cells] dont_touch cells and [llength $kept_nets] dont_touch nets in the release"

# spare groups, their centres and free cells by kind
set group_cells [dict create]
set free [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_} $name -> group]} {
        continue
    }
    dict lappend group_cells $group $inst
    if {[regexp {^spare_\d+_(.+)_\d+$} $name -> kind] && [spare_free $inst $group]} {
        dict lappend free $kind $name
    }
}
set group_centre [dict create]
dict for {group insts} $group_cells {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $insts]
    dict set group_centre $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
puts "eco: [dict size $group_centre] spare groups"

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        flow_fail "eco: no cell $name in the layout"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        flow_fail "eco: no net $name in the layout"
    }
    return $net
}

# each piece of logic on the nearest free spare of a kind that carries it,
# measured from the group's centre to the registers that the logic joins
set chosen [dict create]
set report [open $::env(ECO_REPORTS)/eco_spares.txt w]
puts $report "logic\tspare\tmaster\tgroup\tdistance_um\tjoins"
foreach cell $eco_cells {
    lassign $cell id kinds inputs joins clock
    set best {}
    foreach alternative $kinds {
        lassign $alternative kind master output pins
        if {![dict exists $free $kind]} {
            continue
        }
        foreach name [dict get $free $kind] {
            set inst [find_inst $name]
            if {[[$inst getMaster] getName] ne $master} {
                flow_fail "eco: spare $name is [[$inst getMaster] getName], not $master"
            }
            regexp {^spare_(\d+)_} $name -> group
            lassign [dict get $group_centre $group] group_x group_y
            set distance 0.0
            foreach register $joins {
                lassign [centre [find_inst $register]] x y
                set distance [expr {max($distance, abs($x - $group_x) + abs($y - $group_y))}]
            }
            if {$best eq {} || $distance < [lindex $best 0] - 1e-6} {
                set best [list $distance $name $group $alternative]
            }
        }
    }
    if {$best eq {}} {
        flow_fail "eco: no free spare carries $id"
    }
    lassign $best distance name group alternative
    if {$distance > $eco_register_distance} {
        flow_fail "eco: the nearest spare for $id, $name, is [format %.1f $distance] um from $joins"
    }
    set kind [lindex $alternative 0]
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $name]
    dict set chosen $id [list $name $group $alternative $inputs $clock]
    puts $report [format "%s\t%s\t%s\t%s\t%.1f\t%s" $id $name [lindex $alternative 1] $group $distance [join $joins ,]]
    puts "eco: $id on $name (group $group, [format %.1f $distance] um)"
}
close $report

# nets whose pins change lose their wires after the edits
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] 1
}

# the tie nets are dont_touch, and the database edits no pin on such a net,
# so the flag is cleared for the edit and set again after it
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        flow_fail "eco: no pin $pin on [$inst getName]"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $keep
    }
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $keep
    touch $net
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        flow_fail "eco: net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# the high tie of a group, whose output has no net until a spare needs it
proc group_high {group} {
    set tie [find_inst spare_${group}_tie_high]
    set iterm [$tie findITerm H]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        $tie setDoNotTouch 0
        set net [new_net spare_${group}_high]
        $iterm connect $net
        $tie setDoNotTouch 1
    }
    touch $net
    return $net
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# every output net first, since the logic reads across its own cells
set output_net [dict create]
dict for {id choice} $chosen {
    dict set output_net $id [new_net $id]
}
proc input_net {reference} {
    lassign $reference kind name
    if {$kind eq "cell"} {
        return [dict get $::output_net $name]
    }
    return [find_net $name]
}

dict for {id choice} $chosen {
    lassign $choice name group alternative inputs clock
    lassign $alternative kind master output pins
    set inst [find_inst $name]
    $inst setDoNotTouch 0
    foreach {pin source} $pins {
        switch -glob $source {
            in* {
                move_pin $inst $pin [input_net [lindex $inputs [string range $source 2 end]]]
            }
            high {
                move_pin $inst $pin [group_high $group]
            }
            low {
            }
        }
    }
    if {$clock ne ""} {
        move_pin $inst CLK [find_net $clock]
    }
    move_pin $inst $output [dict get $output_net $id]
    $inst setDoNotTouch 1
}

foreach move $eco_moves {
    lassign $move gate pin before id
    set inst [find_inst $gate]
    set current [[$inst findITerm $pin] getNet]
    if {$current eq "NULL" || [$current getName] ne $before} {
        flow_fail "eco: $gate/$pin is not on $before"
    }
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    move_pin $inst $pin [dict get $output_net $id]
    $inst setDoNotTouch $keep
}

foreach move $eco_revision {
    lassign $move name pin before after
    set inst [find_inst $name]
    set current [[$inst findITerm $pin] getNet]
    if {$current eq "NULL" || [$current getName] ne $before} {
        flow_fail "eco: $name/$pin is not on $before"
    }
    $inst setDoNotTouch 0
    move_pin $inst $pin [find_net $after]
    $inst setDoNotTouch 1
    puts "eco: $name/$pin from $before to $after"
}

# no input of a cell is left without a net
foreach id [dict keys $chosen] {
    set inst [find_inst [lindex [dict get $chosen $id] 0]]
    foreach iterm [signal_iterms $inst] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
            flow_fail "eco: input [$iterm getMTerm] of [$inst getName] floats"
        }
    }
}

# no new net longer than the reach of a metal-only path, by the half
# perimeter of its pins
dict for {id net} $output_net {
    lassign {1e12 1e12 -1e12 -1e12} left bottom right top
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        set left [expr {min($left, $x)}]
        set bottom [expr {min($bottom, $y)}]
        set right [expr {max($right, $x)}]
        set top [expr {max($top, $y)}]
    }
    set length [expr {$right - $left + $top - $bottom}]
    puts [format "eco: net %s spans %.1f um over %d pins" $id $length [llength [$net getITerms]]]
    if {$length > $::env(ECO_REACH)} {
        flow_fail "eco: net $id spans [format %.1f $length] um, beyond the reach of $::env(ECO_REACH) um"
    }
}

set touched_file [open $::env(ECO_REPORTS)/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $touched_file $name
}
close $touched_file
puts "eco: [dict size $touched] nets touched"

global_route -end_incremental

# signal layers alone; the supply straps above stay as they are
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1 -droute_end_iter 64
if {[check_antennas]} {
    flow_fail "eco: antenna violations after the route"
}

set now_cells [lsort [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}}]]
set now_nets [lsort [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]]
if {$now_cells ne $kept_cells || $now_nets ne $kept_nets} {
    flow_fail "eco: the dont_touch cells or nets differ from the release's"
}
puts "eco: every dont_touch flag of the release stands"

write_db $::env(ECO_OUTPUT)
