PUSH_TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PUSH_TILE_ROOT)/tools/tools.mk

NUM_CORES ?= 4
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
  DESIGN_CONFIG=$(TILE_SCRIPTS)/config.mk WORK_HOME=$(TILE_BUILD) NUM_CORES=$(NUM_CORES) \
  SDC_FILE=$(TILE_SDC) SYNTH_NETLIST_FILES=$(TILE_NETLIST) FLOW_HOME=$(FLOW_HOME)

TILE_TIMESTAMP = date '+%s $(1)' >> $(TILE_BUILD)/runtime.txt

.PHONY: push_tile-synth push_tile-floorplan push_tile-place push_tile-equivalence \
  push_tile-check-floorplan push_tile-ci push_tile-clean

push_tile-synth: $(TILE_NETLIST)
push_tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
push_tile-place: $(TILE_REPORTS)/place_timing.txt
push_tile-equivalence: $(TILE_BUILD)/equivalence/passed
push_tile-check-floorplan: $(TILE_REPORTS)/floorplan_check.txt
push_tile-ci: push_tile-place push_tile-check-floorplan push_tile-equivalence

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
endif

$(TILE_NETLIST): $(TILE_RTL) $(TILE_SDC) $(TOOLS_DIR)/synth.tcl
	@test -n "$(TILE_RTL)" || { echo "no RTL files: $(TILE_DESIGN) is missing or lists none"; exit 1; }
	rm -rf $(TILE_SYNTH)
	mkdir -p $(TILE_SYNTH)
	$(call TILE_TIMESTAMP,synthesis start)
	DESIGN_NAME=push_tile SYNTH_DIR=$(TILE_SYNTH) NUM_CORES=$(NUM_CORES) \
	  SYNTH_LIBS="$(TILE_CELL_LIBS) $(TILE_MACRO_LIBS)" SYNTH_DONT_USE="$(TILE_SYNTH_DONT_USE)" \
	  SYNTH_SOURCES="$(TILE_RTL)" SYNTH_PARAMETERS="$(TILE_PARAMETERS)" \
	  SYNTH_SDC=$(TILE_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_KEEP_CELLS="*u_bist_sel_buf" \
	  $(SYNTHESIS) > $(TILE_SYNTH)/synth.log 2>&1 || { tail -20 $(TILE_SYNTH)/synth.log; exit 1; }
	$(call TILE_TIMESTAMP,synthesis end)
	@grep -E '^(cells|registers|area|worst slack)' $(TILE_SYNTH)/results.txt

$(TILE_RESULTS)/1_synth.odb: $(TILE_NETLIST) $(TILE_SCRIPTS)/config.mk
	$(TILE_ORFS) do-yosys do-1_synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(wildcard $(TILE_SCRIPTS)/*.tcl $(TILE_COMMON)/*.tcl)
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
