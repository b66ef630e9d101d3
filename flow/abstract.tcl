set view $::env(VIEW)
foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
read_db $::env(BLOCK_DATABASE)
set block [ord::get_db_block]
set name [$block getName]

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
    puts "abstract: $name, [llength [$block getBTerms]] pins, written to $::env(VIEW_FILE)"
} elseif {$view eq "clock_cells"} {
    # buffers of the block's clock tree, one master a line
    set masters {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] && [$master getType] eq "CORE" && [regexp {^BUF} [$master getName]]} {
                lappend masters [$master getName]
            }
        }
    }
    set masters [lsort -unique $masters]
    if {[llength $masters] == 0} {
        error "abstract: $name has no buffer in its clock tree"
    }
    set file [open $::env(VIEW_FILE) w]
    puts $file [join $masters \n]
    close $file
    puts "clock cells: $name, [llength $masters] buffer masters, written to $::env(VIEW_FILE)"
} else {
    # the input drivers of the block's constraints would be counted into
    # every arc of the model, so the constraints are read without them
    set ::timing_view 1

    # a block with a built tree gives its insertion delay to the clock
    # pin's tree arcs, and its port budgets count from that tree
    set clock_net [[$block findBTerm clk] getNet]
    set tree_built 0
    foreach iterm [$clock_net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE" && [regexp {^(BUF|INV|CKBUF|CKINV)} \
                [[[$iterm getInst] getMaster] getName]]} {
            set tree_built 1
        }
    }
    set ::clock_tree_built $tree_built
    read_sdc $::env(BLOCK_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }

    # parasitics from the block's own extraction, from its wires, or from
    # its placement
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {[info exists ::env(BLOCK_SPEF)]} {
        read_spef $::env(BLOCK_SPEF)
    } elseif {$routed} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        set spef [file rootname $::env(VIEW_FILE)].spef
        write_spef $spef
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
    puts "timing view: clock tree [expr {$tree_built ? "built" : "ideal"}], [expr {$routed ? "routed" : "placed"}] block"
    write_timing_model -library_name ${name}_$view -cell_name $name $::env(VIEW_FILE)
    puts "timing view: $name at the $view corner, written to $::env(VIEW_FILE)"
}
