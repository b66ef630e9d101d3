foreach name {DATABASE NETLIST DEF_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "write_netlist: $name is not set"
        exit 1
    }
}
if {![file exists $::env(DATABASE)]} {
    puts "write_netlist: no database $::env(DATABASE)"
    exit 1
}
read_db $::env(DATABASE)

# physical cells have no simulation model
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
write_def $::env(DEF_FILE)
puts "write_netlist: [file tail $::env(DATABASE)] written as [file tail $::env(NETLIST)]"
