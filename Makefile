# Penafiel-PIC: every result is rebuilt from the committed files into build/

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
PYTHON ?= python3
NUM_CORES ?= 4
export NUM_CORES

include $(ROOT)/flow/push_tile.mk
include $(ROOT)/flow/pic_engine.mk
include $(ROOT)/flow/pic_engine_eco2.mk
include $(ROOT)/scripts/proof.mk
include $(ROOT)/scripts/eco2_proof.mk
include $(ROOT)/scripts/checks.mk
include $(ROOT)/scripts/masks.mk

.PHONY: all cases model-check bench early ci images handoff signoff release

# both levels to GDS with the hand-off views of each, and release 1.5's
# changed engine with its own
all: handoff
	$(MAKE) eco2-handoff

# the engine's flow takes the routed tile's views, which exist only once the
# tile's flow has run, so the levels are built by make in turn
HANDOFF := $(BUILD)/handoff
handoff:
	$(MAKE) push_tile-layout
	$(MAKE) pic_engine-layout
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/push_tile $(HANDOFF)/pic_engine
	cp $(TILE_RESULTS)/6_final.gds $(HANDOFF)/push_tile/push_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/push_tile/push_tile.v
	cp $(TILE_RESULTS)/6_final.def $(HANDOFF)/push_tile/push_tile.def
	cp $(TILE_RESULTS)/6_final.odb $(HANDOFF)/push_tile/push_tile.odb
	cp $(TILE_SPEF) $(HANDOFF)/push_tile/push_tile.spef
	cp $(TILE_VIEWS) $(HANDOFF)/push_tile/
	cp $(PE_RESULTS)/6_final.gds $(HANDOFF)/pic_engine/pic_engine.gds
	cp $(PE_RESULTS)/6_final.v $(HANDOFF)/pic_engine/pic_engine.v
	cp $(PE_RESULTS)/6_final.def $(HANDOFF)/pic_engine/pic_engine.def
	cp $(PE_RESULTS)/6_final.odb $(HANDOFF)/pic_engine/pic_engine.odb
	cp $(PE_RESULTS)/6_final.spef $(HANDOFF)/pic_engine/pic_engine.spef
	cp $(PE_VIEWS) $(HANDOFF)/pic_engine/
	$(MAKE) handoff-sdc HANDOFF_DIR=$(HANDOFF)
	$(MAKE) chain-map-handoff CHAIN_MAP_HANDOFF=$(HANDOFF)
	$(MAKE) spare-map-handoff SPARE_MAP_HANDOFF=$(HANDOFF)
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)/push_tile --root $(ROOT)
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)/pic_engine --root $(ROOT)
	@ls $(HANDOFF)/*

# every level from its sources to GDS and release 1.5's change on the
# engine, then the sign-off command on the tile, the engine and the changed
# engine, which writes their figures to runs/signoff.csv, and the project's
# own checks on both engines with the units proof and the change's proofs.
# Every step runs, and any failure fails the target.
SIGNOFF_FLAGS ?= --record
signoff:
	$(MAKE) handoff
	$(MAKE) eco2-handoff eco2-image
	status=0; \
	signoff run signoff/push_tile.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) --out $(BUILD)/signoff/push_tile || status=1; \
	signoff run signoff/pic_engine.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) --out $(BUILD)/signoff/pic_engine || status=1; \
	signoff run signoff/pic_engine_eco2.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) \
	  --out $(BUILD)/signoff/pic_engine_eco2 || status=1; \
	$(MAKE) -k checks CHECKS_FINAL=1 || status=1; \
	$(MAKE) eco2-checks || status=1; \
	$(MAKE) proof || status=1; \
	$(MAKE) eco2-proof || status=1; \
	exit $$status

# the same with the command's release bars on every configuration: every check runs,
# nothing may stand in signoff/pending, and the figures are compared with the
# committed runs/signoff.csv, which make signoff writes. Run from a clean checkout.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# reference model and the generated bench cases
cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/test_model.py

# benches, coverage and mutants on the RTL, through the sign-off command
bench:
	signoff run signoff/push_tile.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/signoff_bench/push_tile
	signoff run signoff/pic_engine.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/signoff_bench/pic_engine

# constraints and taps before routing: the tile on its placed DEF, the engine on its netlist
early: push_tile-place pic_engine-tile-views pic_engine-synth
	signoff run signoff/push_tile.toml --early $(TILE_STAGES)/3_detail_place.def -j $(NUM_CORES) --out $(BUILD)/signoff_early/push_tile
	signoff run signoff/pic_engine.toml --early $(PE_NETLIST) -j $(NUM_CORES) --out $(BUILD)/signoff_early/pic_engine

ci: model-check bench push_tile-ci early

# the layout pictures in doc/images, drawn by OpenROAD's viewer without a display
images: push_tile-placed-image push_tile-image pic_engine-image pic_engine-routed-image
	cp $(TILE_BUILD)/push_tile_placed.png $(ROOT)/doc/images/push_tile_placed.png
	cp $(TILE_BUILD)/push_tile.png $(ROOT)/doc/images/push_tile_routed.png
	cp $(PE_BUILD)/pic_engine_placed.png $(ROOT)/doc/images/pic_engine_placed.png
	cp $(PE_BUILD)/pic_engine_routed.png $(ROOT)/doc/images/pic_engine_routed.png
