include = ["signoff/pic_engine_eco2.limits.toml", "signoff/pic_engine.power.toml"]
design = "designs/pic_engine_eco2.json"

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

# the project's power goal at the workload, 5% below release 1.1's 671.7 mW
[[goal]]
figure = "power_mw"
max = 638.0

[[coverage.exclude]]
module = "core_regs"
text = ["unit_closed && !units_upper_full_q"]
reason = "the upper part of UNITS_DONE takes its first carry after 262,144 current tiles, about 17 million cycles; the units proof (make proof) covers it"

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

# release 1.4's routed engine as make rebuilds it from the released sources.
# The change is made in metal alone, so every cell stays in its place with its
# master, fill included, and the supply layers M8 and M9 and the vias that
# reach them stay as they are. The clock tree gains one sink
[frozen]
start = "build/pic_engine/results/asap7/pic_engine/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9"]
except = ["spare_25_register_0"]
reason = "the spare register that holds the clear of OVERFLOW_TILES is the one new sink of the clock tree, on the leaf of the clear registers beside it"

[files]
synth = "build/eco2/synth/pic_engine.v"
def = "build/pic_engine/results/asap7/pic_engine/eco2/6_final.def"
gds = "build/pic_engine/results/asap7/pic_engine/eco2/6_final.gds"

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
