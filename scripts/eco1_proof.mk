ifndef ECO1_APPLIED
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)/flow/pic_engine_eco1.mk
endif

# the units proof of release 1.3 on the patched copy: the count in core_regs and the egress monitor in
# egress_packer. Every task of each proof must pass, and a failure, an unknown or a time-out stops make.
ECO1_PROOF := $(ECO1_BUILD)/proof
ECO1_PROOFS := units_count units_monitor

.PHONY: eco1-proof

eco1-proof: $(ECO1_APPLIED)
	rm -rf $(ECO1_PROOF)
	mkdir -p $(ECO1_PROOF)
	cd $(ECO1_SOURCE)/tb/formal && for proof in $(ECO1_PROOFS); do \
	  sby -f --prefix $(ECO1_PROOF)/$$proof $$proof.sby || exit 1; done
