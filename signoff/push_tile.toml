include = "signoff/push_tile.limits.toml"
design = "designs/push_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/push_tile.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/push_tile.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/push_tile.shift.sdc"]

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in", "test_scan_out"]
stage = "layout"
reason = "the layout flow swaps the registers for scan cells and stitches the four chains"

# the project's power goal at the workload, 5% below release 1.1's 81.5 mW
[[goal]]
figure = "power_mw"
max = 77.4

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[files]
synth = "build/push_tile/synth/push_tile.v"
def = "build/push_tile/results/asap7/push_tile/base/6_final.def"
gds = "build/push_tile/results/asap7/push_tile/base/6_final.gds"
