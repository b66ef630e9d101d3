ECO2_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef PE_RESULTS
include $(ECO2_ROOT)/flow/pic_engine.mk
endif

# release 1.5: STATUS_CLEAR bit 0 clears OVERFLOW_TILES, made in metal alone on
# release 1.4's routed engine. The patches apply to a copy of the RTL, the
# benches, the model, the cases and the scripts, and the released sources
# stay as they are
ECO2_BUILD := $(ECO2_ROOT)/build/eco2
ECO2_SOURCE := $(ECO2_BUILD)/source
ECO2_PATCHES := $(sort $(wildcard $(ECO2_ROOT)/eco/eco2_*.patch))
ECO2_COPIED := rtl tb model tests scripts
ECO2_APPLIED := $(ECO2_SOURCE)/patches.txt
ECO2_COPIED_FILES = $(shell cd $(ECO2_ROOT) && git ls-files $(ECO2_COPIED) 2>/dev/null || find $(ECO2_COPIED) -type f)

.PHONY: eco2-source eco2-synth eco2-edits eco2-route eco2-final eco2-views eco2-layout eco2-masks \
  eco2-timing eco2-image eco2-handoff eco2-checks

eco2-source: $(ECO2_APPLIED)

$(ECO2_APPLIED): $(ECO2_PATCHES) $(addprefix $(ECO2_ROOT)/,$(ECO2_COPIED_FILES))
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cd $(ECO2_ROOT) && cp -r --parents $(ECO2_COPIED_FILES) $(ECO2_SOURCE)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SOURCE) < $$patch || exit 1; \
	  echo $$(basename $$patch) >> $@.tmp; done
	mv $@.tmp $@

# the patched RTL through release 1.4's synthesis settings
ECO2_SYNTH := $(ECO2_BUILD)/synth
ECO2_NETLIST := $(ECO2_SYNTH)/pic_engine.v
ECO2_RTL = $(patsubst %,$(ECO2_SOURCE)/rtl/%.v,$(PE_MODULES))

eco2-synth: $(ECO2_NETLIST)

$(ECO2_NETLIST): $(ECO2_APPLIED) $(PE_SDC) $(TILE_SLOW_LIB) $(TOOLS_DIR)/synth.tcl
	rm -rf $(ECO2_SYNTH)
	mkdir -p $(ECO2_SYNTH)
	DESIGN_NAME=pic_engine SYNTH_DIR=$(ECO2_SYNTH) NUM_CORES=$(PE_FLOW_CORES) \
	  SYNTH_LIBS="$(PE_LIBS)" SYNTH_DONT_USE="$(PE_SYNTH_DONT_USE)" \
	  SYNTH_SOURCES="$(ECO2_RTL)" SYNTH_PARAMETERS="" SYNTH_KEEP_CELLS="*u_bypass u_apb.u_metal_revision.u_*" \
	  SYNTH_SDC=$(PE_SDC) SYNTH_SDC_DIR=/opt/signoff \
	  $(SYNTHESIS) > $(ECO2_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO2_SYNTH)/synth.log; exit 1; }
	@grep -E '^(cells|registers)' $(ECO2_SYNTH)/results.txt

# the change against release 1.4's netlists, on the top's spare kinds
ECO2_EDITS := $(ECO2_BUILD)/edits.tcl

eco2-edits: $(ECO2_EDITS)

$(ECO2_EDITS): $(ECO2_NETLIST) $(PE_NETLIST) $(PE_RESULTS)/6_final.v $(PE_FLOW)/spares.json \
  $(ECO2_ROOT)/scripts/eco_spares.py $(ECO2_ROOT)/scripts/eco_cones.py
	$(PYTHON) $(ECO2_ROOT)/scripts/eco_spares.py --released $(PE_NETLIST) --released-registers $(PE_SYNTH)/registers.tsv \
	  --patched $(ECO2_NETLIST) --patched-registers $(ECO2_SYNTH)/registers.tsv --layout $(PE_RESULTS)/6_final.v \
	  --spares $(PE_FLOW)/spares.json --revision-rtl $(ECO2_SOURCE)/rtl/metal_revision.v \
	  --block push_tile=$(ECO2_ROOT)/rtl/push_tile.v $(addprefix --liberty ,$(call pe_cell_libs,SS)) \
	  --proof $(ECO2_BUILD)/changes.smt2 --output $@.tmp --report $(ECO2_BUILD)/changes.txt
	mv $@.tmp $@

# the edits and the route on a copy of the routed engine, then the flow's own
# final report and GDS for the variant
ECO2_RESULTS := $(PE_BUILD)/results/asap7/pic_engine/eco2
ECO2_REPORTS := $(PE_BUILD)/reports/asap7/pic_engine/eco2
ECO2_FLOW := $(ECO2_ROOT)/flow/eco

eco2-route: $(ECO2_RESULTS)/5_route.odb
eco2-final: $(ECO2_RESULTS)/6_final.gds

# a new net spans at most the reach of a metal-only path at SS (Penafiel-PIC
# plan, section Reach of a metal-only path)
ECO2_REACH := 58

# the route repeats exactly only at a fixed thread count
$(ECO2_RESULTS)/5_route.odb: NUM_CORES := $(PE_FLOW_CORES)

$(ECO2_RESULTS)/5_route.odb: $(ECO2_EDITS) $(PE_RESULTS)/6_final.odb $(ECO2_FLOW)/metal_change.tcl
	rm -rf $(ECO2_RESULTS) $(ECO2_REPORTS)
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS)
	ECO_DATABASE=$(PE_RESULTS)/6_final.odb ECO_EDITS=$(ECO2_EDITS) ECO_OUTPUT=$@.tmp.odb \
	  ECO_REPORTS=$(ECO2_REPORTS) COMMON_FLOW_DIR=$(PE_COMMON) ECO_REACH=$(ECO2_REACH) \
	  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	  $(LAYOUT) $(ECO2_FLOW)/metal_change.tcl > $(ECO2_REPORTS)/metal_change.log 2>&1 \
	  || { tail -20 $(ECO2_REPORTS)/metal_change.log; exit 1; }
	cp $(PE_RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc
	mv $@.tmp.odb $@
	@grep -E '^eco:|Number of violations' $(ECO2_REPORTS)/metal_change.log | tail -20

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/5_route.odb
	$(PE_ORFS_CORNERS) FLOW_VARIANT=eco2 do-finish do-gds

# hand-off views of the changed engine, each corner in a session of its own
ECO2_VIEW_DIR := $(ECO2_BUILD)/views
ECO2_VIEWS := $(ECO2_VIEW_DIR)/pic_engine.lef $(foreach role,slow typical fast,$(ECO2_VIEW_DIR)/pic_engine_$(role).lib)

eco2-views: $(ECO2_VIEWS)

$(ECO2_VIEW_DIR)/pic_engine.lef: $(ECO2_RESULTS)/6_final.gds $(ECO2_ROOT)/flow/abstract.tcl
	mkdir -p $(ECO2_VIEW_DIR)
	VIEW=lef VIEW_FILE=$@ BLOCK_DATABASE=$(ECO2_RESULTS)/6_final.odb LIBERTY_FILES="" \
	  $(LAYOUT) $(ECO2_ROOT)/flow/abstract.tcl > $(ECO2_VIEW_DIR)/lef.log 2>&1 \
	  || { tail -20 $(ECO2_VIEW_DIR)/lef.log; exit 1; }

$(ECO2_VIEW_DIR)/pic_engine_%.lib: $(ECO2_RESULTS)/6_final.gds $(PE_SDC) $(PE_TILE)/push_tile_%.lib \
  $(ECO2_ROOT)/flow/abstract.tcl
	mkdir -p $(ECO2_VIEW_DIR)
	VIEW=$* VIEW_FILE=$@ BLOCK_DATABASE=$(ECO2_RESULTS)/6_final.odb BLOCK_SDC=$(PE_SDC) \
	  BLOCK_SPEF=$(ECO2_RESULTS)/6_final.spef PLATFORM_DIR=$(PE_KIT) \
	  LIBERTY_FILES="$(call pe_cell_libs,$(PE_CORNER_$*)) $(PE_TILE)/push_tile_$*.lib" \
	  $(LAYOUT) $(ECO2_ROOT)/flow/abstract.tcl > $(ECO2_VIEW_DIR)/$*.log 2>&1 \
	  || { tail -20 $(ECO2_VIEW_DIR)/$*.log; exit 1; }

eco2-layout: eco2-final eco2-views

# the layers whose shapes differ from release 1.4's, which are the masks of
# the change
ECO2_MASKS := $(ECO2_BUILD)/mask_layers.txt

eco2-masks: $(ECO2_MASKS)

$(ECO2_MASKS): $(ECO2_RESULTS)/6_final.gds $(PE_RESULTS)/6_final.gds $(ECO2_ROOT)/scripts/mask_layers.py
	$(MAKE) --no-print-directory mask-layers MASK_BASE_GDS=$(PE_RESULTS)/6_final.gds \
	  MASK_CHANGED_GDS=$(ECO2_RESULTS)/6_final.gds MASK_REPORT=$@.tmp
	mv $@.tmp $@

# the new paths at both corners, and the new clock sink's latency against the
# registers beside it, in mode func on the final layout
ECO2_RECORD := $(ECO2_REPORTS)/eco_spares.txt
ECO2_TIMING := $(foreach corner,slow fast,$(ECO2_BUILD)/timing/paths_$(corner).txt)
ECO2_CLOCK := $(foreach corner,slow fast,$(ECO2_BUILD)/timing/clock_sink_$(corner).txt)

# every sink of the new register's leaf, in release 1.4 and in the change
ECO2_LEAF := $(foreach corner,slow fast,$(foreach release,base eco2,$(ECO2_BUILD)/timing/leaf_$(corner)_$(release).txt))

# every register of the top, in release 1.4 and in the change, and the
# largest change of latency
ECO2_SINKS := $(foreach corner,slow fast,$(ECO2_BUILD)/timing/sinks_$(corner).txt)

eco2-timing: $(ECO2_TIMING) $(ECO2_CLOCK) $(ECO2_LEAF) $(ECO2_SINKS)

$(ECO2_BUILD)/timing/paths_%.txt: $(ECO2_RESULTS)/6_final.gds $(ECO2_FLOW)/change_timing.tcl
	mkdir -p $(dir $@)
	DATABASE=$(ECO2_RESULTS)/6_final.odb SDC_FILE=$(PE_FUNC_SDC) SPEF_FILE=$(ECO2_RESULTS)/6_final.spef \
	  LIBERTY_FILES="$(call pe_cell_libs,$(PE_CORNER_$*)) $(PE_TILE)/push_tile_$*.lib" CORNER=$* \
	  ECO_SPARES_RECORD=$(ECO2_RECORD) REPORT=$@ \
	  $(LAYOUT) $(ECO2_FLOW)/change_timing.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@grep -v '^#' $@ | awk -F'\t' 'NF == 7 {print $$3, $$4, $$1, $$2, $$5 " ps"}'

$(ECO2_BUILD)/timing/clock_sink_%.txt: $(ECO2_RESULTS)/6_final.gds $(ECO2_ROOT)/scripts/clock_sink.tcl
	mkdir -p $(dir $@)
	DATABASE=$(ECO2_RESULTS)/6_final.odb SDC_FILE=$(PE_FUNC_SDC) SPEF_FILE=$(ECO2_RESULTS)/6_final.spef \
	  LIBERTY_FILES="$(call pe_cell_libs,$(PE_CORNER_$*)) $(PE_TILE)/push_tile_$*.lib" CORNER=$* MODE=func \
	  SINK=$$(awk -F'\t' '$$1 ~ /_register_/ {print $$2}' $(ECO2_RECORD)) \
	  PEERS="$$(awk -F'\t' '$$1 ~ /_register_/ {gsub(",", " ", $$6); print $$6}' $(ECO2_RECORD))" REPORT=$@ \
	  $(LAYOUT) $(ECO2_ROOT)/scripts/clock_sink.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@grep '^clock_sink:' $@

$(ECO2_BUILD)/timing/leaf_%.txt: $(ECO2_RESULTS)/6_final.gds $(ECO2_ROOT)/scripts/clock_sink.tcl
	mkdir -p $(dir $@)
	@corner=$(word 1,$(subst _, ,$*)); release=$(word 2,$(subst _, ,$*)); \
	sink=$$(awk -F'\t' '$$1 ~ /_register_/ {print $$2}' $(ECO2_RECORD)); \
	leaf=$$(grep -F " $$sink " $(ECO2_RESULTS)/6_final.v | sed -E 's/.*\.CLK\(([^)]*)\).*/\1/'); \
	sinks=$$(grep -F ".CLK($$leaf)" $(PE_RESULTS)/6_final.v | awk '{sub(/^\\/, "", $$2); print $$2}' | sort); \
	test -n "$$sinks" || { echo "no sinks of the leaf of $$sink"; exit 1; }; \
	if [ $$release = base ]; then database=$(PE_RESULTS)/6_final; sink=$${sinks%%$$'\n'*}; peers=$$(echo "$$sinks" | tail -n +2); \
	else database=$(ECO2_RESULTS)/6_final; peers="$$sinks"; fi; \
	DATABASE=$$database.odb SDC_FILE=$(PE_FUNC_SDC) SPEF_FILE=$$database.spef \
	  LIBERTY_FILES="$(call pe_cell_libs,$(PE_CORNER_$(word 1,$(subst _, ,$*)))) $(PE_TILE)/push_tile_$(word 1,$(subst _, ,$*)).lib" \
	  CORNER=$$corner MODE=func SINK="$$sink" PEERS="$$(echo $$peers)" REPORT=$@ \
	  $(LAYOUT) $(ECO2_ROOT)/scripts/clock_sink.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }; \
	grep '^clock_sink:' $@

$(ECO2_BUILD)/timing/sinks_%.txt: $(ECO2_RESULTS)/6_final.gds $(ECO2_ROOT)/scripts/clock_sink.tcl
	mkdir -p $(dir $@)
	@sink=$$(awk -F'\t' '$$1 ~ /_register_/ {print $$2}' $(ECO2_RECORD)); \
	registers=$$(grep -E '^ *(SDF|DFF)[A-Za-z0-9_]+ ' $(PE_RESULTS)/6_final.v | awk '{sub(/^\\/, "", $$2); print $$2}' \
	  | grep -v '^spare_' | sort); \
	for release in base eco2; do \
	  if [ $$release = base ]; then database=$(PE_RESULTS)/6_final; first=$${registers%%$$'\n'*}; \
	    echo "$$registers" | tail -n +2 > $(basename $@)_$$release.peers; \
	  else database=$(ECO2_RESULTS)/6_final; first=$$sink; echo "$$registers" > $(basename $@)_$$release.peers; fi; \
	  DATABASE=$$database.odb SDC_FILE=$(PE_FUNC_SDC) SPEF_FILE=$$database.spef \
	    LIBERTY_FILES="$(call pe_cell_libs,$(PE_CORNER_$*)) $(PE_TILE)/push_tile_$*.lib" \
	    CORNER=$* MODE=func SINK="$$first" PEERS_FILE=$(basename $@)_$$release.peers REPORT=$(basename $@)_$$release.txt \
	    $(LAYOUT) $(ECO2_ROOT)/scripts/clock_sink.tcl > $(basename $@)_$$release.log 2>&1 \
	    || { tail -20 $(basename $@)_$$release.log; exit 1; }; done; \
	awk '$$1 == "sink" || $$1 == "peer" {latency[FILENAME, $$2] = $$6; names[$$2] = 1} \
	  END {worst = 0; count = 0; for (name in names) if ((ARGV[1], name) in latency && (ARGV[2], name) in latency) { \
	    change = latency[ARGV[2], name] - latency[ARGV[1], name]; count++; \
	    if (change < 0 ? -change > (worst < 0 ? -worst : worst) : change > (worst < 0 ? -worst : worst)) {worst = change; at = name}} \
	    if (count < 15000) {print "clock sinks: only " count " registers compared"; exit 1} \
	    printf "clock sinks: %d registers, largest change of latency %+.1f ps at %s\n", count, worst, at}' \
	  $(basename $@)_base.txt $(basename $@)_eco2.txt > $@.tmp && mv $@.tmp $@; cat $@

# the west end of the band with the used spares and the revision cells marked
ECO2_IMAGE := $(ECO2_BUILD)/pic_engine_eco2.png

eco2-image: $(ECO2_IMAGE)

$(ECO2_IMAGE): $(ECO2_RESULTS)/6_final.gds $(ECO2_FLOW)/metal_image.tcl $(PE_COMMON)/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PE_KIT) TILE_LEF=$(TILE_LEF) COMMON_FLOW_DIR=$(PE_COMMON) \
	  LAYOUT_DEF=$(ECO2_RESULTS)/6_final.def ECO_SPARES_RECORD=$(ECO2_RECORD) \
	  ECO_REVISION_CELLS='u_apb.u_metal_revision.*' IMAGE_WIDTH=800 IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(ECO2_FLOW)/metal_image.tcl \
	  > $(ECO2_BUILD)/image.log 2>&1 || { tail -20 $(ECO2_BUILD)/image.log; exit 1; }

# the hand-off of release 1.5: the tile as released and the changed engine,
# with the constraints written from the final layouts, the chain maps, the
# spare maps with the used spares marked and the manifests
ECO2_HANDOFF := $(ECO2_ROOT)/build/handoff_eco2
ECO2_CHECKS := $(ECO2_ROOT)/build/checks_eco2

# the project's checks pointed at the changed engine, its patched sources and
# the patched copy of the scripts. The chains are release 1.4's
ECO2_DESIGN_FILES = $(addprefix $(ECO2_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_ROOT)/designs/pic_engine_eco2.json))
ECO2_CHECK_SETTINGS = PE_RESULTS=$(ECO2_RESULTS) PE_RTL="$(ECO2_RTL)" CHECKS_BUILD=$(ECO2_CHECKS) \
  CHECKS_SCRIPTS=$(ECO2_SOURCE)/scripts CHECKS_ENGINE_RTL="$(ECO2_DESIGN_FILES)" \
  CHECKS_ENGINE_CHAIN_REPORT=$(PE_BUILD)/reports/asap7/pic_engine/base/scan_chains.txt \
  CHECKS_ENGINE_CHAIN_MAP=$(PE_BUILD)/reports/asap7/pic_engine/base/scan_chain_map.txt \
  CHECKS_REVISION=0x04 CHECKS_SPARES_USED=$(ECO2_RECORD) \
  HANDOFF_ROOT=$(ECO2_ROOT) HANDOFF_COMMIT=$(shell git -C $(ECO2_ROOT) describe --always --dirty --abbrev=12) \
  HANDOFF_DIR=$(ECO2_HANDOFF) HANDOFF_CHECKS=$(ECO2_CHECKS)/handoff HANDOFF_SIGNOFF=$(ECO2_CHECKS)/signoff \
  CHAIN_MAP_BUILD=$(ECO2_BUILD)/chain_map CHAIN_MAP_HANDOFF=$(ECO2_HANDOFF) SPARE_MAP_HANDOFF=$(ECO2_HANDOFF)

eco2-handoff: eco2-layout
	$(MAKE) push_tile-layout
	$(MAKE) pic_engine-tile-views
	rm -rf $(ECO2_HANDOFF)
	mkdir -p $(ECO2_HANDOFF)/push_tile $(ECO2_HANDOFF)/pic_engine
	cp $(TILE_RESULTS)/6_final.gds $(ECO2_HANDOFF)/push_tile/push_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(ECO2_HANDOFF)/push_tile/push_tile.v
	cp $(TILE_RESULTS)/6_final.def $(ECO2_HANDOFF)/push_tile/push_tile.def
	cp $(TILE_RESULTS)/6_final.odb $(ECO2_HANDOFF)/push_tile/push_tile.odb
	cp $(TILE_SPEF) $(ECO2_HANDOFF)/push_tile/push_tile.spef
	cp $(TILE_VIEWS) $(ECO2_HANDOFF)/push_tile/
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_HANDOFF)/pic_engine/pic_engine.gds
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_HANDOFF)/pic_engine/pic_engine.v
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_HANDOFF)/pic_engine/pic_engine.def
	cp $(ECO2_RESULTS)/6_final.odb $(ECO2_HANDOFF)/pic_engine/pic_engine.odb
	cp $(ECO2_RESULTS)/6_final.spef $(ECO2_HANDOFF)/pic_engine/pic_engine.spef
	cp $(ECO2_VIEWS) $(ECO2_HANDOFF)/pic_engine/
	$(MAKE) handoff-sdc $(ECO2_CHECK_SETTINGS)
	$(MAKE) chain-map-handoff $(ECO2_CHECK_SETTINGS) CHAIN_MAP_ENGINE_NETLIST=$(ECO2_RESULTS)/6_final.v
	$(MAKE) spare-map-handoff $(ECO2_CHECK_SETTINGS)
	$(PYTHON) $(ECO2_ROOT)/scripts/handoff_manifest.py $(ECO2_HANDOFF)/push_tile --root $(ECO2_ROOT)
	$(PYTHON) $(ECO2_ROOT)/scripts/handoff_manifest.py $(ECO2_HANDOFF)/pic_engine --root $(ECO2_ROOT)
	@ls $(ECO2_HANDOFF)/*

# every script of the project on the tile and the changed engine, with the
# change's own masks, path timing and clock sink. The read-back compares
# with the sign-off runs of the tile and of the change
ECO2_CHECK_TARGETS ?= checks
eco2-checks: $(ECO2_APPLIED)
	mkdir -p $(ECO2_CHECKS)/signoff
	ln -sfn $(ECO2_ROOT)/build/signoff/push_tile $(ECO2_CHECKS)/signoff/push_tile
	ln -sfn $(ECO2_ROOT)/build/signoff/pic_engine_eco2 $(ECO2_CHECKS)/signoff/pic_engine
	status=0; \
	$(MAKE) -k $(ECO2_CHECK_TARGETS) CHECKS_FINAL=1 $(ECO2_CHECK_SETTINGS) \
	  CHECKS_ACTIVITY=$(ECO2_ROOT)/build/signoff/push_tile/activity/activity.tcl || status=1; \
	$(MAKE) eco2-masks eco2-timing || status=1; \
	exit $$status
