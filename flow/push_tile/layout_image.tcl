source $::env(COMMON_FLOW_DIR)/util.tcl

set kit $::env(PLATFORM_DIR)/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
    read_lef $kit/$macro.lef
}
read_def $::env(LAYOUT_DEF)

source $::env(COMMON_FLOW_DIR)/picture.tcl

# role of a macro, after the collar table
proc macro_role {name} {
    if {[regexp {^u_field\.} $name]} {
        return "field\nmemory"
    }
    if {[regexp {^u_pbuf_([0-9]+)\.} $name -> number]} {
        return "particle\nbuffer $number"
    }
    if {[regexp {^u_bank_([0-9]+)\.} $name -> number]} {
        return "bank $number"
    }
    return $name
}

# banks stand back to back in pairs and a label is wider than a bank, so even
# banks are labelled in their upper half and odd ones in the lower
proc label_height {name} {
    if {[regexp {^u_bank_([0-9]+)\.} $name -> number]} {
        return [expr {$number % 2 ? 0.25 : 0.75}]
    }
    return 0.5
}

set macros [all_macros]
if {[llength $macros] != 7} {
    flow_fail "expected 7 macros, found [llength $macros]"
}

# supply grid and instance names left out, so that cells, routing and the
# macro labels show
draw_picture {
    foreach inst $macros {
        set group [expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? 0 : 4}]
        gui::highlight_inst [$inst getName] $group
        picture_box_label [inst_box $inst] [macro_role [$inst getName]] [label_height [$inst getName]]
    }
    highlight_spares 1
    picture_save {{Nets/Power false} {Nets/Ground false} {Misc/Instances/Names false}}
}
