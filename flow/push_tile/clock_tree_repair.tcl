source $::env(COMMON_FLOW_DIR)/util.tcl
source $::env(COMMON_FLOW_DIR)/scan.tcl

# the stitch joins a scan output straight to the last cell of its chain
# where the RTL's tie cell drove the port, so such outputs get the port
# buffer that every other output has
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    set driver [driver_iterm $net]
    if {$driver eq "" || [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_[incr added]]
    set port_net [odb::dbNet_create $block port_net_$added]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin [$bterm getBBox]
    $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
}
global_connect
puts "port buffers: $added added on outputs driven by logic"

# port budgets now follow the tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(TILE_CONSTRAINTS)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
save_stage 4_cts
