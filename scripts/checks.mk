CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef TILE_RESULTS
include $(CHECKS_ROOT)/flow/push_tile.mk
endif
ifndef PE_RESULTS
include $(CHECKS_ROOT)/flow/pic_engine.mk
endif
include $(CHECKS_ROOT)/scripts/chain_map.mk
include $(CHECKS_ROOT)/tools/checks.mk

CHECKS_BUILD := $(CHECKS_ROOT)/build/checks
CHECKS_SCRIPTS := $(CHECKS_ROOT)/scripts
CHECKS_KIT := $(FLOW_HOME)/platforms/asap7
CHECKS_CELL_MODELS := $(CHECKS_BUILD)/models/asap7_cells.v
CHECKS_MACRO_MODELS := $(CHECKS_ROOT)/tb/macros/fakeram_256x128.v $(CHECKS_ROOT)/tb/macros/fakeregfile_64x64.v
CHECKS_TILE := $(CHECKS_BUILD)/push_tile
CHECKS_ENGINE := $(CHECKS_BUILD)/pic_engine

# set to 1 for sign-off, where a level without a clock tree fails instead
# of being left out
CHECKS_FINAL ?= 0

# stages of the flow with stitched chains, the latest first
CHECKS_STAGES := 6_final 5_route 4_cts 3_place

.PHONY: checks checks-scan checks-reset checks-targets checks-flat checks-flat-placed checks-gates \
  checks-netlists checks-spares spare-cases spare-map-handoff checks-revision checks-clean FORCE

checks: checks-scan checks-reset checks-targets checks-flat checks-bist checks-handoff checks-gates checks-spares \
  checks-revision

checks-clean:
	rm -rf $(CHECKS_BUILD)

$(CHECKS_CELL_MODELS): $(CHECKS_SCRIPTS)/cell_models.py
	mkdir -p $(dir $@)
	python3 $< --kit $(CHECKS_KIT) --output $@

# netlist and DEF of the latest database of a level, and the stage it came from
checks-netlists: $(CHECKS_TILE)/layout/netlist.v $(CHECKS_ENGINE)/layout/netlist.v

$(CHECKS_TILE)/layout/netlist.v: FORCE
	$(call checks_write_netlist,$(TILE_RESULTS),$(CHECKS_TILE)/layout)

$(CHECKS_ENGINE)/layout/netlist.v: FORCE
	$(call checks_write_netlist,$(PE_RESULTS),$(CHECKS_ENGINE)/layout)

define checks_write_netlist
	mkdir -p $(2)
	@database=""; for stage in $(CHECKS_STAGES); do \
	  if [ -f $(1)/$$stage.odb ]; then database=$(1)/$$stage.odb; break; fi; done; \
	if [ -z "$$database" ]; then echo "no database with scan chains in $(1)"; exit 1; fi; \
	if [ $(2)/stage.txt -nt $$database ] && [ "$$(cat $(2)/stage.txt)" = "$$database" ] && [ -f $(2)/layout.def ]; then exit 0; fi; \
	rm -f $(2)/stage.txt; \
	DATABASE=$$database NETLIST=$(2)/netlist.v DEF_FILE=$(2)/layout.def \
	  $(CHECKS_LAYOUT) $(CHECKS_SCRIPTS)/write_netlist.tcl > $(2)/write_netlist.log 2>&1 \
	  || { tail -20 $(2)/write_netlist.log; exit 1; }; \
	echo $$database > $(2)/stage.txt
endef

# scan shift through every chain, the tile alone and the engine with its eight tiles
CHECKS_TILE_CHAIN_REPORT = $(TILE_BUILD)/reports/asap7/push_tile/base/scan_chains.txt
CHECKS_ENGINE_CHAIN_REPORT = $(PE_BUILD)/reports/asap7/pic_engine/base/scan_chains.txt
CHECKS_ENGINE_CHAIN_MAP = $(PE_BUILD)/reports/asap7/pic_engine/base/scan_chain_map.txt

# after the shift the bench reads every register that the collar and chain
# map names, from a map of the simulated netlist unless given another
CHECKS_TILE_REGISTER_MAP ?= $(CHECKS_TILE)/chain_map/push_tile_chain_map.csv
CHECKS_ENGINE_REGISTER_MAP ?= $(CHECKS_ENGINE)/chain_map/pic_engine_chain_map.csv

checks-scan: $(CHECKS_TILE)/scan/result.txt $(CHECKS_ENGINE)/scan/result.txt

$(CHECKS_TILE)/chain_map/push_tile_chain_map.csv: $(CHECKS_TILE)/layout/netlist.v $(CHAIN_MAP_TILE_RTL) \
  $(CHAIN_MAP_SCRIPT)
	$(call chain_map_write,push_tile,$<,,$(CHAIN_MAP_TILE_RTL),$@)

$(CHECKS_ENGINE)/chain_map/pic_engine_chain_map.csv: $(CHECKS_ENGINE)/layout/netlist.v $(CHECKS_TILE)/layout/netlist.v \
  $(CHAIN_MAP_ENGINE_RTL) $(CHAIN_MAP_SCRIPT)
	$(call chain_map_write,pic_engine,$<,push_tile=$(word 2,$^),$(CHAIN_MAP_ENGINE_RTL),$@)

$(CHECKS_TILE)/scan/result.txt: $(CHECKS_TILE)/layout/netlist.v $(CHECKS_TILE_REGISTER_MAP) $(CHECKS_CELL_MODELS) \
  $(CHECKS_SCRIPTS)/scan_shift.py
	rm -rf $(dir $@)
	python3 $(CHECKS_SCRIPTS)/scan_shift.py prepare --top push_tile --def $(CHECKS_TILE)/layout/layout.def \
	  --chains 4 --chain-report $(CHECKS_TILE_CHAIN_REPORT) --kit $(CHECKS_KIT) \
	  --netlist $(CHECKS_TILE)/layout/netlist.v --register-map $(CHECKS_TILE_REGISTER_MAP) \
	  $(addprefix --model ,$(CHECKS_CELL_MODELS) $(CHECKS_MACRO_MODELS)) --output $(dir $@)
	$(call checks_scan_run,$(dir $@))

$(CHECKS_ENGINE)/scan/result.txt: $(CHECKS_ENGINE)/layout/netlist.v $(CHECKS_TILE)/layout/netlist.v \
  $(CHECKS_ENGINE_REGISTER_MAP) $(CHECKS_CELL_MODELS) $(CHECKS_SCRIPTS)/scan_shift.py
	rm -rf $(dir $@)
	python3 $(CHECKS_SCRIPTS)/scan_shift.py prepare --top pic_engine --def $(CHECKS_ENGINE)/layout/layout.def \
	  --block push_tile=$(CHECKS_TILE)/layout/layout.def --chains 34 \
	  --chain-report $(CHECKS_ENGINE_CHAIN_REPORT) --chain-report push_tile=$(CHECKS_TILE_CHAIN_REPORT) \
	  --chain-map $(CHECKS_ENGINE_CHAIN_MAP) --kit $(CHECKS_KIT) \
	  --netlist $(CHECKS_TILE)/layout/netlist.v --netlist $(CHECKS_ENGINE)/layout/netlist.v \
	  --register-map $(CHECKS_ENGINE_REGISTER_MAP) \
	  $(addprefix --model ,$(CHECKS_CELL_MODELS) $(CHECKS_MACRO_MODELS)) --output $(dir $@)
	$(call checks_scan_run,$(dir $@))

define checks_scan_run
	cd $(1) && $(call CHECKS_NETLIST_SIMULATION,scan_shift_tb,files.f) > simulation.log 2>&1; \
	  status=$$?; python3 $(CHECKS_SCRIPTS)/scan_shift.py judge --output $(1) --log simulation.log \
	  --status $$status > result.tmp; verdict=$$?; cat result.tmp; \
	  test $$verdict -eq 0 && mv result.tmp result.txt
endef

# four-state RTL simulation of each level from X through a reset of minimum length
checks-reset: $(CHECKS_TILE)/reset/result.txt $(CHECKS_ENGINE)/reset/result.txt

CHECKS_TILE_RTL = $(addprefix $(CHECKS_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECKS_ROOT)/designs/push_tile.json))
CHECKS_ENGINE_RTL = $(addprefix $(CHECKS_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECKS_ROOT)/designs/pic_engine.json))

$(CHECKS_TILE)/reset/result.txt: $(CHECKS_TILE_RTL) $(CHECKS_SCRIPTS)/push_tile_reset_tb.sv $(CHECKS_CELL_MODELS)
	$(call checks_reset_run,$(dir $@),push_tile_reset_tb,$^)

$(CHECKS_ENGINE)/reset/result.txt: $(CHECKS_ENGINE_RTL) $(CHECKS_SCRIPTS)/pic_engine_reset_tb.sv $(CHECKS_CELL_MODELS)
	$(call checks_reset_run,$(dir $@),pic_engine_reset_tb,$^)

# the last line of a passing run is 'control outputs: N passed, 0 failed'
define checks_reset_run
	rm -rf $(1)
	mkdir -p $(1)
	printf '%s\n' $(CHECKS_CELL_MODELS) $(CHECKS_MACRO_MODELS) $(filter %.v %.sv,$(filter-out $(CHECKS_CELL_MODELS),$(3))) > $(1)/files.f
	cd $(1) && $(call CHECKS_RTL_SIMULATION,$(2),files.f,1) > simulation.log 2>&1; status=$$?; \
	  grep -E '^(RESET|control outputs)' simulation.log; \
	  if [ $$status -ne 0 ]; then echo "the simulator exited with $$status"; tail -5 simulation.log; exit 1; fi; \
	  grep -Eq '^control outputs: [1-9][0-9]* passed, 0 failed' simulation.log || { echo "no passing summary"; exit 1; }; \
	  grep -E '^(RESET|control outputs)' simulation.log > result.txt
endef

# targets that sign-off does not measure, with the clock figures of each
# level at both corners and in every mode once a tree exists
CHECKS_MODES := func bist shift
CHECKS_CORNERS := slow fast
CHECKS_CORNER_slow := SS
CHECKS_CORNER_fast := FF
checks_cell_libs = $(foreach vt,LVT RVT SLVT,\
  $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
CHECKS_MACRO_LIBS := $(CHECKS_KIT)/lib/NLDM/fakeram_256x128.lib $(CHECKS_KIT)/lib/NLDM/fakeregfile_64x64.lib

# one extracted SPEF a level stands for both corners until the flow writes
# one for each. The tile flow names its own, the engine flow's follows the
# flow scripts' default
CHECKS_TILE_SPEF := $(if $(TILE_SPEF),$(TILE_SPEF),$(TILE_RESULTS)/6_final.spef)
CHECKS_ENGINE_SPEF := $(if $(PE_SPEF),$(PE_SPEF),$(PE_RESULTS)/6_final.spef)
CHECKS_TILE_SPEF_slow ?= $(CHECKS_TILE_SPEF)
CHECKS_TILE_SPEF_fast ?= $(CHECKS_TILE_SPEF)
CHECKS_ENGINE_SPEF_slow ?= $(CHECKS_ENGINE_SPEF)
CHECKS_ENGINE_SPEF_fast ?= $(CHECKS_ENGINE_SPEF)

CHECKS_CLOCK_REPORTS := $(foreach level,push_tile pic_engine,$(foreach corner,$(CHECKS_CORNERS),\
  $(foreach mode,$(CHECKS_MODES),$(CHECKS_BUILD)/clocks/$(level)/$(corner)_$(mode).txt)))

checks-targets: $(CHECKS_BUILD)/targets.txt

$(CHECKS_BUILD)/targets.txt: $(CHECKS_TILE)/layout/netlist.v $(CHECKS_ENGINE)/layout/netlist.v \
  $(CHECKS_CLOCK_REPORTS) $(CHECKS_SCRIPTS)/check_targets.py $(CHECKS_SCRIPTS)/layout_data.py \
  $(CHECKS_ROOT)/signoff/pending
	python3 $(CHECKS_SCRIPTS)/check_targets.py --kit $(CHECKS_KIT) \
	  --tile-def $(CHECKS_TILE)/layout/layout.def --engine-def $(CHECKS_ENGINE)/layout/layout.def \
	  --constraints $(CHECKS_ROOT)/constraints \
	  --clock-reports $(CHECKS_BUILD)/clocks --pending $(CHECKS_ROOT)/signoff/pending \
	  $(if $(filter 1,$(CHECKS_FINAL)),--final) > $@.tmp; \
	  status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@

# clock arrivals and slews of a level at one corner in one mode, measured
# only once the level has a clock tree
$(CHECKS_BUILD)/clocks/push_tile/%.txt: $(CHECKS_TILE)/layout/netlist.v $(CHECKS_SCRIPTS)/clock_report.tcl
	$(call checks_clock_report,push_tile,$(CHECKS_TILE),$*,$(CHECKS_MACRO_LIBS),$@,$(CHECKS_TILE_SPEF))

$(CHECKS_BUILD)/clocks/pic_engine/%.txt: $(CHECKS_ENGINE)/layout/netlist.v $(CHECKS_SCRIPTS)/clock_report.tcl
	$(call checks_clock_report,pic_engine,$(CHECKS_ENGINE),$*,$(PE_TILE)/push_tile_$(word 1,$(subst _, ,$*)).lib,$@,$(CHECKS_ENGINE_SPEF))

# level, its check folder, corner_mode, more Liberty files, report, SPEF
# (estimates from placement where the SPEF does not exist yet)
define checks_clock_report
	mkdir -p $(dir $(5))
	@database=$$(cat $(2)/layout/stage.txt); \
	case $$(basename $$database) in 3_*) echo "no clock tree in $$(basename $$database)" > $(5); exit 0;; esac; \
	DATABASE=$$database SDC_FILE=$(CHECKS_ROOT)/constraints/$(1).$(word 2,$(subst _, ,$(3))).sdc \
	  LIBERTY_FILES="$(call checks_cell_libs,$(CHECKS_CORNER_$(word 1,$(subst _, ,$(3))))) $(4)" \
	  PLATFORM_DIR=$(CHECKS_KIT) SPEF_FILE=$(6) \
	  CORNER=$(word 1,$(subst _, ,$(3))) MODE=$(word 2,$(subst _, ,$(3))) REPORT=$(5).tmp \
	  $(CHECKS_LAYOUT) $(CHECKS_SCRIPTS)/clock_report.tcl > $(basename $(5)).log 2>&1 \
	  || { tail -20 $(basename $(5)).log; exit 1; }; \
	mv $(5).tmp $(5)
endef

# flat timing across both levels, every tile copy with the tile's SPEF
checks-flat: $(foreach corner,$(CHECKS_CORNERS),$(foreach mode,$(CHECKS_MODES),\
  $(CHECKS_BUILD)/flat/extracted/$(corner)_$(mode).txt))

$(CHECKS_BUILD)/flat/extracted/%.txt: $(CHECKS_TILE)/layout/netlist.v $(CHECKS_ENGINE)/layout/netlist.v FORCE
	$(call checks_flat_run,$*,$(CHECKS_TILE_SPEF_$(word 1,$(subst _, ,$*))),$(CHECKS_ENGINE_SPEF_$(word 1,$(subst _, ,$*))),$@)

# the same on the placed databases with parasitics estimated from placement,
# which shows that the netlists link and the constraints read cleanly
checks-flat-placed: $(foreach corner,$(CHECKS_CORNERS),$(foreach mode,$(CHECKS_MODES),\
  $(CHECKS_BUILD)/flat/estimated/$(corner)_$(mode).txt))

$(CHECKS_BUILD)/flat/estimated/%.txt: $(CHECKS_BUILD)/flat/estimated/push_tile.spef \
  $(CHECKS_BUILD)/flat/estimated/pic_engine.spef FORCE
	$(call checks_flat_run,$*,$(CHECKS_BUILD)/flat/estimated/push_tile.spef,$(CHECKS_BUILD)/flat/estimated/pic_engine.spef,$@)

$(CHECKS_BUILD)/flat/estimated/push_tile.spef: $(CHECKS_TILE)/layout/netlist.v
	mkdir -p $(dir $@)
	DATABASE=$$(cat $(CHECKS_TILE)/layout/stage.txt) LIBERTY_FILES="$(call checks_cell_libs,SS) $(CHECKS_MACRO_LIBS)" \
	  PLATFORM_DIR=$(CHECKS_KIT) SPEF_FILE=$@ $(CHECKS_LAYOUT) $(CHECKS_SCRIPTS)/estimated_spef.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

$(CHECKS_BUILD)/flat/estimated/pic_engine.spef: $(CHECKS_ENGINE)/layout/netlist.v
	mkdir -p $(dir $@)
	DATABASE=$$(cat $(CHECKS_ENGINE)/layout/stage.txt) LIBERTY_FILES="$(call checks_cell_libs,SS) $(TILE_SLOW_LIB)" \
	  PLATFORM_DIR=$(CHECKS_KIT) SPEF_FILE=$@ $(CHECKS_LAYOUT) $(CHECKS_SCRIPTS)/estimated_spef.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

# corner_mode, tile SPEF, engine SPEF, report
define checks_flat_run
	mkdir -p $(dir $(4))
	rm -f $(4)
	@corner=$(word 1,$(subst _, ,$(1))); mode=$(word 2,$(subst _, ,$(1))); \
	clock_tree=1; for stage in $$(cat $(CHECKS_TILE)/layout/stage.txt $(CHECKS_ENGINE)/layout/stage.txt); do \
	  case $$(basename $$stage) in 3_*) clock_tree=0;; esac; done; \
	CORNER=$$corner MODE=$$mode CLOCK_TREE=$$clock_tree \
	  LIBERTY_FILES="$(call checks_cell_libs,$(CHECKS_CORNER_$(word 1,$(subst _, ,$(1))))) $(CHECKS_MACRO_LIBS)" \
	  TILE_NETLIST=$(CHECKS_TILE)/layout/netlist.v ENGINE_NETLIST=$(CHECKS_ENGINE)/layout/netlist.v \
	  SDC_FILE=$(CHECKS_ROOT)/constraints/flat.$$mode.sdc TILE_SPEF=$(2) ENGINE_SPEF=$(3) \
	  REPORT=$(4).tmp $(CHECKS_LAYOUT) $(CHECKS_SCRIPTS)/flat_timing.tcl > $(basename $(4)).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) flat|^flat_timing:|ERROR' $(basename $(4)).log; \
	  test $$status -eq 0 && mv $(4).tmp $(4)
endef

FORCE:

# spare groups and metal revision cells of both final layouts. The check
# writes a level's spare map only when it passes
CHECKS_SPARES := $(CHECKS_BUILD)/spares
CHECKS_SPARES_TILE_DEF ?= $(TILE_RESULTS)/6_final.def
CHECKS_SPARES_ENGINE_DEF ?= $(PE_RESULTS)/6_final.def
CHECKS_SPARES_TILE_MAP := $(CHECKS_SPARES)/push_tile/push_tile_spare_map.csv
CHECKS_SPARES_ENGINE_MAP := $(CHECKS_SPARES)/pic_engine/pic_engine_spare_map.csv
CHECKS_SPARES_SCRIPTS := $(CHECKS_SCRIPTS)/check_spares.py $(CHECKS_SCRIPTS)/layout_data.py

# low byte of the ID register, which the metal revision cells give
CHECKS_METAL_REVISION := u_apb.u_metal_revision
CHECKS_REVISION ?= 0x03

# the record of used spares that a metal-only change of the engine writes,
# for the checks of the changed engine
CHECKS_SPARES_USED ?=

CHECKS_SPARES_TILE_ARGS = --level push_tile --def $(CHECKS_SPARES_TILE_DEF) \
  --spares $(CHECKS_ROOT)/flow/push_tile/spares.json --kit $(CHECKS_KIT) \
  --chains 4 --chain-report $(CHECKS_TILE_CHAIN_REPORT) --clock-port clk
CHECKS_SPARES_ENGINE_ARGS = --level pic_engine --def $(CHECKS_SPARES_ENGINE_DEF) \
  --spares $(CHECKS_ROOT)/flow/pic_engine/spares.json --kit $(CHECKS_KIT) \
  --block push_tile=$(CHECKS_SPARES_TILE_DEF) --chains 34 --chain-report $(CHECKS_ENGINE_CHAIN_REPORT) \
  --chain-report push_tile=$(CHECKS_TILE_CHAIN_REPORT) --clock-port clk --clock-port pclk \
  --metal-revision $(CHECKS_METAL_REVISION) --revision $(CHECKS_REVISION) \
  $(if $(CHECKS_SPARES_USED),--used $(CHECKS_SPARES_USED))

checks-spares: $(CHECKS_SPARES_TILE_MAP) $(CHECKS_SPARES_ENGINE_MAP) $(CHECKS_SPARES)/push_tile_cases.txt spare-cases

$(CHECKS_SPARES_TILE_MAP): $(CHECKS_SPARES_TILE_DEF) $(CHECKS_ROOT)/flow/push_tile/spares.json $(CHECKS_SPARES_SCRIPTS)
	python3 $(CHECKS_SCRIPTS)/check_spares.py $(CHECKS_SPARES_TILE_ARGS) \
	  --map $@ --report $(dir $@)push_tile_spares.txt

$(CHECKS_SPARES_ENGINE_MAP): $(CHECKS_SPARES_ENGINE_DEF) $(CHECKS_SPARES_TILE_DEF) \
  $(CHECKS_ROOT)/flow/pic_engine/spares.json $(CHECKS_SPARES_SCRIPTS) $(CHECKS_SPARES_USED)
	python3 $(CHECKS_SCRIPTS)/check_spares.py $(CHECKS_SPARES_ENGINE_ARGS) \
	  --map $@ --report $(dir $@)pic_engine_spares.txt

# bad copies of the tile's final layout, each of which must fail
$(CHECKS_SPARES)/push_tile_cases.txt: $(CHECKS_SPARES_TILE_MAP) $(CHECKS_SCRIPTS)/spare_cases.py
	python3 $(CHECKS_SCRIPTS)/spare_cases.py run --output $(CHECKS_SPARES)/push_tile_cases \
	  -- $(CHECKS_SPARES_TILE_ARGS) > $@.tmp; status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@

# the same on a small layout that the script writes itself, which needs no
# flow run and so can run in CI
spare-cases: $(CHECKS_SPARES)/cases/result.txt

$(CHECKS_SPARES)/cases/result.txt: $(CHECKS_SCRIPTS)/spare_cases.py $(CHECKS_SPARES_SCRIPTS) \
  $(CHECKS_ROOT)/flow/push_tile/spares.json
	rm -rf $(dir $@)
	python3 $(CHECKS_SCRIPTS)/spare_cases.py generate --kit $(CHECKS_KIT) \
	  --spares $(CHECKS_ROOT)/flow/push_tile/spares.json --output $(dir $@)layout
	python3 $(CHECKS_SCRIPTS)/spare_cases.py run --used-cases --output $(dir $@)runs -- --level spare_cases \
	  --def $(dir $@)layout/spare_cases.def --spares $(dir $@)layout/spares.json --kit $(CHECKS_KIT) \
	  --chains 1 --chain-report $(dir $@)layout/scan_chains.txt --clock-port clk \
	  --metal-revision $(CHECKS_METAL_REVISION) --revision 0x03 \
	  --map $(dir $@)layout/spare_map.csv --report $(dir $@)layout/report.txt > $@.tmp; \
	  status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@

# each level's spare map beside its chain map in the hand-off
SPARE_MAP_HANDOFF ?= $(CHECKS_ROOT)/build/handoff
spare-map-handoff: $(CHECKS_SPARES_TILE_MAP) $(CHECKS_SPARES_ENGINE_MAP)
	mkdir -p $(SPARE_MAP_HANDOFF)/push_tile $(SPARE_MAP_HANDOFF)/pic_engine
	cp $(CHECKS_SPARES_TILE_MAP) $(SPARE_MAP_HANDOFF)/push_tile/
	cp $(CHECKS_SPARES_ENGINE_MAP) $(SPARE_MAP_HANDOFF)/pic_engine/

# BIST over APB on the final netlists of both levels
include $(CHECKS_SCRIPTS)/bist_netlist.mk

# ID read on the engine's final netlist and on a copy with every revision
# buffer moved to the other tie net, which must read the byte's complement
CHECKS_REVISION_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
CHECKS_REVISION_ENGINE_NETLIST ?= $(PE_RESULTS)/6_final.v
CHECKS_REVISION_FLIP := $(CHECKS_BUILD)/revision

checks-revision: $(CHECKS_REVISION_FLIP)/passed

$(CHECKS_REVISION_FLIP)/passed: $(CHECKS_REVISION_TILE_NETLIST) $(CHECKS_REVISION_ENGINE_NETLIST) \
  $(CHECKS_CELL_MODELS) $(CHECKS_MACRO_MODELS) $(CHECKS_SCRIPTS)/bist_netlist_tb.sv \
  $(CHECKS_SCRIPTS)/revision_flip.py $(CHECKS_SCRIPTS)/bist_netlist.py
	rm -rf $(CHECKS_REVISION_FLIP)
	python3 $(CHECKS_SCRIPTS)/revision_flip.py prepare --tile $(CHECKS_REVISION_TILE_NETLIST) \
	  --engine $(CHECKS_REVISION_ENGINE_NETLIST) $(addprefix --model ,$(CHECKS_CELL_MODELS) $(CHECKS_MACRO_MODELS)) \
	  --bench $(CHECKS_SCRIPTS)/bist_netlist_tb.sv --metal-revision $(CHECKS_METAL_REVISION) \
	  --revision $(CHECKS_REVISION) --output $(CHECKS_REVISION_FLIP)
	$(call checks_revision_run,unchanged)
	$(call checks_revision_run,flipped)
	python3 $(CHECKS_SCRIPTS)/revision_flip.py judge --output $(CHECKS_REVISION_FLIP) --revision $(CHECKS_REVISION)
	touch $@

define checks_revision_run
	cd $(CHECKS_REVISION_FLIP)/$(1) && $(call CHECKS_NETLIST_SIMULATION,bist_netlist_tb,files.f) \
	  +run=id +start=unknown +id=$$(cat id.txt) > runs/id.log 2>&1; echo $$? > runs/id.status
endef

# hand-off constraints, written and read back
include $(CHECKS_SCRIPTS)/handoff.mk

# the macros' clock gates at the workload, from the activity of the tile's
# sign-off run. A copy whose field memory is clocked in every cycle must
# fail first.
CHECKS_ACTIVITY ?= $(CHECKS_ROOT)/build/signoff/push_tile/activity/activity.tcl
checks-gates: $(CHECKS_ACTIVITY) $(CHECKS_SCRIPTS)/macro_gates.py
	mkdir -p $(CHECKS_BUILD)/gates
	sed -E 's/^(set "::so::activity\(u_field\.u_ram\.clk\)") \{[^ ]+/\1 {'"$$(sed -nE 's/^set "::so::activity\(clk\)" \{([^ ]+) .*/\1/p' $(CHECKS_ACTIVITY))"'/' \
	  $(CHECKS_ACTIVITY) > $(CHECKS_BUILD)/gates/ungated.tcl
	if python3 $(CHECKS_SCRIPTS)/macro_gates.py $(CHECKS_BUILD)/gates/ungated.tcl > $(CHECKS_BUILD)/gates/ungated.txt; then \
	  echo "FAIL macro clock gates: a field memory clocked in every cycle passed"; exit 1; fi
	grep "^FAIL macro clock gate u_field" $(CHECKS_BUILD)/gates/ungated.txt
	python3 $(CHECKS_SCRIPTS)/macro_gates.py $(CHECKS_ACTIVITY) | tee $(CHECKS_BUILD)/gates/result.txt; \
	  test $${PIPESTATUS[0]} -eq 0
