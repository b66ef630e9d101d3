# options of the layout tool for the engine's clock tree. The tree step
# keeps the tree that the hook built, the hook's trees copy no clock gate
# and wait for no other tree, and the trunk keeps to its layers
PE_KEEP_TREE := -keep_tree
PE_TREE_OPTIONS := -no_gate_clones -no_tree_balance
# hold repair pads only the ends that miss the margin. By default the tool
# also pads ends that already meet it, which left most repaired paths 50 to
# 100 ps above the margin
PE_HOLD_OPTIONS := -hold_missed_only
PE_CLOCK_LAYERS_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/pic_engine_clock_layers.tcl
# wire estimates from the clock tree on read the extraction rules
PE_ESTIMATES_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/pic_engine_estimates.tcl

# hold repair tried again on the global-route database at another margin or
# with other options, without changing the layout
HOLD_TRIAL_MARGIN ?= 20
HOLD_TRIAL_OPTIONS ?= $(PE_HOLD_OPTIONS)
pic_engine-hold-trial:
	SLOW_LIBS="$(call pe_cell_libs,SS) $(PE_TILE)/push_tile_slow.lib" \
	  FAST_LIBS="$(call pe_cell_libs,FF) $(PE_TILE)/push_tile_fast.lib" \
	  DATABASE=$(PE_RESULTS)/5_1_grt.odb SDC_FILE=$(PE_RESULTS)/5_1_grt.sdc PLATFORM_DIR=$(PE_KIT) \
	  RCX_RULES=$(PE_KIT)/rcx_patterns.rules ESTIMATES_TCL=$(PE_ESTIMATES_TCL) \
	  HOLD_MARGIN=$(HOLD_TRIAL_MARGIN) HOLD_OPTIONS="$(HOLD_TRIAL_OPTIONS)" \
	  $(LAYOUT) $(TOOLS_DIR)/hold_repair_trial.tcl 2>&1 | grep -E '^(trial|Error)'
