kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 8.0
macro_mw.fakeregfile_64x64 = 3.0

[[goal]]
figure = "particle_slots"
value = "bench_particle_interval * bench_multipliers"
max = 60.0

[[goal]]
figure = "bench_bist_cycles"
max = 12000

[[goal]]
figure = "die_area_um2"
max = 18555.0
