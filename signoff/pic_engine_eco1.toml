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

[[coverage.exclude]]
module = "core_regs"
text = ["unit_closed && !units_upper_full_q"]
reason = "the upper part of UNITS_DONE takes its first carry after 262,144 current tiles, about 17 million cycles; the units proof covers it"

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
except = [
    # removed: the 85 cells that only the old data logic of the changed
    # registers used (make eco1-place, eco_edits.txt), which the new cones replace
    "_34271_", "_34291_", "_34293_", "_34295_", "_34297_", "_34299_", "_34301_", "_34303_", "_34305_",
    "_34307_", "_34309_", "_34273_", "_34311_", "_34313_", "_34315_", "_34317_", "_34319_", "_34321_",
    "_34323_", "_34325_", "_34327_", "_34329_", "_34275_", "_34331_", "_34333_", "_34277_", "_34279_",
    "_34281_", "_34283_", "_34285_", "_34287_", "_34289_", "_48518_", "_48513_", "_34270_", "_34260_",
    "_34259_", "_34258_", "_48512_", "_47783_", "_47782_", "_34264_", "_34255_", "_34252_", "_34251_",
    "_34412_", "_34411_", "_34432_", "_34434_", "_34436_", "_34438_", "_34437_", "_34440_", "_34442_",
    "_34444_", "_34446_", "_34448_", "_34450_", "_34414_", "_34452_", "_34454_", "_34456_", "_34458_",
    "_34460_", "_34462_", "_34464_", "_34466_", "_34468_", "_34470_", "_34416_", "_34472_", "_34474_",
    "load_slew11950", "_34418_", "_34420_", "_34422_", "_34421_", "_34424_", "_34423_", "_34426_", "_34425_",
    "_34428_", "_34427_", "_34430_", "_34429_",
    # added clock sinks: the 68 new registers of the patch, each on an existing
    # leaf of its clock
    "u_apb.pwdata_bit8_q$_DFF_P_", "u_core_regs.units_clear_q$_DFF_P_",
    "u_core_regs.units_done_q[0]$_DFFE_PP_", "u_core_regs.units_done_q[10]$_DFFE_PP_",
    "u_core_regs.units_done_q[11]$_DFFE_PP_", "u_core_regs.units_done_q[12]$_DFFE_PP_",
    "u_core_regs.units_done_q[13]$_DFFE_PP_", "u_core_regs.units_done_q[14]$_DFFE_PP_",
    "u_core_regs.units_done_q[15]$_DFFE_PP_", "u_core_regs.units_done_q[16]$_DFFE_PP_",
    "u_core_regs.units_done_q[17]$_DFFE_PP_", "u_core_regs.units_done_q[18]$_DFFE_PP_",
    "u_core_regs.units_done_q[19]$_DFFE_PP_", "u_core_regs.units_done_q[1]$_DFFE_PP_",
    "u_core_regs.units_done_q[20]$_DFFE_PP_", "u_core_regs.units_done_q[21]$_DFFE_PP_",
    "u_core_regs.units_done_q[22]$_DFFE_PP_", "u_core_regs.units_done_q[23]$_DFFE_PP_",
    "u_core_regs.units_done_q[24]$_DFFE_PP_", "u_core_regs.units_done_q[25]$_DFFE_PP_",
    "u_core_regs.units_done_q[26]$_DFFE_PP_", "u_core_regs.units_done_q[27]$_DFFE_PP_",
    "u_core_regs.units_done_q[28]$_DFFE_PP_", "u_core_regs.units_done_q[29]$_DFFE_PP_",
    "u_core_regs.units_done_q[2]$_DFFE_PP_", "u_core_regs.units_done_q[30]$_DFFE_PP_",
    "u_core_regs.units_done_q[31]$_DFFE_PP_", "u_core_regs.units_done_q[3]$_DFFE_PP_",
    "u_core_regs.units_done_q[4]$_DFFE_PP_", "u_core_regs.units_done_q[5]$_DFFE_PP_",
    "u_core_regs.units_done_q[6]$_DFFE_PP_", "u_core_regs.units_done_q[7]$_DFFE_PP_",
    "u_core_regs.units_done_q[8]$_DFFE_PP_", "u_core_regs.units_done_q[9]$_DFFE_PP_",
    "u_core_regs.units_middle_full_q$_DFF_P_", "u_core_regs.units_middle_plus_q[0]$_DFF_P_",
    "u_core_regs.units_middle_plus_q[10]$_DFF_P_", "u_core_regs.units_middle_plus_q[11]$_DFF_P_",
    "u_core_regs.units_middle_plus_q[1]$_DFF_P_", "u_core_regs.units_middle_plus_q[2]$_DFF_P_",
    "u_core_regs.units_middle_plus_q[3]$_DFF_P_", "u_core_regs.units_middle_plus_q[4]$_DFF_P_",
    "u_core_regs.units_middle_plus_q[5]$_DFF_P_", "u_core_regs.units_middle_plus_q[6]$_DFF_P_",
    "u_core_regs.units_middle_plus_q[7]$_DFF_P_", "u_core_regs.units_middle_plus_q[8]$_DFF_P_",
    "u_core_regs.units_middle_plus_q[9]$_DFF_P_", "u_core_regs.units_read_q$_DFFE_PP_",
    "u_core_regs.units_upper_full_q$_DFF_P_", "u_core_regs.units_upper_plus_q[0]$_DFF_P_",
    "u_core_regs.units_upper_plus_q[10]$_DFF_P_", "u_core_regs.units_upper_plus_q[11]$_DFF_P_",
    "u_core_regs.units_upper_plus_q[12]$_DFF_P_", "u_core_regs.units_upper_plus_q[13]$_DFF_P_",
    "u_core_regs.units_upper_plus_q[1]$_DFF_P_", "u_core_regs.units_upper_plus_q[2]$_DFF_P_",
    "u_core_regs.units_upper_plus_q[3]$_DFF_P_", "u_core_regs.units_upper_plus_q[4]$_DFF_P_",
    "u_core_regs.units_upper_plus_q[5]$_DFF_P_", "u_core_regs.units_upper_plus_q[6]$_DFF_P_",
    "u_core_regs.units_upper_plus_q[7]$_DFF_P_", "u_core_regs.units_upper_plus_q[8]$_DFF_P_",
    "u_core_regs.units_upper_plus_q[9]$_DFF_P_", "u_packer.egress_current_q$_DFFE_PP_",
    "u_packer.egress_open_q$_DFFE_PP_", "u_packer.unit_closed_q$_SDFF_PP0_",
    "u_register_cdc.dst_request[12]$_DFFE_PP_", "u_register_cdc.src_request_word_q[12]$_DFFE_PP_"
]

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
