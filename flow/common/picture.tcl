# frame in microns, with a margin of 2% around the die
set picture_die [[ord::get_db_block] getDieArea]
set picture_border [expr {0.02 * max([$picture_die dx], [$picture_die dy])}]
set picture_area [lmap value [list \
    [expr {[$picture_die xMin] - $picture_border}] [expr {[$picture_die yMin] - $picture_border}] \
    [expr {[$picture_die xMax] + $picture_border}] [expr {[$picture_die yMax] + $picture_border}]] {microns $value}]
set picture_pixel [expr {([lindex $picture_area 2] - [lindex $picture_area 0]) / $::env(IMAGE_WIDTH)}]
set picture_text_size [expr {$::env(IMAGE_WIDTH) >= 1000 ? 10 : 9}]

# labels and highlights exist only in a session of the viewer. gui::show opens
# one for the script, closes it at the end and passes errors on, where a
# session started with -gui would stay open on an error.
proc draw_picture {script} {
    gui::show [list uplevel #0 $script] false
}

# white text edged in black one pixel wide, so that it reads over routing.
# The viewer draws no line breaks, so each line is a label of its own.
proc picture_label {x y text} {
    global picture_pixel picture_text_size
    set lines [split $text "\n"]
    set step [expr {1.5 * $picture_text_size * $picture_pixel}]
    set y [expr {$y + ([llength $lines] - 1) * $step / 2}]
    foreach line $lines {
        foreach {dx dy} {-1 -1 -1 0 -1 1 0 -1 0 1 1 -1 1 0 1 1} {
            add_label -position [list [expr {$x + $dx * $picture_pixel}] [expr {$y + $dy * $picture_pixel}]] \
                -anchor center -color black -size $picture_text_size $line
        }
        add_label -position [list $x $y] -anchor center -color white -size $picture_text_size $line
        set y [expr {$y - $step}]
    }
}

# box in database units, height 0.5 at its middle
proc picture_box_label {box text {height 0.5}} {
    lassign $box x1 y1 x2 y2
    picture_label [microns [expr {($x1 + $x2) / 2.0}]] [microns [expr {$y1 + $height * ($y2 - $y1)}]] $text
}

# the viewer highlights regions but not single blockages, so a region made
# in this session only outlines an area of the floorplan
proc picture_outline {name box group} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    odb::dbBox_create $region {*}$box
    if {[gui::select Region $name "" "" true $group] != 1} {
        flow_fail "region $name not highlighted"
    }
}

proc inst_box {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# display controls as pairs of name and value
proc picture_save {controls} {
    global picture_area
    set options {}
    foreach control $controls {
        lappend options -display_option $control
    }
    save_image -area $picture_area -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
}

# spare cells, each group also outlined three pixels wide of its cells, so
# that it shows at the engine's scale
proc highlight_spares {group} {
    global picture_pixel
    set boxes [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> name]} {
            continue
        }
        gui::highlight_inst [$inst getName] $group
        set box [inst_box $inst]
        if {[dict exists $boxes $name]} {
            lassign [dict get $boxes $name] x1 y1 x2 y2
            set box [list [expr {min($x1, [lindex $box 0])}] [expr {min($y1, [lindex $box 1])}] \
                [expr {max($x2, [lindex $box 2])}] [expr {max($y2, [lindex $box 3])}]]
        }
        dict set boxes $name $box
    }
    set margin [dbu [expr {3 * $picture_pixel}]]
    dict for {name box} $boxes {
        lassign $box x1 y1 x2 y2
        picture_outline picture_$name [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
            [expr {$x2 + $margin}] [expr {$y2 + $margin}]] $group
    }
    return [dict size $boxes]
}
