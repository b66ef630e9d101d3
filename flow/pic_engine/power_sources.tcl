source $::env(COMMON_FLOW_DIR)/util.tcl

read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# M9 straps of a supply net
proc strap_ranges {net_name} {
    set ranges {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend ranges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    return $ranges
}

# bumps on a square grid for each net, VSS offset by half a pitch from VDD.
# Each bump feeds every strap of its net under its pad at four points
set pitch [dbu $::env(ENGINE_BUMP_PITCH)]
set pad [dbu $::env(ENGINE_BUMP_PAD)]
set half_pad [expr {$pad / 2}]
set offsets [lmap step {-3 -1 1 3} {expr {$step * $pad / 8}}]
set file [open $::env(SOURCES_FILE) w]
puts $file "\[power\]"
foreach net {VDD VSS} first [list [expr {$pitch / 2}] $pitch] {
    set straps [strap_ranges $net]
    set points {}
    set bumps 0
    for {set y $first} {$y + $half_pad <= [$die yMax]} {incr y $pitch} {
        for {set x $first} {$x + $half_pad <= [$die xMax]} {incr x $pitch} {
            set fed 0
            foreach strap $straps {
                lassign $strap left right bottom top
                set middle [expr {($left + $right) / 2}]
                if {abs($middle - $x) > $half_pad || $bottom > $y - $half_pad || $top < $y + $half_pad} {
                    continue
                }
                foreach offset $offsets {
                    lappend points [format {["M9", %.3f, %.3f]} [microns $middle] [microns [expr {$y + $offset}]]]
                }
                incr fed
            }
            if {$fed == 0} {
                flow_fail "the $net bump at [microns $x] [microns $y] um has no $net strap under its pad"
            }
            incr bumps
        }
    }
    puts $file "sources.$net = \[\n    [join $points ",\n    "]\n\]"
    puts "power sources: $bumps $net bumps, [llength $points] points on the M9 straps"
}
close $file
