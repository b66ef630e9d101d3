ECO1_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef PE_RESULTS
include $(ECO1_ROOT)/flow/pic_engine.mk
endif

# release 1.3: the UNITS_DONE change as an ECO on release 1.2's routed engine.
# The patches apply to a copy of the RTL, the model, the benches and the
# cases, and the frozen sources stay as they are
ECO1_BUILD := $(ECO1_ROOT)/build/eco1
ECO1_SOURCE := $(ECO1_BUILD)/source
ECO1_PATCHES := $(sort $(wildcard $(ECO1_ROOT)/eco/eco1_*.patch))
ECO1_COPIED := rtl tb model tests scripts
ECO1_APPLIED := $(ECO1_SOURCE)/patches.txt
ECO1_COPIED_FILES = $(shell cd $(ECO1_ROOT) && git ls-files $(ECO1_COPIED) 2>/dev/null || find $(ECO1_COPIED) -type f)

.PHONY: eco1-source eco1-synth eco1-edits eco1-place eco1-route eco1-final eco1-views eco1-layout

eco1-source: $(ECO1_APPLIED)

$(ECO1_APPLIED): $(ECO1_PATCHES) $(addprefix $(ECO1_ROOT)/,$(ECO1_COPIED_FILES))
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cd $(ECO1_ROOT) && cp -r --parents $(ECO1_COPIED_FILES) $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch || exit 1; \
	  echo $$(basename $$patch) >> $@.tmp; done
	mv $@.tmp $@

# the patched RTL through release 1.2's synthesis settings
ECO1_SYNTH := $(ECO1_BUILD)/synth
ECO1_NETLIST := $(ECO1_SYNTH)/pic_engine.v
ECO1_RTL = $(patsubst %,$(ECO1_SOURCE)/rtl/%.v,$(PE_MODULES))

eco1-synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): $(ECO1_APPLIED) $(PE_SDC) $(TILE_SLOW_LIB) $(TOOLS_DIR)/synth.tcl
	rm -rf $(ECO1_SYNTH)
	mkdir -p $(ECO1_SYNTH)
	DESIGN_NAME=pic_engine SYNTH_DIR=$(ECO1_SYNTH) NUM_CORES=$(PE_FLOW_CORES) \
	  SYNTH_LIBS="$(PE_LIBS)" SYNTH_DONT_USE="$(PE_SYNTH_DONT_USE)" \
	  SYNTH_SOURCES="$(ECO1_RTL)" SYNTH_PARAMETERS="" SYNTH_KEEP_CELLS="*u_bypass" \
	  SYNTH_SDC=$(PE_SDC) SYNTH_SDC_DIR=/opt/signoff \
	  $(SYNTHESIS) > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }
	@grep -E '^(cells|registers)' $(ECO1_SYNTH)/results.txt

# the cones of the new and changed registers, against the frozen netlist and
# the routed layout of release 1.2
ECO1_EDITS := $(ECO1_BUILD)/edits.tcl

eco1-edits: $(ECO1_EDITS)

$(ECO1_EDITS): $(ECO1_NETLIST) $(PE_NETLIST) $(PE_RESULTS)/6_final.v $(ECO1_ROOT)/scripts/eco_cones.py
	$(PYTHON) $(ECO1_ROOT)/scripts/eco_cones.py --frozen $(PE_NETLIST) --frozen-registers $(PE_SYNTH)/registers.tsv \
	  --changed $(ECO1_NETLIST) --changed-registers $(ECO1_SYNTH)/registers.tsv --layout $(PE_RESULTS)/6_final.v \
	  --block push_tile=$(ECO1_ROOT)/rtl/push_tile.v $(addprefix --liberty ,$(call pe_cell_libs,SS)) \
	  --proof $(ECO1_BUILD)/cones.smt2 --output $@.tmp --report $(ECO1_BUILD)/cones.txt
	mv $@.tmp $@

# the layout stages of the ECO, each on a copy of the one before, then the
# flow's own fill, final report and GDS for the variant
ECO1_RESULTS := $(PE_BUILD)/results/asap7/pic_engine/eco1
ECO1_REPORTS := $(PE_BUILD)/reports/asap7/pic_engine/eco1
ECO1_FLOW := $(ECO1_ROOT)/flow/eco
ECO1_LEAF_SINKS := 6
ECO1_HOLD_MARGIN := 15

eco1-place: $(ECO1_RESULTS)/eco_place.odb
eco1-route: $(ECO1_RESULTS)/5_route.odb
eco1-final: $(ECO1_RESULTS)/6_final.gds

$(ECO1_RESULTS)/eco_place.odb: $(ECO1_EDITS) $(PE_RESULTS)/6_final.odb $(ECO1_FLOW)/eco_place.tcl $(PE_TILE_VIEWS)
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	SLOW_LIBS="$(call pe_cell_libs,SS) $(PE_TILE)/push_tile_slow.lib" \
	  FAST_LIBS="$(call pe_cell_libs,FF) $(PE_TILE)/push_tile_fast.lib" \
	  ECO_DATABASE=$(PE_RESULTS)/6_final.odb ECO_EDITS=$(ECO1_EDITS) ECO_OUTPUT=$@ \
	  ECO_REPORTS=$(ECO1_REPORTS) ECO_PREFIX=eco1 ECO_LEAF_SINKS=$(ECO1_LEAF_SINKS) \
	  HOLD_SLACK_MARGIN=$(ECO1_HOLD_MARGIN) ENGINE_SDC_FILE=$(PE_SDC) PLATFORM_DIR=$(PE_KIT) \
	  COMMON_FLOW_DIR=$(PE_COMMON) ENGINE_ESTIMATES_TCL=$(PE_ESTIMATES_TCL) RCX_RULES=$(PE_KIT)/rcx_patterns.rules \
	  $(LAYOUT) $(ECO1_FLOW)/eco_place.tcl > $(ECO1_REPORTS)/eco_place.log 2>&1 \
	  || { tail -20 $(ECO1_REPORTS)/eco_place.log; exit 1; }
	@grep '^eco:' $(ECO1_REPORTS)/eco_place.log

$(ECO1_RESULTS)/5_route.odb: $(ECO1_RESULTS)/eco_place.odb $(ECO1_FLOW)/eco_route.tcl
	ECO_PLACED=$< ECO_ROUTED=$@ ECO_REPORTS=$(ECO1_REPORTS) COMMON_FLOW_DIR=$(PE_COMMON) \
	  $(LAYOUT) $(ECO1_FLOW)/eco_route.tcl > $(ECO1_REPORTS)/eco_route.log 2>&1 \
	  || { tail -20 $(ECO1_REPORTS)/eco_route.log; exit 1; }
	cp $(PE_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	@grep -E 'Number of violations|Found [0-9]+ (net|pin) violations' $(ECO1_REPORTS)/eco_route.log | tail -3

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/5_route.odb
	$(PE_ORFS_CORNERS) FLOW_VARIANT=eco1 do-finish do-gds

# hand-off views of the ECO'd engine, each corner in a session of its own
ECO1_VIEW_DIR := $(ECO1_BUILD)/views
ECO1_VIEWS := $(ECO1_VIEW_DIR)/pic_engine.lef $(foreach role,slow typical fast,$(ECO1_VIEW_DIR)/pic_engine_$(role).lib)

eco1-views: $(ECO1_VIEWS)

$(ECO1_VIEW_DIR)/pic_engine.lef: $(ECO1_RESULTS)/6_final.gds $(ECO1_ROOT)/flow/abstract.tcl
	mkdir -p $(ECO1_VIEW_DIR)
	VIEW=lef VIEW_FILE=$@ BLOCK_DATABASE=$(ECO1_RESULTS)/6_final.odb LIBERTY_FILES="" \
	  $(LAYOUT) $(ECO1_ROOT)/flow/abstract.tcl > $(ECO1_VIEW_DIR)/lef.log 2>&1 \
	  || { tail -20 $(ECO1_VIEW_DIR)/lef.log; exit 1; }

$(ECO1_VIEW_DIR)/pic_engine_%.lib: $(ECO1_RESULTS)/6_final.gds $(PE_SDC) $(PE_TILE)/push_tile_%.lib \
  $(ECO1_ROOT)/flow/abstract.tcl
	mkdir -p $(ECO1_VIEW_DIR)
	VIEW=$* VIEW_FILE=$@ BLOCK_DATABASE=$(ECO1_RESULTS)/6_final.odb BLOCK_SDC=$(PE_SDC) \
	  BLOCK_SPEF=$(ECO1_RESULTS)/6_final.spef PLATFORM_DIR=$(PE_KIT) \
	  LIBERTY_FILES="$(call pe_cell_libs,$(PE_CORNER_$*)) $(PE_TILE)/push_tile_$*.lib" \
	  $(LAYOUT) $(ECO1_ROOT)/flow/abstract.tcl > $(ECO1_VIEW_DIR)/$*.log 2>&1 \
	  || { tail -20 $(ECO1_VIEW_DIR)/$*.log; exit 1; }

eco1-layout: eco1-final eco1-views

# the hand-off of release 1.3: the tile as released and the ECO'd engine,
# with the constraints written from the final layouts, the chain maps with
# the new registers and the manifests
ECO1_HANDOFF := $(ECO1_ROOT)/build/handoff_eco1
ECO1_CHECKS := $(ECO1_ROOT)/build/checks_eco1

# the project's checks pointed at the ECO'd engine, its patched sources and
# the patched copy of the scripts
ECO1_DESIGN_FILES = $(addprefix $(ECO1_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_ROOT)/designs/pic_engine_eco1.json))
ECO1_CHECK_SETTINGS = PE_RESULTS=$(ECO1_RESULTS) PE_RTL="$(ECO1_RTL)" CHECKS_BUILD=$(ECO1_CHECKS) \
  CHECKS_SCRIPTS=$(ECO1_SOURCE)/scripts CHECKS_ENGINE_RTL="$(ECO1_DESIGN_FILES)" \
  CHECKS_ENGINE_CHAIN_REPORT=$(ECO1_REPORTS)/scan_chains.txt CHECKS_ENGINE_CHAIN_MAP=$(ECO1_REPORTS)/scan_chain_map.txt \
  HANDOFF_ROOT=$(ECO1_ROOT) HANDOFF_COMMIT=$(shell git -C $(ECO1_ROOT) describe --always --dirty --abbrev=12) \
  HANDOFF_DIR=$(ECO1_HANDOFF) HANDOFF_CHECKS=$(ECO1_CHECKS)/handoff HANDOFF_SIGNOFF=$(ECO1_CHECKS)/signoff \
  CHAIN_MAP_BUILD=$(ECO1_BUILD)/chain_map CHAIN_MAP_HANDOFF=$(ECO1_HANDOFF)

.PHONY: eco1-handoff eco1-checks

eco1-handoff: eco1-layout
	$(MAKE) push_tile-layout
	$(MAKE) pic_engine-tile-views
	rm -rf $(ECO1_HANDOFF)
	mkdir -p $(ECO1_HANDOFF)/push_tile $(ECO1_HANDOFF)/pic_engine
	cp $(TILE_RESULTS)/6_final.gds $(ECO1_HANDOFF)/push_tile/push_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(ECO1_HANDOFF)/push_tile/push_tile.v
	cp $(TILE_RESULTS)/6_final.def $(ECO1_HANDOFF)/push_tile/push_tile.def
	cp $(TILE_RESULTS)/6_final.odb $(ECO1_HANDOFF)/push_tile/push_tile.odb
	cp $(TILE_SPEF) $(ECO1_HANDOFF)/push_tile/push_tile.spef
	cp $(TILE_VIEWS) $(ECO1_HANDOFF)/push_tile/
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_HANDOFF)/pic_engine/pic_engine.gds
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_HANDOFF)/pic_engine/pic_engine.v
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_HANDOFF)/pic_engine/pic_engine.def
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1_HANDOFF)/pic_engine/pic_engine.odb
	cp $(ECO1_RESULTS)/6_final.spef $(ECO1_HANDOFF)/pic_engine/pic_engine.spef
	cp $(ECO1_VIEWS) $(ECO1_HANDOFF)/pic_engine/
	$(MAKE) handoff-sdc $(ECO1_CHECK_SETTINGS)
	$(MAKE) chain-map-handoff $(ECO1_CHECK_SETTINGS) CHAIN_MAP_ENGINE_NETLIST=$(ECO1_RESULTS)/6_final.v
	$(PYTHON) $(ECO1_ROOT)/scripts/handoff_manifest.py $(ECO1_HANDOFF)/push_tile --root $(ECO1_ROOT)
	$(PYTHON) $(ECO1_ROOT)/scripts/handoff_manifest.py $(ECO1_HANDOFF)/pic_engine --root $(ECO1_ROOT)
	@ls $(ECO1_HANDOFF)/*

# every script of the project on the tile and the ECO'd engine. The
# read-back compares with the sign-off runs of the tile and of the ECO
ECO1_CHECK_TARGETS ?= checks
eco1-checks: $(ECO1_APPLIED)
	mkdir -p $(ECO1_CHECKS)/signoff
	ln -sfn $(ECO1_ROOT)/build/signoff/push_tile $(ECO1_CHECKS)/signoff/push_tile
	ln -sfn $(ECO1_ROOT)/build/signoff/pic_engine_eco1 $(ECO1_CHECKS)/signoff/pic_engine
	$(MAKE) -k $(ECO1_CHECK_TARGETS) CHECKS_FINAL=1 $(ECO1_CHECK_SETTINGS) \
	  CHECKS_ACTIVITY=$(ECO1_ROOT)/build/signoff/push_tile/activity/activity.tcl

# the top band of the ECO'd engine with the added cells highlighted
ECO1_IMAGE := $(ECO1_BUILD)/pic_engine_eco1.png

.PHONY: eco1-image
eco1-image: $(ECO1_IMAGE)

$(ECO1_IMAGE): $(ECO1_RESULTS)/6_final.gds $(ECO1_FLOW)/eco_image.tcl $(PE_COMMON)/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PE_KIT) TILE_LEF=$(TILE_LEF) COMMON_FLOW_DIR=$(PE_COMMON) \
	  LAYOUT_DEF=$(ECO1_RESULTS)/6_final.def ECO_EDITS_REPORT=$(ECO1_REPORTS)/eco_edits.txt \
	  IMAGE_WIDTH=400 IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(ECO1_FLOW)/eco_image.tcl \
	  > $(ECO1_BUILD)/image.log 2>&1 || { tail -20 $(ECO1_BUILD)/image.log; exit 1; }
