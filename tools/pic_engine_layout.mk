# options of the layout tool for the engine's clock tree. The tree step
# keeps the tree that the hook built, the hook's trees copy no clock gate
# and wait for no other tree, and the trunk keeps to its layers
PE_KEEP_TREE := -keep_tree
PE_TREE_OPTIONS := -no_gate_clones -no_tree_balance
PE_CLOCK_LAYERS_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/pic_engine_clock_layers.tcl
