ifndef SIMULATOR
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/tools.mk
endif

# programs of the project's own checks, each pinned to four threads
CHECKS_THREADS := 4
CHECKS_LAYOUT = $(OPENROAD_EXE) -no_init -no_splash -threads $(CHECKS_THREADS) -exit

# top, file list: a netlist from X with the cell models' timing off
CHECKS_NETLIST_SIMULATION = $(SIMULATOR) sim -nospecify --threads $(CHECKS_THREADS) --top $(1) -f $(2)

# top, file list, seed: the RTL in four states, exit 1 on $$error
CHECKS_RTL_SIMULATION = $(SIMULATOR) sim --threads $(CHECKS_THREADS) --top $(1) -f $(2) --seed $(3)
