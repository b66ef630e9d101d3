export DESIGN_NAME = push_tile
export DESIGN_NICKNAME = push_tile
export PLATFORM = asap7

TILE_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export COMMON_FLOW_DIR := $(abspath $(TILE_FLOW_DIR)/../common)
KIT_DIR := $(FLOW_HOME)/platforms/asap7

# synthesis
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/push_tile.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(abspath $(TILE_FLOW_DIR)/../../constraints/push_tile.flow.sdc)
export FLOW_SDC_FILE = $(SDC_FILE)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# the platform's list is replaced: flip-flops without a scan twin, latches
# and falling-edge cells stay out, and the scan flip-flops may be resized
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* \
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram_256x128.lef \
  $(KIT_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan: floorplan.tcl derives DIE_AREA and CORE_AREA from the netlist at
# this utilization of the routed tile (cells, taps and macros over the core).
# The tree, hold buffers and repair grew the cell area by 9.9% from the scan
# netlist to the routed tile in run tile-route-1.
export CORE_UTILIZATION = 52
export TILE_LAYOUT_GROWTH = 10

# the outline is held at release 1.1's, because the engine's floorplan and
# its integration place the tile by it
export TILE_OUTLINE = 136.080 136.350
export PRE_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/pin_placement.tcl
export MACRO_PLACEMENT_TCL = $(TILE_FLOW_DIR)/macro_placement.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(TILE_FLOW_DIR)/taps.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/power_grid.tcl
export POST_PDN_TCL = $(TILE_FLOW_DIR)/scan_swap.tcl
# spare groups after the scan swap, kept 5 um from the macros' pin edges
export SPARES_FILE = $(TILE_FLOW_DIR)/spares.json
export SPARE_PIN_KEEPOUT = 5
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW_DIR)/placement_checks.tcl

# from the clock tree on, both corners are timed and repaired, with the
# macros' typical views in each. push_tile.mk names the corners for those
# stages alone, so that placement stays on the slow corner.
export CORNERS = $(TILE_CORNERS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# clock tree: the macros are clocked ahead of their input registers by
# MACRO_CLOCK_ADVANCE ps at the slow corner (50 ps of macro hold and 8 ps of
# hold uncertainty, rounded up)
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/clock_tree_setup.tcl
export MACRO_CLOCK_ADVANCE = 60
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_CONSTRAINTS = $(SDC_FILE)
export POST_CTS_TCL = $(TILE_FLOW_DIR)/clock_tree_repair.tcl
export PORT_BUFFER = BUFx2_ASAP7_75t_R

# hold is repaired to 10 ps, because hold inside a block reads a few ps
# worse in flat timing across the engine than in the block alone
export HOLD_SLACK_MARGIN = 10

# routing: the layer reserves are read with the floorplan, so placement
# sees them too
export FASTROUTE_TCL = $(TILE_FLOW_DIR)/routing_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/global_route_stage.tcl
export POST_DETAIL_ROUTE_TCL = $(TILE_FLOW_DIR)/detail_route_checks.tcl
export POST_FILLCELL_TCL = $(TILE_FLOW_DIR)/fill_checks.tcl

# reports
export SKIP_REPORT_METRICS = 1
