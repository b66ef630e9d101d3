PIC_ENGINE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef SYNTHESIS
include $(PIC_ENGINE_ROOT)/tools/tools.mk
endif
include $(PIC_ENGINE_ROOT)/tools/pic_engine_layout.mk

NUM_CORES ?= 4

# synthesis and layout repeat exactly only at a fixed thread count
PE_FLOW_CORES := 6
FLOW_HOME ?= /opt/orfs/flow

PE_FLOW := $(PIC_ENGINE_ROOT)/flow/pic_engine
PE_COMMON := $(PIC_ENGINE_ROOT)/flow/common
PE_BUILD ?= $(PIC_ENGINE_ROOT)/build/pic_engine
PE_SYNTH := $(PE_BUILD)/synth
PE_NETLIST := $(PE_SYNTH)/pic_engine.v
PE_RESULTS := $(PE_BUILD)/results/asap7/pic_engine/base
PE_STAGES := $(PE_RESULTS)/stages
PE_REPORTS := $(PE_BUILD)/reports
PE_SDC ?= $(PIC_ENGINE_ROOT)/constraints/pic_engine.flow.sdc
PE_FUNC_SDC ?= $(PIC_ENGINE_ROOT)/constraints/pic_engine.func.sdc

# the top's own modules, one a file, with the tiles taken from their views
PE_MODULES := pic_engine reset_sync sync_cell clock_gate ingress_parser dispatcher row_bus \
  egress_merge egress_packer metal_revision apb_regs cdc_handshake core_regs bist_top
PE_RTL := $(patsubst %,$(PIC_ENGINE_ROOT)/rtl/%.v,$(PE_MODULES))

PE_KIT := $(FLOW_HOME)/platforms/asap7
PE_VTS := LVT RVT SLVT
pe_cell_libs = $(foreach vt,$(PE_VTS),\
  $(PE_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PE_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PE_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PE_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(PE_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
PE_MACRO_LIBS := $(PE_KIT)/lib/NLDM/fakeram_256x128.lib $(PE_KIT)/lib/NLDM/fakeregfile_64x64.lib

# views of the tile, routed where its flow has got that far, else placed
PE_TILE_RESULTS := $(PIC_ENGINE_ROOT)/build/push_tile/results/asap7/push_tile/base
PE_TILE_DATABASE ?= $(firstword $(wildcard $(PE_TILE_RESULTS)/6_final.odb) $(PE_TILE_RESULTS)/3_place.odb)
PE_TILE_SDC ?= $(PIC_ENGINE_ROOT)/constraints/push_tile.flow.sdc
PE_TILE := $(PE_BUILD)/tile
TILE_LEF ?= $(PE_TILE)/push_tile.lef
TILE_SLOW_LIB ?= $(PE_TILE)/push_tile_slow.lib
PE_CORNER_slow := SS
PE_CORNER_typical := TT
PE_CORNER_fast := FF
PE_TILE_VIEWS := $(PE_TILE)/push_tile.lef $(foreach role,slow typical fast,$(PE_TILE)/push_tile_$(role).lib)
PE_TILE_CLOCK_CELLS := $(PE_TILE)/push_tile_clock_cells.txt

PE_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*
PE_LIBS := $(call pe_cell_libs,SS) $(TILE_SLOW_LIB)

PE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PE_FLOW)/config.mk WORK_HOME=$(PE_BUILD) NUM_CORES=$(PE_FLOW_CORES) \
  SDC_FILE=$(PE_SDC) SYNTH_NETLIST_FILES=$(PE_NETLIST) FLOW_HOME=$(FLOW_HOME) \
  TILE_LEF=$(TILE_LEF) TILE_SLOW_LIB=$(TILE_SLOW_LIB) TILE_FAST_LIB=$(PE_TILE)/push_tile_fast.lib \
  TILE_CLOCK_CELLS=$(PE_TILE_CLOCK_CELLS)

# from the clock tree on, both corners with the tiles' slow and fast views
PE_TILE_GDS ?= $(dir $(PE_TILE_DATABASE))6_final.gds
PE_ORFS_CORNERS = $(PE_ORFS) CORNERS="slow fast" TILE_GDS=$(PE_TILE_GDS) \
  CTS_ARGS="$(PE_KEEP_TREE)" ENGINE_TREE_OPTIONS="$(PE_TREE_OPTIONS)" ENGINE_CLOCK_LAYERS_TCL=$(PE_CLOCK_LAYERS_TCL) \
  ENGINE_HOLD_OPTIONS="$(PE_HOLD_OPTIONS)" ENGINE_ESTIMATES_TCL=$(PE_ESTIMATES_TCL) \
  SLOW_LIB_FILES="$(call pe_cell_libs,SS) $(PE_TILE)/push_tile_slow.lib" \
  FAST_LIB_FILES="$(call pe_cell_libs,FF) $(PE_TILE)/push_tile_fast.lib"

# supply bumps over the engine, VDD and VSS each on a square grid, VSS
# offset by half a pitch
PE_BUMP_PITCH := 50
PE_BUMP_PAD := 16

# the engine's own hand-off views
PE_VIEW_DIR := $(PE_BUILD)/views
PE_VIEWS := $(PE_VIEW_DIR)/pic_engine.lef $(foreach role,slow typical fast,$(PE_VIEW_DIR)/pic_engine_$(role).lib)

PE_TIMESTAMP = mkdir -p $(PE_BUILD) && date '+%s $(1)' >> $(PE_BUILD)/runtime.txt

.PHONY: pic_engine-tile-views pic_engine-synth pic_engine-floorplan pic_engine-place \
  pic_engine-timing pic_engine-power-sources pic_engine-image pic_engine-ci pic_engine-clean \
  pic_engine-cts pic_engine-grt pic_engine-congestion pic_engine-route pic_engine-final \
  pic_engine-routed-image pic_engine-views pic_engine-layout

pic_engine-tile-views: $(PE_TILE_VIEWS)
pic_engine-synth: $(PE_NETLIST)
pic_engine-floorplan: $(PE_RESULTS)/2_floorplan.odb
pic_engine-place: $(PE_RESULTS)/3_place.odb
pic_engine-timing: $(PE_REPORTS)/func/place_summary.txt $(PE_REPORTS)/flow/place_summary.txt
pic_engine-power-sources: $(PE_BUILD)/power_sources.toml
pic_engine-image: $(PE_BUILD)/pic_engine_placed.png
pic_engine-ci: pic_engine-timing pic_engine-power-sources
pic_engine-cts: $(PE_RESULTS)/4_cts.odb
pic_engine-grt: $(PE_RESULTS)/5_1_grt.odb
pic_engine-congestion: $(PE_BUILD)/pic_engine_congestion.png
pic_engine-route: $(PE_RESULTS)/5_route.odb
pic_engine-final: $(PE_RESULTS)/6_final.gds
pic_engine-routed-image: $(PE_BUILD)/pic_engine_routed.png
pic_engine-views: $(PE_VIEWS)
pic_engine-layout: pic_engine-final pic_engine-views pic_engine-routed-image pic_engine-power-sources

$(PE_TILE)/push_tile.lef: $(PE_TILE_DATABASE) $(PIC_ENGINE_ROOT)/flow/abstract.tcl
	mkdir -p $(PE_TILE)
	VIEW=lef VIEW_FILE=$@ BLOCK_DATABASE=$(PE_TILE_DATABASE) LIBERTY_FILES="" \
	  $(LAYOUT) $(PIC_ENGINE_ROOT)/flow/abstract.tcl > $(PE_TILE)/lef.log 2>&1 || { tail -20 $(PE_TILE)/lef.log; exit 1; }

# the buffers that the tile's clock tree is built from, which the engine's
# tree takes too. Only the engine's tree step needs them, since a placed
# tile has no tree
$(PE_TILE_CLOCK_CELLS): $(PE_TILE_DATABASE) $(PIC_ENGINE_ROOT)/flow/abstract.tcl
	mkdir -p $(PE_TILE)
	VIEW=clock_cells VIEW_FILE=$@ BLOCK_DATABASE=$(PE_TILE_DATABASE) LIBERTY_FILES="" \
	  $(LAYOUT) $(PIC_ENGINE_ROOT)/flow/abstract.tcl > $(PE_TILE)/clock_cells.log 2>&1 \
	  || { tail -20 $(PE_TILE)/clock_cells.log; exit 1; }

# each corner in a session of its own, since a view written with several
# corners loaded takes the slow corner's clock-to-output times
$(PE_TILE)/push_tile_%.lib: $(PE_TILE_DATABASE) $(PE_TILE_SDC) $(PIC_ENGINE_ROOT)/flow/abstract.tcl
	mkdir -p $(PE_TILE)
	VIEW=$* VIEW_FILE=$@ BLOCK_DATABASE=$(PE_TILE_DATABASE) BLOCK_SDC=$(PE_TILE_SDC) PLATFORM_DIR=$(PE_KIT) \
	  LIBERTY_FILES="$(call pe_cell_libs,$(PE_CORNER_$*)) $(PE_MACRO_LIBS)" \
	  $(LAYOUT) $(PIC_ENGINE_ROOT)/flow/abstract.tcl > $(PE_TILE)/$*.log 2>&1 || { tail -20 $(PE_TILE)/$*.log; exit 1; }

$(PE_NETLIST): $(PE_RTL) $(PE_SDC) $(TILE_SLOW_LIB) $(TOOLS_DIR)/synth.tcl
	rm -rf $(PE_SYNTH)
	mkdir -p $(PE_SYNTH)
	$(call PE_TIMESTAMP,synthesis start)
	DESIGN_NAME=pic_engine SYNTH_DIR=$(PE_SYNTH) NUM_CORES=$(PE_FLOW_CORES) \
	  SYNTH_LIBS="$(PE_LIBS)" SYNTH_DONT_USE="$(PE_SYNTH_DONT_USE)" \
	  SYNTH_SOURCES="$(PE_RTL)" SYNTH_PARAMETERS="" SYNTH_KEEP_CELLS="*u_bypass u_apb.u_metal_revision.u_*" \
	  SYNTH_SDC=$(PE_SDC) SYNTH_SDC_DIR=/opt/signoff \
	  $(SYNTHESIS) > $(PE_SYNTH)/synth.log 2>&1 || { tail -20 $(PE_SYNTH)/synth.log; exit 1; }
	$(call PE_TIMESTAMP,synthesis end)
	@grep -E '^(cells|registers|area|worst slack)' $(PE_SYNTH)/results.txt

$(PE_RESULTS)/1_synth.odb: $(PE_NETLIST) $(PE_FLOW)/config.mk $(TILE_LEF)
	$(PE_ORFS) do-yosys do-1_synth

# scripts of the stages after placement
PE_LATE_SCRIPTS := $(addprefix $(PE_FLOW)/,clock_tree.tcl clock_balance.tcl post_clock_tree.tcl \
  global_route_stage.tcl congestion_image.tcl)

# the pictures' scripts draw from the layout and do not shape it
PE_IMAGE_SCRIPTS := $(PE_FLOW)/layout_image.tcl $(PE_COMMON)/picture.tcl

$(PE_RESULTS)/2_floorplan.odb: $(PE_RESULTS)/1_synth.odb $(PE_FLOW)/spares.json \
  $(filter-out $(PE_LATE_SCRIPTS) $(PE_IMAGE_SCRIPTS),$(wildcard $(PE_FLOW)/*.tcl $(PE_COMMON)/*.tcl))
	$(call PE_TIMESTAMP,floorplan start)
	$(PE_ORFS) do-floorplan
	$(call PE_TIMESTAMP,floorplan end)

$(PE_RESULTS)/3_place.odb: $(PE_RESULTS)/2_floorplan.odb
	$(call PE_TIMESTAMP,placement start)
	$(PE_ORFS) do-place
	$(call PE_TIMESTAMP,placement end)

# placed timing at the slow corner, in the flow's constraints and in mode func
$(PE_REPORTS)/%/place_summary.txt: $(PE_RESULTS)/3_place.odb $(PE_FLOW)/timing_report.tcl
	mkdir -p $(PE_REPORTS)/$*
	RESULTS_DIR=$(PE_RESULTS) REPORTS_DIR=$(PE_REPORTS)/$* \
	  SDC_FILE=$(if $(filter func,$*),$(PE_FUNC_SDC),$(PE_SDC)) \
	  LIBERTY_FILES="$(PE_LIBS)" PLATFORM_DIR=$(PE_KIT) COMMON_FLOW_DIR=$(PE_COMMON) \
	  $(LAYOUT) $(PE_FLOW)/timing_report.tcl > $(PE_REPORTS)/$*/timing_report.log 2>&1 \
	  || { tail -20 $(PE_REPORTS)/$*/timing_report.log; exit 1; }
	@echo "placed timing, $*:"; grep -E '^(setup|hold|endpoints|cells)' $@

$(PE_BUILD)/power_sources.toml: $(PE_RESULTS)/2_floorplan.odb $(PE_FLOW)/power_sources.tcl
	RESULTS_DIR=$(PE_RESULTS) SOURCES_FILE=$@ COMMON_FLOW_DIR=$(PE_COMMON) \
	  ENGINE_BUMP_PITCH=$(PE_BUMP_PITCH) ENGINE_BUMP_PAD=$(PE_BUMP_PAD) \
	  $(LAYOUT) $(PE_FLOW)/power_sources.tcl > $(PE_BUILD)/power_sources.log 2>&1 \
	  || { tail -20 $(PE_BUILD)/power_sources.log; exit 1; }
	@grep 'power sources' $(PE_BUILD)/power_sources.log

$(PE_BUILD)/pic_engine_placed.png: $(PE_RESULTS)/3_place.odb $(PE_IMAGE_SCRIPTS) $(PE_COMMON)/util.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PE_KIT) TILE_LEF=$(TILE_LEF) COMMON_FLOW_DIR=$(PE_COMMON) \
	  LAYOUT_DEF=$(PE_STAGES)/3_detail_place.def IMAGE_WIDTH=1200 IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(PE_FLOW)/layout_image.tcl \
	  > $(PE_BUILD)/image.log 2>&1 || { tail -20 $(PE_BUILD)/image.log; exit 1; }

$(PE_RESULTS)/4_cts.odb: $(PE_RESULTS)/3_place.odb $(PE_FLOW)/clock_tree.tcl $(PE_FLOW)/clock_balance.tcl \
  $(PE_FLOW)/post_clock_tree.tcl $(PE_TILE_VIEWS) $(PE_TILE_CLOCK_CELLS) $(PE_ESTIMATES_TCL)
	$(call PE_TIMESTAMP,clock tree start)
	$(PE_ORFS_CORNERS) do-cts
	$(call PE_TIMESTAMP,clock tree end)

$(PE_RESULTS)/5_1_grt.odb: $(PE_RESULTS)/4_cts.odb $(PE_FLOW)/global_route_stage.tcl
	$(call PE_TIMESTAMP,global route start)
	$(PE_ORFS_CORNERS) do-5_1_grt
	$(call PE_TIMESTAMP,global route end)

$(PE_RESULTS)/5_route.odb: $(PE_RESULTS)/5_1_grt.odb
	$(call PE_TIMESTAMP,detailed route start)
	$(PE_ORFS_CORNERS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call PE_TIMESTAMP,detailed route end)

$(PE_RESULTS)/6_final.gds: $(PE_RESULTS)/5_route.odb
	$(call PE_TIMESTAMP,finish start)
	$(PE_ORFS_CORNERS) do-finish do-gds
	$(call PE_TIMESTAMP,finish end)

# the congestion map comes from a global route of the placement after the
# clock tree, repeated where the picture is drawn, so that it exists also
# when the flow's global route stops on overflow
$(PE_BUILD)/pic_engine_congestion.png: $(PE_RESULTS)/4_cts.odb $(PE_FLOW)/congestion_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PE_KIT) TILE_LEF=$(TILE_LEF) \
	  LAYOUT_DEF=$(PE_STAGES)/4_clock_tree.def IMAGE_WIDTH=1200 IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(PE_FLOW)/congestion_image.tcl \
	  > $(PE_BUILD)/congestion_image.log 2>&1 || { tail -20 $(PE_BUILD)/congestion_image.log; exit 1; }

$(PE_BUILD)/pic_engine_routed.png: $(PE_RESULTS)/6_final.gds $(PE_IMAGE_SCRIPTS) $(PE_COMMON)/util.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PE_KIT) TILE_LEF=$(TILE_LEF) COMMON_FLOW_DIR=$(PE_COMMON) \
	  LAYOUT_DEF=$(PE_RESULTS)/6_final.def IMAGE_WIDTH=800 IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(PE_FLOW)/layout_image.tcl \
	  > $(PE_BUILD)/routed_image.log 2>&1 || { tail -20 $(PE_BUILD)/routed_image.log; exit 1; }

# hand-off views of the engine, each corner in a session of its own with the
# tiles' views of that corner
$(PE_VIEW_DIR)/pic_engine.lef: $(PE_RESULTS)/6_final.gds $(PIC_ENGINE_ROOT)/flow/abstract.tcl
	mkdir -p $(PE_VIEW_DIR)
	VIEW=lef VIEW_FILE=$@ BLOCK_DATABASE=$(PE_RESULTS)/6_final.odb LIBERTY_FILES="" \
	  $(LAYOUT) $(PIC_ENGINE_ROOT)/flow/abstract.tcl > $(PE_VIEW_DIR)/lef.log 2>&1 \
	  || { tail -20 $(PE_VIEW_DIR)/lef.log; exit 1; }

$(PE_VIEW_DIR)/pic_engine_%.lib: $(PE_RESULTS)/6_final.gds $(PE_SDC) $(PE_TILE)/push_tile_%.lib \
  $(PIC_ENGINE_ROOT)/flow/abstract.tcl
	mkdir -p $(PE_VIEW_DIR)
	VIEW=$* VIEW_FILE=$@ BLOCK_DATABASE=$(PE_RESULTS)/6_final.odb BLOCK_SDC=$(PE_SDC) \
	  BLOCK_SPEF=$(PE_RESULTS)/6_final.spef PLATFORM_DIR=$(PE_KIT) \
	  LIBERTY_FILES="$(call pe_cell_libs,$(PE_CORNER_$*)) $(PE_TILE)/push_tile_$*.lib" \
	  $(LAYOUT) $(PIC_ENGINE_ROOT)/flow/abstract.tcl > $(PE_VIEW_DIR)/$*.log 2>&1 \
	  || { tail -20 $(PE_VIEW_DIR)/$*.log; exit 1; }

pic_engine-clean:
	rm -rf $(PE_BUILD)
