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

# top, file list, start state (random, ones or zeros), seed, compile folder:
# a netlist whose flip-flops start two-state, compiled once into the folder
# for every run that shares it. The flip-flop cells hold the complement of
# their register (QN), so registers at one need the cell tables at zero
CHECKS_NETLIST_START_SIMULATION = $(SIMULATOR) sim -nospecify --threads $(CHECKS_THREADS) --top $(1) -f $(2) \
  -initreg $(if $(filter random,$(3)),random:$(4),$(CHECKS_START_$(3))) --cache $(5)
CHECKS_START_ones = 0
CHECKS_START_zeros = 1
