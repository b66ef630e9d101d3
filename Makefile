# Penafiel-PIC: every result is rebuilt from the committed files into build/

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
PYTHON ?= python3
NUM_CORES ?= 4
export NUM_CORES

include $(ROOT)/flow/push_tile.mk
include $(ROOT)/flow/pic_engine.mk
include $(ROOT)/scripts/checks.mk

.PHONY: all cases model-check bench early ci images

all: push_tile-place pic_engine-place

# reference model and the generated bench cases
cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/test_model.py

# benches and mutants on the RTL, through the sign-off command
bench:
	signoff run signoff/push_tile.toml --only lock,design,bench,mutants -j $(NUM_CORES) --out $(BUILD)/signoff_bench/push_tile
	signoff run signoff/pic_engine.toml --only lock,design,bench,mutants -j $(NUM_CORES) --out $(BUILD)/signoff_bench/pic_engine

# constraints and taps before routing: the tile on its placed DEF, the engine on its netlist
early: push_tile-place pic_engine-tile-views pic_engine-synth
	signoff run signoff/push_tile.toml --early $(TILE_STAGES)/3_detail_place.def -j $(NUM_CORES) --out $(BUILD)/signoff_early/push_tile
	signoff run signoff/pic_engine.toml --early $(PE_NETLIST) -j $(NUM_CORES) --out $(BUILD)/signoff_early/pic_engine

ci: model-check bench push_tile-ci early

# the layout pictures in doc/images, drawn by OpenROAD's viewer without a display
images: push_tile-place push_tile-image pic_engine-image pic_engine-routed-image
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(TILE_KIT) LAYOUT_DEF=$(TILE_STAGES)/3_detail_place.def \
	  IMAGE_WIDTH=480 IMAGE_FILE=$(ROOT)/doc/images/push_tile_placed.png \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/push_tile/placed_image.tcl > $(BUILD)/images.log 2>&1
	cp $(TILE_BUILD)/push_tile.png $(ROOT)/doc/images/push_tile_routed.png
	cp $(PE_BUILD)/pic_engine_placed.png $(ROOT)/doc/images/pic_engine_placed.png
	cp $(PE_BUILD)/pic_engine_routed.png $(ROOT)/doc/images/pic_engine_routed.png
