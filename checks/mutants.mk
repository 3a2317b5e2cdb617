# Mutant equivalence proofs

MUTANT_PROOF_DIR := $(BUILD)/mutant_proofs

# patch:unit for every mutant that is proven equal to the RTL
MUTANT_PROOFS := \
	tests/cases/mutant_scrambler_engine_cell.patch:ncic_scrambler

MUTANT_PROOF_BAD := tests/cases/mutant_bad_mac_array_word_head.patch:ncic_mac_array

.PHONY: check-mutant-proofs check-mutant-proofs-bad

check-mutant-proofs:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@failed=0; \
	for proof in $(MUTANT_PROOFS); do \
	    patch_file=$${proof%%:*}; unit=$${proof##*:}; name=$$(basename $$patch_file .patch); \
	    $(call run_mutant_proof,$$patch_file,$$unit,$(MUTANT_PROOF_DIR)/$$name) \
	        > $(MUTANT_PROOF_DIR)/$$name.log 2>&1 && status=0 || status=$$?; \
	    tail -n 1 $(MUTANT_PROOF_DIR)/$$name.log; \
	    [ $$status -eq 0 ] || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-mutant-proofs: FAIL"; exit 1; fi
	@echo "check-mutant-proofs: PASS, $(words $(MUTANT_PROOFS)) mutant(s) proven equal"

# Run the proof on a mutant that changes the ports. It passes only when the
# proof ends with a difference, not with a pass or no answer.
check-mutant-proofs-bad:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@patch_file=$(firstword $(subst :, ,$(MUTANT_PROOF_BAD))); unit=$(lastword $(subst :, ,$(MUTANT_PROOF_BAD))); \
	    $(call run_mutant_proof,$$patch_file,$$unit,$(MUTANT_PROOF_DIR)/bad) \
	        > $(MUTANT_PROOF_DIR)/bad.log 2>&1 && status=0 || status=$$?; \
	    tail -n 1 $(MUTANT_PROOF_DIR)/bad.log; \
	    if [ $$status -ne 1 ]; then echo "check-mutant-proofs-bad: FAIL, the proof ended with exit $$status, not a difference"; exit 1; fi
	@echo "check-mutant-proofs-bad: PASS, the mutant that changes the ports came out as not equal"
