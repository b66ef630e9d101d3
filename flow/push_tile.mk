PUSH_TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PUSH_TILE_ROOT)/tools/tools.mk
include $(PUSH_TILE_ROOT)/tools/push_tile_layout.mk

NUM_CORES ?= 4

# synthesis and layout repeat exactly only at a fixed thread count
TILE_FLOW_CORES := 8
FLOW_HOME ?= /opt/orfs/flow

TILE_SCRIPTS := $(PUSH_TILE_ROOT)/flow/push_tile
TILE_COMMON := $(PUSH_TILE_ROOT)/flow/common
TILE_BUILD ?= $(PUSH_TILE_ROOT)/build/push_tile
TILE_SYNTH := $(TILE_BUILD)/synth
TILE_NETLIST := $(TILE_SYNTH)/push_tile.v
TILE_RESULTS := $(TILE_BUILD)/results/asap7/push_tile/base
TILE_REPORTS := $(TILE_BUILD)/reports
TILE_STAGES := $(TILE_RESULTS)/stages
TILE_DESIGN := $(PUSH_TILE_ROOT)/designs/push_tile.json
TILE_SDC ?= $(PUSH_TILE_ROOT)/constraints/push_tile.flow.sdc
TILE_RTL ?= $(addprefix $(PUSH_TILE_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_DESIGN) 2>/dev/null))
TILE_PARAMETERS ?=

# slow corner of every threshold flavour, then the macros' typical views
TILE_KIT := $(FLOW_HOME)/platforms/asap7
TILE_VTS := LVT RVT SLVT
TILE_CELL_LIBS := $(foreach vt,$(TILE_VTS),\
  $(TILE_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(TILE_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(TILE_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(TILE_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(TILE_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
TILE_MACRO_LIBS := $(TILE_KIT)/lib/NLDM/fakeram_256x128.lib $(TILE_KIT)/lib/NLDM/fakeregfile_64x64.lib

# synthesis keeps out what has no scan twin, new clock gates and scan cells
TILE_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_SCRIPTS)/config.mk WORK_HOME=$(TILE_BUILD) NUM_CORES=$(TILE_FLOW_CORES) \
  SDC_FILE=$(TILE_SDC) SYNTH_NETLIST_FILES=$(TILE_NETLIST) FLOW_HOME=$(FLOW_HOME)

TILE_VIEW_DIR := $(TILE_BUILD)/views
TILE_VIEWS := $(TILE_VIEW_DIR)/push_tile.lef $(foreach corner,slow typical fast,$(TILE_VIEW_DIR)/push_tile_$(corner).lib)

TILE_TIMESTAMP = date '+%s $(1)' >> $(TILE_BUILD)/runtime.txt

.PHONY: push_tile-synth push_tile-floorplan push_tile-place push_tile-equivalence \
  push_tile-check-floorplan push_tile-ci push_tile-clean push_tile-cts push_tile-global-route \
  push_tile-route push_tile-final push_tile-gds push_tile-views push_tile-image push_tile-placed-image \
  push_tile-layout

push_tile-synth: $(TILE_NETLIST)
push_tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
push_tile-place: $(TILE_REPORTS)/place_timing.txt
push_tile-equivalence: $(TILE_BUILD)/equivalence/passed
push_tile-check-floorplan: $(TILE_REPORTS)/floorplan_check.txt
push_tile-ci: push_tile-place push_tile-check-floorplan push_tile-equivalence
push_tile-cts: $(TILE_REPORTS)/clock_cts.txt
push_tile-global-route: $(TILE_RESULTS)/5_1_grt.odb
push_tile-route: $(TILE_RESULTS)/5_route.odb
push_tile-final: $(TILE_REPORTS)/final_summary.txt $(TILE_REPORTS)/clock_final.txt
push_tile-gds: $(TILE_RESULTS)/6_final.gds
push_tile-views: $(TILE_VIEWS)
push_tile-image: $(TILE_BUILD)/push_tile.png
push_tile-placed-image: $(TILE_BUILD)/push_tile_placed.png
push_tile-layout: push_tile-final push_tile-gds push_tile-views push_tile-image

# plain names when this file is the makefile itself
ifeq ($(notdir $(firstword $(MAKEFILE_LIST))),push_tile.mk)
.PHONY: synth floorplan place equivalence check-floorplan ci clean
synth: push_tile-synth
floorplan: push_tile-floorplan
place: push_tile-place
equivalence: push_tile-equivalence
check-floorplan: push_tile-check-floorplan
ci: push_tile-ci
clean: push_tile-clean
.PHONY: cts global-route route final gds views image placed-image layout
cts: push_tile-cts
global-route: push_tile-global-route
route: push_tile-route
final: push_tile-final
gds: push_tile-gds
views: push_tile-views
image: push_tile-image
placed-image: push_tile-placed-image
layout: push_tile-layout
endif

$(TILE_NETLIST): $(TILE_RTL) $(TILE_SDC) $(TOOLS_DIR)/synth.tcl
	@test -n "$(TILE_RTL)" || { echo "no RTL files: $(TILE_DESIGN) is missing or lists none"; exit 1; }
	rm -rf $(TILE_SYNTH)
	mkdir -p $(TILE_SYNTH)
	$(call TILE_TIMESTAMP,synthesis start)
	DESIGN_NAME=push_tile SYNTH_DIR=$(TILE_SYNTH) NUM_CORES=$(TILE_FLOW_CORES) \
	  SYNTH_LIBS="$(TILE_CELL_LIBS) $(TILE_MACRO_LIBS)" SYNTH_DONT_USE="$(TILE_SYNTH_DONT_USE)" \
	  SYNTH_SOURCES="$(TILE_RTL)" SYNTH_PARAMETERS="$(TILE_PARAMETERS)" \
	  SYNTH_SDC=$(TILE_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_KEEP_CELLS="*u_bist_sel_buf" \
	  $(SYNTHESIS) > $(TILE_SYNTH)/synth.log 2>&1 || { tail -20 $(TILE_SYNTH)/synth.log; exit 1; }
	$(call TILE_TIMESTAMP,synthesis end)
	@grep -E '^(cells|registers|area|worst slack)' $(TILE_SYNTH)/results.txt

$(TILE_RESULTS)/1_synth.odb: $(TILE_NETLIST) $(TILE_SCRIPTS)/config.mk
	$(TILE_ORFS) do-yosys do-1_synth

# the pictures' scripts draw from the layout and do not shape it
TILE_IMAGE_SCRIPTS := $(TILE_SCRIPTS)/layout_image.tcl $(TILE_COMMON)/picture.tcl

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_SCRIPTS)/spares.json \
  $(filter-out $(TILE_IMAGE_SCRIPTS),$(wildcard $(TILE_SCRIPTS)/*.tcl $(TILE_COMMON)/*.tcl))
	$(call TILE_TIMESTAMP,floorplan start)
	$(TILE_ORFS) do-floorplan
	$(call TILE_TIMESTAMP,floorplan end)

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb
	$(call TILE_TIMESTAMP,placement start)
	$(TILE_ORFS) do-place
	$(call TILE_TIMESTAMP,placement end)

$(TILE_REPORTS)/place_timing.txt: $(TILE_RESULTS)/3_place.odb $(TILE_SCRIPTS)/timing_report.tcl
	mkdir -p $(TILE_REPORTS)
	RESULTS_DIR=$(TILE_RESULTS) REPORTS_DIR=$(TILE_REPORTS) SDC_FILE=$(TILE_SDC) \
	  LIBERTY_FILES="$(TILE_CELL_LIBS) $(TILE_MACRO_LIBS)" PLATFORM_DIR=$(TILE_KIT) \
	  COMMON_FLOW_DIR=$(TILE_COMMON) $(LAYOUT) $(TILE_SCRIPTS)/timing_report.tcl > $(TILE_REPORTS)/timing_report.log 2>&1 \
	  || { tail -20 $(TILE_REPORTS)/timing_report.log; exit 1; }
	@grep -E '^(setup|tns|endpoints)' $(TILE_REPORTS)/place_summary.txt

$(TILE_REPORTS)/floorplan_check.txt: $(TILE_RESULTS)/3_place.odb $(PUSH_TILE_ROOT)/scripts/check_floorplan.py
	mkdir -p $(TILE_REPORTS)
	python3 $(PUSH_TILE_ROOT)/scripts/check_floorplan.py --def $(TILE_STAGES)/3_detail_place.def \
	  --config $(TILE_SCRIPTS)/config.mk --lef-dir $(TILE_KIT)/lef > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# clock tree and later stages time and repair the slow and fast corners
TILE_ORFS_LATE = $(TILE_ORFS) TILE_CORNERS="slow fast" $(TILE_CLOCK_TREE_OPTIONS)
TILE_FAST_LIBS = $(subst _SS_,_FF_,$(TILE_CELL_LIBS)) $(TILE_MACRO_LIBS)
TILE_TYPICAL_LIBS = $(subst _SS_,_TT_,$(TILE_CELL_LIBS)) $(TILE_MACRO_LIBS)
TILE_SLOW_LIBS = $(TILE_CELL_LIBS) $(TILE_MACRO_LIBS)
TILE_REPORT_ENV = RESULTS_DIR=$(TILE_RESULTS) REPORTS_DIR=$(TILE_REPORTS) SDC_FILE=$(TILE_SDC) \
  SLOW_LIBERTY="$(TILE_SLOW_LIBS)" TYPICAL_LIBERTY="$(TILE_TYPICAL_LIBS)" FAST_LIBERTY="$(TILE_FAST_LIBS)" \
  PLATFORM_DIR=$(TILE_KIT) COMMON_FLOW_DIR=$(TILE_COMMON)

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_SCRIPTS)/clock_tree_setup.tcl \
  $(TILE_SCRIPTS)/clock_tree_repair.tcl
	$(call TILE_TIMESTAMP,clock tree start)
	$(TILE_ORFS_LATE) do-cts
	$(call TILE_TIMESTAMP,clock tree end)

$(TILE_REPORTS)/clock_cts.txt: $(TILE_RESULTS)/4_cts.odb $(TILE_SCRIPTS)/clock_report.tcl
	$(TILE_REPORT_ENV) STAGE_DATABASE=$(TILE_RESULTS)/4_cts.odb CLOCK_REPORT=$@ \
	  $(LAYOUT) $(TILE_SCRIPTS)/clock_report.tcl > $(TILE_REPORTS)/clock_cts.log 2>&1 \
	  || { tail -20 $(TILE_REPORTS)/clock_cts.log; exit 1; }
	cat $@

# the router writes a congestion report only where it leaves an overflow
TILE_CONGESTION := $(TILE_REPORTS)/asap7/push_tile/base/congestion.rpt
$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_SCRIPTS)/routing_layers.tcl \
  $(TILE_SCRIPTS)/global_route_stage.tcl
	$(call TILE_TIMESTAMP,global route start)
	rm -f $(TILE_CONGESTION)
	$(TILE_ORFS_LATE) do-5_1_grt
	$(call TILE_TIMESTAMP,global route end)
	@if grep -qs 'violation type' $(TILE_CONGESTION); then \
	  echo "global route overflow on $$(grep -c 'violation type' $(TILE_CONGESTION)) gcell edges, listed in $(TILE_CONGESTION)"; \
	  rm -f $@; exit 1; fi

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb $(TILE_SCRIPTS)/detail_route_checks.tcl \
  $(TILE_SCRIPTS)/fill_checks.tcl
	$(call TILE_TIMESTAMP,detailed route start)
	$(TILE_ORFS_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call TILE_TIMESTAMP,detailed route end)

$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	$(call TILE_TIMESTAMP,final start)
	$(TILE_ORFS_LATE) do-finish
	$(call TILE_TIMESTAMP,final end)

# extracted timing of the routed tile, one SPEF read into each corner
TILE_SPEF := $(TILE_RESULTS)/push_tile.spef
$(TILE_REPORTS)/final_summary.txt: $(TILE_RESULTS)/6_final.odb $(TILE_SCRIPTS)/final_timing.tcl
	$(TILE_REPORT_ENV) STAGE_DATABASE=$(TILE_RESULTS)/6_final.odb SPEF_FILE=$(TILE_SPEF) \
	  $(LAYOUT) $(TILE_SCRIPTS)/final_timing.tcl > $(TILE_REPORTS)/final_timing.log 2>&1 \
	  || { tail -20 $(TILE_REPORTS)/final_timing.log; exit 1; }
	cat $@

$(TILE_REPORTS)/clock_final.txt: $(TILE_REPORTS)/final_summary.txt $(TILE_SCRIPTS)/clock_report.tcl
	$(TILE_REPORT_ENV) STAGE_DATABASE=$(TILE_RESULTS)/6_final.odb SPEF_FILE=$(TILE_SPEF) CLOCK_REPORT=$@ \
	  $(LAYOUT) $(TILE_SCRIPTS)/clock_report.tcl > $(TILE_REPORTS)/clock_final.log 2>&1 \
	  || { tail -20 $(TILE_REPORTS)/clock_final.log; exit 1; }
	cat $@

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(call TILE_TIMESTAMP,gds start)
	$(TILE_ORFS_LATE) do-gds
	$(call TILE_TIMESTAMP,gds end)

# hand-off views for the engine: the abstract, and one timing view a corner,
# each written in a session of its own
TILE_VIEW_LIBS_slow = $(TILE_SLOW_LIBS)
TILE_VIEW_LIBS_typical = $(TILE_TYPICAL_LIBS)
TILE_VIEW_LIBS_fast = $(TILE_FAST_LIBS)

$(TILE_VIEW_DIR)/push_tile.lef: $(TILE_RESULTS)/6_final.odb $(PUSH_TILE_ROOT)/flow/abstract.tcl
	mkdir -p $(TILE_VIEW_DIR)
	VIEW=lef VIEW_FILE=$@ BLOCK_DATABASE=$(TILE_RESULTS)/6_final.odb LIBERTY_FILES="" \
	  $(LAYOUT) $(PUSH_TILE_ROOT)/flow/abstract.tcl > $(TILE_VIEW_DIR)/lef.log 2>&1 \
	  || { tail -20 $(TILE_VIEW_DIR)/lef.log; exit 1; }

$(TILE_VIEW_DIR)/push_tile_%.lib: $(TILE_RESULTS)/6_final.odb $(TILE_REPORTS)/final_summary.txt $(TILE_SDC) \
  $(PUSH_TILE_ROOT)/flow/abstract.tcl
	mkdir -p $(TILE_VIEW_DIR)
	VIEW=$* VIEW_FILE=$@ BLOCK_DATABASE=$(TILE_RESULTS)/6_final.odb BLOCK_SDC=$(TILE_SDC) \
	  BLOCK_SPEF=$(TILE_SPEF) PLATFORM_DIR=$(TILE_KIT) LIBERTY_FILES="$(TILE_VIEW_LIBS_$*)" \
	  $(LAYOUT) $(PUSH_TILE_ROOT)/flow/abstract.tcl > $(TILE_VIEW_DIR)/$*.log 2>&1 \
	  || { tail -20 $(TILE_VIEW_DIR)/$*.log; exit 1; }

$(TILE_BUILD)/push_tile_placed.png: $(TILE_RESULTS)/3_place.odb $(TILE_IMAGE_SCRIPTS) $(TILE_COMMON)/util.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(TILE_KIT) COMMON_FLOW_DIR=$(TILE_COMMON) \
	  LAYOUT_DEF=$(TILE_STAGES)/3_detail_place.def IMAGE_WIDTH=480 IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(TILE_SCRIPTS)/layout_image.tcl \
	  > $(TILE_BUILD)/placed_image.log 2>&1 || { tail -20 $(TILE_BUILD)/placed_image.log; exit 1; }

$(TILE_BUILD)/push_tile.png: $(TILE_RESULTS)/6_final.odb $(TILE_IMAGE_SCRIPTS) $(TILE_COMMON)/util.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(TILE_KIT) COMMON_FLOW_DIR=$(TILE_COMMON) \
	  LAYOUT_DEF=$(TILE_RESULTS)/6_final.def IMAGE_WIDTH=500 IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(TILE_SCRIPTS)/layout_image.tcl \
	  > $(TILE_BUILD)/image.log 2>&1 || { tail -20 $(TILE_BUILD)/image.log; exit 1; }

# the placed netlist against the RTL, with scan shift off and the scan
# outputs taken off both sides
TILE_EQUIVALENCE := $(TILE_BUILD)/equivalence
TILE_REFERENCE_SOURCES = $(addprefix -G ,$(TILE_PARAMETERS)) $(TILE_RTL)
TILE_COMMA := ,
TILE_LIBRARY_LIST = $(subst ' ','$(TILE_COMMA) ',$(strip $(foreach library,$(TILE_CELL_LIBS) $(TILE_MACRO_LIBS),'$(library)')))
$(TILE_EQUIVALENCE)/passed: $(TILE_RESULTS)/3_place.odb
	rm -rf $(TILE_EQUIVALENCE)
	mkdir -p $(TILE_EQUIVALENCE)/in
	$(call TILE_TIMESTAMP,equivalence start)
	RESULTS_DIR=$(TILE_RESULTS) NETLIST=$(TILE_EQUIVALENCE)/in/netlist.v \
	  LIBERTY_FILES="$(TILE_CELL_LIBS) $(TILE_MACRO_LIBS)" COMMON_FLOW_DIR=$(TILE_COMMON) \
	  $(LAYOUT) $(TILE_SCRIPTS)/equivalence_netlist.tcl > $(TILE_EQUIVALENCE)/netlist.log 2>&1 \
	  || { tail -20 $(TILE_EQUIVALENCE)/netlist.log; exit 1; }
	$(call synthesis_reference,push_tile,$(TILE_CELL_LIBS) $(TILE_MACRO_LIBS),test_scan_out,$(TILE_EQUIVALENCE)/in/reference.v,$(TILE_REFERENCE_SOURCES)) \
	  > $(TILE_EQUIVALENCE)/reference.log 2>&1 || { tail -20 $(TILE_EQUIVALENCE)/reference.log; exit 1; }
	cp -r $(TILE_SYNTH)/stages $(TILE_EQUIVALENCE)/in/stages
	sed -e 's|@TOP@|push_tile|' -e 's|@CLOCK@|clk|' -e 's|@SCAN_ENABLE@|test_scan_en|' \
	  -e 's|@RESET@|rst_n|' -e 's|@RESET_CYCLES@|4|' \
	  -e 's|@THREADS@|$(NUM_CORES)|' -e 's|@WALL@|900|' \
	  -e "s|@LIBS@|$(TILE_LIBRARY_LIST)|" \
	  $(EQUIVALENCE_TEMPLATE) > $(TILE_EQUIVALENCE)/job.yaml
	cd $$(realpath $(TILE_EQUIVALENCE)) && $(EQUIVALENCE) job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; test $$status -eq 0
	$(call TILE_TIMESTAMP,equivalence end)
	touch $@

push_tile-clean:
	rm -rf $(TILE_BUILD)
