add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails on M1 and M2, straps on M5 and M6; the M6 straps run the whole
# width and are the tile's supply pins, for the engine's M7 to land on
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.08 \
    -extend_to_boundary
# no -cut_pitch below M6: the default V4 and V5 arrays keep 34 nm between
# cuts, over the 33 nm rule, and the wider pitch that V6 needs is the
# engine's concern where its M7 lands on these pins
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the macros' supply pins are M4 bars across their width, which M5 straps
# over each macro join to the core's M6 straps. The macro grid takes half
# the row halo, because the core straps must still reach the rails that end
# beside a macro
set halo [expr {$::env(MACRO_ROWS_HALO_X) / 2.0}]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_64x64} \
    -orient {R0 MY MX R180} -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
