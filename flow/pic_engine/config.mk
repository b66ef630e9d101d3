export DESIGN_NAME = pic_engine
export DESIGN_NICKNAME = pic_engine
export PLATFORM = asap7

export ENGINE_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export COMMON_FLOW_DIR := $(abspath $(ENGINE_FLOW_DIR)/../common)

# synthesis
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/pic_engine.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(abspath $(ENGINE_FLOW_DIR)/../../constraints/pic_engine.flow.sdc)
export FLOW_SDC_FILE = $(SDC_FILE)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# the platform's list is replaced: flip-flops without a scan twin, latches
# and falling-edge cells stay out, and of the weak xp cells only the HB delay
# cells are allowed, for hold repair
override export DONT_USE_CELLS = *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* HAxp*_ASAP7* \
  INVxp*_ASAP7* MAJIxp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1*xp*_ASAP7* OAI*xp*_ASAP7* \
  XNOR2xp*_ASAP7* XOR2xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# tiles by their abstract and slow view
export TILE_LEF ?= $(WORK_HOME)/tile/push_tile.lef
export TILE_SLOW_LIB ?= $(WORK_HOME)/tile/push_tile_slow.lib
export TILE_FAST_LIB ?= $(WORK_HOME)/tile/push_tile_fast.lib
export TILE_CLOCK_CELLS ?= $(WORK_HOME)/tile/push_tile_clock_cells.txt
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB)

# floorplan sizes in um, from which the die follows around the tile outline
export ENGINE_KEEPOUT = 30
export ENGINE_KEEPOUT_HALO = 2
export ENGINE_PASSAGE = 12
export ENGINE_CORRIDOR = 18
export ENGINE_CHANNEL = 8
export ENGINE_COLUMN_GAP = 6
export ENGINE_TAP_WINDOW = 10

export PRE_FLOORPLAN_TCL = $(ENGINE_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(ENGINE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW_DIR)/tile_placement.tcl
export POST_MACRO_PLACE_TCL = $(ENGINE_FLOW_DIR)/blockages.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(ENGINE_FLOW_DIR)/taps.tcl
export PDN_TCL = $(ENGINE_FLOW_DIR)/power_grid.tcl
export POST_PDN_TCL = $(ENGINE_FLOW_DIR)/scan_swap.tcl
# spare groups after the scan swap, kept 5 um from the macros' pin edges
export SPARES_FILE = $(ENGINE_FLOW_DIR)/spares.json
export SPARE_PIN_KEEPOUT = 5
export ENGINE_SPARE_CLEARANCE = 10
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ENGINE_FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ENGINE_FLOW_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW_DIR)/release_fences.tcl
export RESET_BUFFER = BUFx12f_ASAP7_75t_R
export PRE_DETAIL_PLACE_TCL = $(ENGINE_FLOW_DIR)/setup_repair.tcl
export POST_DETAIL_PLACE_TCL = $(ENGINE_FLOW_DIR)/placement_checks.tcl

# reports
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(ENGINE_FLOW_DIR)/upper_layer_rc.tcl

# clock tree, built by the hook and kept by the tree step, whose options
# come from the make call
export PRE_CTS_TCL = $(ENGINE_FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# delay cells that even out the branches. The first keeps about 0.48 of its
# slow-corner delay at the fast corner and the second about 0.63, so that a
# mix of the two sets each branch at both corners
export ENGINE_CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_SL
export POST_CTS_TCL = $(ENGINE_FLOW_DIR)/post_clock_tree.tcl
export ENGINE_SDC_FILE := $(SDC_FILE)
# hold is repaired to 15 ps, only at the ends that miss it. With estimates
# that follow the extraction rules, hold on global routes read at most
# 13.3 ps better than sign-off (a word between the merge nodes of two
# columns), and within 3 ps on 99% of the ends that the repair left near
# its margin
export HOLD_SLACK_MARGIN = 15
export ENGINE_HOLD_OPTIONS ?=

# routing. The hook after global route evens out the clock branches again
# and then repairs timing, so the stage's own repair is left out
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW_DIR)/global_route_stage.tcl

# the tiles' layout comes from their own GDS. The kit's memories have no
# layout, and until the tile is routed it has none either, so the merge
# leaves those cells empty
export TILE_GDS ?=
export ADDITIONAL_GDS = $(wildcard $(TILE_GDS))
ifeq ($(wildcard $(TILE_GDS)),)
export GDS_ALLOW_EMPTY = fake.*|push_tile
else
export GDS_ALLOW_EMPTY = fake.*
endif
