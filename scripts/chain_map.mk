ifndef CHAIN_MAP_ROOT
CHAIN_MAP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef TILE_RESULTS
include $(CHAIN_MAP_ROOT)/flow/push_tile.mk
endif
ifndef PE_RESULTS
include $(CHAIN_MAP_ROOT)/flow/pic_engine.mk
endif

# the final netlists unless pointed at others
CHAIN_MAP_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
CHAIN_MAP_ENGINE_NETLIST ?= $(PE_RESULTS)/6_final.v
CHAIN_MAP_BUILD ?= $(CHAIN_MAP_ROOT)/build/chain_map
CHAIN_MAP_HANDOFF ?= $(CHAIN_MAP_ROOT)/build/handoff

CHAIN_MAP_SCRIPT := $(CHAIN_MAP_ROOT)/scripts/chain_map.py
CHAIN_MAP_KIT := $(FLOW_HOME)/platforms/asap7
CHAIN_MAP_TILE_RTL = $(TILE_RTL)
CHAIN_MAP_ENGINE_RTL = $(sort $(PE_RTL) $(TILE_RTL))

# registers of these modules' instances are named in the map
CHAIN_MAP_GROUPS := collar=mem_collar_sp,mem_collar_tp bist=mbist_ctrl,bist_top synchronizer=sync_cell

CHAIN_MAP_TILE := $(CHAIN_MAP_BUILD)/push_tile/push_tile_chain_map.csv
CHAIN_MAP_ENGINE := $(CHAIN_MAP_BUILD)/pic_engine/pic_engine_chain_map.csv

.PHONY: chain-map chain-map-handoff

chain-map: $(CHAIN_MAP_TILE) $(CHAIN_MAP_ENGINE)

# the map and summary of each level beside its other hand-off views
chain-map-handoff: chain-map
	mkdir -p $(CHAIN_MAP_HANDOFF)/push_tile $(CHAIN_MAP_HANDOFF)/pic_engine
	cp $(CHAIN_MAP_TILE) $(CHAIN_MAP_TILE:_map.csv=_summary.csv) $(CHAIN_MAP_HANDOFF)/push_tile/
	cp $(CHAIN_MAP_ENGINE) $(CHAIN_MAP_ENGINE:_map.csv=_summary.csv) $(CHAIN_MAP_HANDOFF)/pic_engine/

$(CHAIN_MAP_TILE): $(CHAIN_MAP_TILE_NETLIST) $(CHAIN_MAP_TILE_RTL) $(CHAIN_MAP_SCRIPT)
	$(call chain_map_write,push_tile,$<,,$(CHAIN_MAP_TILE_RTL),$@)

$(CHAIN_MAP_ENGINE): $(CHAIN_MAP_ENGINE_NETLIST) $(CHAIN_MAP_TILE_NETLIST) $(CHAIN_MAP_ENGINE_RTL) $(CHAIN_MAP_SCRIPT)
	$(call chain_map_write,pic_engine,$<,push_tile=$(word 2,$^),$(CHAIN_MAP_ENGINE_RTL),$@)

# top, netlist, hardened blocks as MASTER=NETLIST, RTL, map; the summary
# is written beside the map
define chain_map_write
	mkdir -p $(dir $(5))
	rm -f $(5) $(5:_map.csv=_summary.csv)
	python3 $(CHAIN_MAP_SCRIPT) --top $(1) --netlist $(2) $(addprefix --block ,$(3)) --kit $(CHAIN_MAP_KIT) \
	  --rtl $(4) $(addprefix --group ,$(CHAIN_MAP_GROUPS)) \
	  --map $(5) --summary $(5:_map.csv=_summary.csv) > $(5:.csv=.log) 2>&1; \
	  status=$$?; cat $(5:.csv=.log); exit $$status
endef
endif
