ifndef ECO2_APPLIED
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)/flow/pic_engine_eco2.mk
endif

# the proofs of release 1.5 on the patched copy: the clear of OVERFLOW_TILES
# in core_regs, and the units proofs again on the changed core. Every task of
# each proof must pass, and a failure, an unknown or a time-out stops make.
ECO2_PROOF := $(ECO2_BUILD)/proof
ECO2_PROOFS := overflow_clear units_count units_monitor

.PHONY: eco2-proof

eco2-proof: $(ECO2_APPLIED)
	rm -rf $(ECO2_PROOF)
	mkdir -p $(ECO2_PROOF)
	cd $(ECO2_SOURCE)/tb/formal && for proof in $(ECO2_PROOFS); do \
	  sby -f --prefix $(ECO2_PROOF)/$$proof $$proof.sby || exit 1; done
