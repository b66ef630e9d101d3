foreach name {DATABASE LIBERTY_FILES PLATFORM_DIR SPEF_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "estimated_spef: $name is not set"
        exit 1
    }
}
if {![file exists $::env(DATABASE)]} {
    puts "estimated_spef: no database $::env(DATABASE)"
    exit 1
}
foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
