include = ["signoff/pic_engine_eco1.limits.toml", "signoff/pic_engine.power.toml"]
design = "designs/pic_engine_eco1.json"

[[mode]]
name = "func"
sdc = ["constraints/pic_engine.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pic_engine.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pic_engine.shift.sdc"]

[[timing.port]]
name = "test_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "ing_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "egr_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# both resets are bounded by a maximum delay to their synchronizers in func and bist, and carry only a
# short delay from their clock's mean arrival
[[timing.port]]
name = "rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "presetn"
modes = ["func", "bist"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "each reset is asserted and released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_cdc.src_request_q", "u_register_cdc.dst_ack_q", "u_register_cdc.dst_alive_q"]
reason = "request, acknowledge and alive flags of the register handshake, each through its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_cdc.src_request_word_q", "u_register_cdc.dst_response_word_q"]
reason = "the request word is held while the request flag is high and is taken only once that flag is synchronized, and the response word likewise under the acknowledge"

[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in", "test_scan_out"]
stage = "layout"
reason = "the layout flow swaps the registers for scan cells and stitches the top's own two chains"

# the ECO's own goals. No start cell may move. The patch adds 68 registers, and
# the fan-in cones of those and of the 67 registers whose logic it changes take
# 359 cells of the patched netlist that the routed engine of release 1.2 does not
# already hold (make eco1-edits, build/eco1/cones.txt). These 427 cells are what
# the patch adds at synthesis, so the layout may add at most twice as many,
# 854, repair and hold cells included. The whole netlist's count moves by
# synthesis alone (the patched netlist has 31,271 cells against 31,672, fewer
# although logic was added), so it is no measure of the patch. The routed
# engine of release 1.2 has 48,048 signal nets, and at most 2% of them, 960,
# may be routed again
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 854

[[goal]]
figure = "nets_rerouted"
max = 960

# the project's power goal at the workload, 5% below release 1.1's 671.7 mW
[[goal]]
figure = "power_mw"
max = 638.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "push_tile"
lef = "build/pic_engine/tile/push_tile.lef"
lib = { slow = "build/pic_engine/tile/push_tile_slow.lib", typical = "build/pic_engine/tile/push_tile_typical.lib", fast = "build/pic_engine/tile/push_tile_fast.lib" }
gds = "build/push_tile/results/asap7/push_tile/base/6_final.gds"

# the routed engine of release 1.2 as make rebuilds it. Removed cells and the
# clock sinks of the new registers are the only changes that the ECO may make
# to what this table keeps
[frozen]
start = "build/pic_engine/results/asap7/pic_engine/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.3 is a functional ECO of release 1.2's routed engine"

[files]
synth = "build/eco1/synth/pic_engine.v"
def = "build/pic_engine/results/asap7/pic_engine/eco1/6_final.def"
gds = "build/pic_engine/results/asap7/pic_engine/eco1/6_final.gds"

[[rebuilt]]
committed = "signoff/pic_engine.power.toml"
built = "build/pic_engine/power_sources.toml"

[[allow]]
what = "latch"
names = ["scan_lockup_33"]
reason = "lockup latch where chain 33 passes from the APB registers on pclk to the core registers on clk in shift"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB address is a byte address whose two low bits are ignored, and no register has a writable bit above bit 3 but bit 8 of STATUS_CLEAR"
