ifndef TOOLS_DIR
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# synthesis: the script reads its settings from the environment (SYNTH_*)
SYNTHESIS = gatesyn $(TOOLS_DIR)/synth.tcl
SYNTHESIS_VERSION = gatesyn --version

# reference for the equivalence check: top, libraries, removed outputs, file, sources
synthesis_reference = gatesyn ref --threads $(NUM_CORES) --top $(1) $(addprefix --lib ,$(2)) \
  $(addprefix --remove-port ,$(3)) -o $(4) $(5)

# layout: the flow scripts run on this program, and so do the project's
# own OpenROAD scripts
export OPENROAD_EXE = /usr/local/bin/laypnr
LAYOUT = $(OPENROAD_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit
LAYOUT_VERSION = $(OPENROAD_EXE) -version

# equivalence: the job file is made from a template by replacing @NAME@
EQUIVALENCE = eqcheck --config
EQUIVALENCE_VERSION = eqcheck --version
EQUIVALENCE_TEMPLATE = $(TOOLS_DIR)/eqcheck/placed.yaml.in

# simulation
SIMULATOR = poppy
SIMULATOR_VERSION = poppy --version

endif
