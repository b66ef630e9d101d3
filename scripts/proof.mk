# the units proofs: the UNITS_DONE count in core_regs and the egress monitor
# in egress_packer. Every task of each proof must pass, and a failure, an
# unknown or a time-out stops make.
PROOF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROOF_BUILD := $(PROOF_ROOT)/build/proof
PROOFS := units_count units_monitor

.PHONY: proof

proof:
	rm -rf $(PROOF_BUILD)
	mkdir -p $(PROOF_BUILD)
	cd $(PROOF_ROOT)/tb/formal && for proof in $(PROOFS); do \
	  sby -f --prefix $(PROOF_BUILD)/$$proof $$proof.sby || exit 1; done
