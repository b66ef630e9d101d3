MASKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MASKS_BUILD := $(MASKS_ROOT)/build/masks
MASKS_SCRIPTS := $(MASKS_ROOT)/scripts
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_HOME ?= /opt/orfs/flow

# the kit's KLayout layer properties name each layer/datatype pair of its
# GDS (M3 is 30/0, V2 is 25/0), and the comparison reads them at run time
MASK_LAYER_MAP ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

# the top routes on M1 to M7. V7 and V8 reach the supply layers, and V0
# lies only inside the cells, so none of these three may change.
MASK_ALLOWED ?= $(foreach level,1 2 3 4 5 6 7,M$(level)) $(foreach level,1 2 3 4 5 6,V$(level))

# both GDS files must be given, and MASK_EXPECT (layer names, or none) is
# checked when it is set
MASK_BASE_GDS ?=
MASK_CHANGED_GDS ?=
MASK_REPORT ?= $(MASKS_BUILD)/mask_layers.txt
MASK_TOP ?=
MASK_EXPECT ?=

.PHONY: mask-layers mask-cases

mask-layers:
	@test -n "$(MASK_BASE_GDS)" -a -n "$(MASK_CHANGED_GDS)" || \
	  { echo "mask-layers needs MASK_BASE_GDS and MASK_CHANGED_GDS"; exit 1; }
	$(MASK_PYTHON) $(MASKS_SCRIPTS)/mask_layers.py --base $(MASK_BASE_GDS) --changed $(MASK_CHANGED_GDS) \
	  --layer-map $(MASK_LAYER_MAP) --allowed "$(MASK_ALLOWED)" --report $(MASK_REPORT) \
	  $(if $(MASK_TOP),--top $(MASK_TOP)) $(if $(MASK_EXPECT),--expect "$(MASK_EXPECT)")

# good and bad copies of a small layout that the script draws itself, so
# the cases need no flow run and can run in CI
mask-cases: $(MASKS_BUILD)/cases/result.txt

$(MASKS_BUILD)/cases/result.txt: $(MASKS_SCRIPTS)/mask_cases.py $(MASKS_SCRIPTS)/mask_layers.py $(MASK_LAYER_MAP)
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	$(MASK_PYTHON) $(MASKS_SCRIPTS)/mask_cases.py --layer-map $(MASK_LAYER_MAP) --allowed "$(MASK_ALLOWED)" \
	  --output $(dir $@)layouts > $@.tmp; status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@
