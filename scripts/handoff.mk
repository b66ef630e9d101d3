# hand-off constraints: each level's three mode SDCs written as plain SDC
# from a timing session on the final layout, and read back from the hand-off
# folder alone with the kit's Liberty

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_CHECKS := $(HANDOFF_ROOT)/build/checks/handoff
HANDOFF_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff
HANDOFF_COMMIT = $(shell git -C $(HANDOFF_ROOT) describe --always --dirty --abbrev=12)
HANDOFF_VIEW_SS := slow
HANDOFF_VIEW_TT := typical
HANDOFF_VIEW_FF := fast

.PHONY: handoff-sdc checks-handoff

# level, database, SPEF, more Liberty files of each corner (a pattern where
# CORNER stands for the view's corner name)
define handoff_write_sdc
	@LEVEL=$(1) DATABASE=$(2) SPEF_FILE=$(3) CONSTRAINTS=$(HANDOFF_ROOT)/constraints \
	  LIBERTY_SS="$(call checks_cell_libs,SS) $(subst CORNER,slow,$(4))" \
	  LIBERTY_TT="$(call checks_cell_libs,TT) $(subst CORNER,typical,$(4))" \
	  LIBERTY_FF="$(call checks_cell_libs,FF) $(subst CORNER,fast,$(4))" \
	  OUTPUT_DIR=$(HANDOFF_DIR)/$(1) COMMIT=$(HANDOFF_COMMIT) \
	  $(CHECKS_LAYOUT) $(HANDOFF_ROOT)/scripts/write_sdc.tcl > $(HANDOFF_CHECKS)/$(1)_write_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECKS)/$(1)_write_sdc.log; exit 1; }
	@grep '^write_sdc:' $(HANDOFF_CHECKS)/$(1)_write_sdc.log
endef

handoff-sdc:
	mkdir -p $(HANDOFF_CHECKS)
	$(call handoff_write_sdc,push_tile,$(TILE_RESULTS)/6_final.odb,$(TILE_SPEF),$(CHECKS_MACRO_LIBS))
	$(call handoff_write_sdc,pic_engine,$(PE_RESULTS)/6_final.odb,$(PE_RESULTS)/6_final.spef,\
	  $(HANDOFF_DIR)/push_tile/push_tile_CORNER.lib)

# every mode at SS and FF, beside the sign-off's figures, after a written
# SDC with a reference pin that names no pin has been seen to fail
HANDOFF_CORNERS := SS FF
HANDOFF_READ_BACK := $(foreach level,push_tile pic_engine,$(foreach mode,$(CHECKS_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/$(level)/$(mode)_$(corner).txt \
  $(HANDOFF_CHECKS)/$(level)/$(mode)_$(corner)_project.txt)))

checks-handoff: $(HANDOFF_CHECKS)/timing.txt

$(HANDOFF_CHECKS)/timing.txt: $(HANDOFF_CHECKS)/bad_reference.txt $(HANDOFF_READ_BACK) \
  $(HANDOFF_ROOT)/scripts/handoff_timing.py FORCE
	python3 $(HANDOFF_ROOT)/scripts/handoff_timing.py --reports $(HANDOFF_CHECKS) --signoff $(HANDOFF_SIGNOFF) \
	  --csv $(HANDOFF_CHECKS)/timing.csv > $@.tmp; status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@

# the same sessions with the project's own constraints, which source the
# sign-off's helpers, tell the written SDC's differences from the timer's
$(HANDOFF_CHECKS)/push_tile/%_project.txt: FORCE
	@$(call handoff_read_back,push_tile,$*,$(CHECKS_MACRO_LIBS),\
	  $(HANDOFF_ROOT)/constraints/push_tile.$(word 1,$(subst _, ,$*)).sdc,$@,PROJECT_CONSTRAINTS=1)

$(HANDOFF_CHECKS)/pic_engine/%_project.txt: FORCE
	@$(call handoff_read_back,pic_engine,$*,\
	  $(HANDOFF_DIR)/push_tile/push_tile_$(HANDOFF_VIEW_$(word 2,$(subst _, ,$*))).lib,\
	  $(HANDOFF_ROOT)/constraints/pic_engine.$(word 1,$(subst _, ,$*)).sdc,$@,PROJECT_CONSTRAINTS=1)

$(HANDOFF_CHECKS)/push_tile/%.txt: FORCE
	@$(call handoff_read_back,push_tile,$*,$(CHECKS_MACRO_LIBS),$(HANDOFF_DIR)/push_tile/push_tile.$(word 1,$(subst _, ,$*)).sdc,$@)

$(HANDOFF_CHECKS)/pic_engine/%.txt: FORCE
	@$(call handoff_read_back,pic_engine,$*,\
	  $(HANDOFF_DIR)/push_tile/push_tile_$(HANDOFF_VIEW_$(word 2,$(subst _, ,$*))).lib,\
	  $(HANDOFF_DIR)/pic_engine/pic_engine.$(word 1,$(subst _, ,$*)).sdc,$@)

# the tile's functional SDC with its reference register renamed must fail
$(HANDOFF_CHECKS)/bad_reference.txt: FORCE
	mkdir -p $(HANDOFF_CHECKS)/bad
	@sed -E 's|(-reference_pin \[get_pins \{[^}]*)\}|\1_missing}|' $(HANDOFF_DIR)/push_tile/push_tile.func.sdc \
	  > $(HANDOFF_CHECKS)/bad/push_tile.func.sdc
	@if ! grep -q '_missing' $(HANDOFF_CHECKS)/bad/push_tile.func.sdc; then \
	  echo "bad reference: no reference pin to rename"; exit 1; fi
	@if $(call handoff_read_back,push_tile,func_SS,$(CHECKS_MACRO_LIBS),$(HANDOFF_CHECKS)/bad/push_tile.func.sdc,\
	    $(HANDOFF_CHECKS)/bad/func_SS.txt) > /dev/null; then \
	  echo "bad reference: the read-back passed a reference pin that names no pin"; exit 1; fi
	@grep -h '^read_back:' $(HANDOFF_CHECKS)/bad/func_SS.log > $@.tmp || true
	@if [ ! -s $@.tmp ]; then echo "bad reference: the read-back failed without saying why"; \
	  tail -5 $(HANDOFF_CHECKS)/bad/func_SS.log; exit 1; fi
	@sed 's/^/bad reference, failed as it must: /' $@.tmp; mv $@.tmp $@

# level, mode_corner, more Liberty files, SDC, report, more environment
define handoff_read_back
	mkdir -p $(dir $(strip $(5))); rm -f $(strip $(5)); \
	$(strip $(6)) LEVEL=$(1) MODE=$(word 1,$(subst _, ,$(2))) CORNER=$(word 2,$(subst _, ,$(2))) \
	  LIBERTY_FILES="$(call checks_cell_libs,$(word 2,$(subst _, ,$(2)))) $(3)" \
	  NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v SPEF_FILE=$(HANDOFF_DIR)/$(1)/$(1).spef SDC_FILE=$(strip $(4)) \
	  REPORT=$(strip $(5)).tmp $(CHECKS_LAYOUT) $(HANDOFF_ROOT)/scripts/read_back.tcl > $(basename $(strip $(5))).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) read_back|^read_back:' $(basename $(strip $(5))).log; \
	  test $$status -eq 0 && mv $(strip $(5)).tmp $(strip $(5))
endef
