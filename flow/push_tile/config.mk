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
# this utilization (cells, taps and macros over the core)
export CORE_UTILIZATION = 52
export PRE_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/pin_placement.tcl
export MACRO_PLACEMENT_TCL = $(TILE_FLOW_DIR)/macro_placement.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(TILE_FLOW_DIR)/taps.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/power_grid.tcl
export POST_PDN_TCL = $(TILE_FLOW_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW_DIR)/placement_checks.tcl

# reports
export SKIP_REPORT_METRICS = 1
