ifndef CHECKS_BIST_LOADED
CHECKS_BIST_LOADED := 1
ifndef CHECKS_ROOT
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/checks.mk
endif

# full BIST over APB on the engine's final netlist, every tile copy as the
# tile's final netlist, with the cell and macro models
CHECKS_BIST_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
CHECKS_BIST_ENGINE_NETLIST ?= $(PE_RESULTS)/6_final.v
CHECKS_BIST_SEED ?= 1

# a collar name (such as u_pbuf_1) ties that collar's compare to no mismatch
# in a copy of the tile netlist, and the runs go to a folder of their own
CHECKS_BIST_TIE ?=
CHECKS_BIST := $(CHECKS_BUILD)/bist$(if $(CHECKS_BIST_TIE),_tied_$(CHECKS_BIST_TIE))

CHECKS_BIST_RUNS := full stuck_north stuck_south restart busy
CHECKS_BIST_STARTS := random ones zeros

# stuck bits in a current bank of a north-row tile and a particle buffer of
# a south-row tile
CHECKS_BIST_ARGS_full := +run=full
CHECKS_BIST_ARGS_stuck_north := +run=full +stuck_macro=u_tile_5.u_bank_2.u_ram +stuck_addr=37 +stuck_bit=13 +stuck_value=1
CHECKS_BIST_ARGS_stuck_south := +run=full +stuck_macro=u_tile_2.u_pbuf_1.u_ram +stuck_addr=201 +stuck_bit=100 +stuck_value=0
CHECKS_BIST_ARGS_restart := +run=restart
CHECKS_BIST_ARGS_busy := +run=busy

.PHONY: checks-bist

checks-bist: $(CHECKS_BIST)/passed

$(CHECKS_BIST)/passed: $(CHECKS_BIST_TILE_NETLIST) $(CHECKS_BIST_ENGINE_NETLIST) $(CHECKS_CELL_MODELS) \
  $(CHECKS_MACRO_MODELS) $(CHECKS_SCRIPTS)/bist_netlist_tb.sv $(CHECKS_SCRIPTS)/bist_netlist.py \
  $(CHECKS_SCRIPTS)/bist_netlist.mk
	rm -rf $(CHECKS_BIST)
	mkdir -p $(CHECKS_BIST)/runs
	python3 $(CHECKS_SCRIPTS)/bist_netlist.py prepare --tile $(CHECKS_BIST_TILE_NETLIST) \
	  --engine $(CHECKS_BIST_ENGINE_NETLIST) $(addprefix --model ,$(CHECKS_CELL_MODELS) $(CHECKS_MACRO_MODELS)) \
	  --bench $(CHECKS_SCRIPTS)/bist_netlist_tb.sv $(if $(CHECKS_BIST_TIE),--tie-collar $(CHECKS_BIST_TIE)) \
	  --output $(CHECKS_BIST)
	date +%s > $(CHECKS_BIST)/started
	$(foreach run,$(CHECKS_BIST_RUNS),$(foreach start,$(CHECKS_BIST_STARTS),$(call checks_bist_run,$(run),$(start))))
	echo $$(( $$(date +%s) - $$(cat $(CHECKS_BIST)/started) )) > $(CHECKS_BIST)/seconds
	python3 $(CHECKS_SCRIPTS)/bist_netlist.py judge --output $(CHECKS_BIST) \
	  $(foreach run,$(CHECKS_BIST_RUNS),$(foreach start,$(CHECKS_BIST_STARTS),--run $(run):$(start)))
	touch $@

# the first run compiles the design into the cache folder and the others reuse it
define checks_bist_run
	cd $(CHECKS_BIST) && $(call CHECKS_NETLIST_START_SIMULATION,bist_netlist_tb,files.f,$(2),$(CHECKS_BIST_SEED),$(CHECKS_BIST)/cache) \
	  $(CHECKS_BIST_ARGS_$(1)) +start=$(2) > runs/$(1).$(2).log 2>&1; echo $$? > runs/$(1).$(2).status

endef

endif
