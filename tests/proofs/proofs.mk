# Mutant equivalence proofs

BUILD ?= build
PROOF_ECO_RTL ?= $(or $(ECO_RTL_DIR),$(BUILD)/eco/rtl)

# Takes 7 to 10 minutes with four jobs, of which the ECO revision's slice proofs add about 40%
.PHONY: mutant-proofs
mutant-proofs:
	python3 tests/proofs/run_proofs.py --rtl rtl --eco-rtl $(PROOF_ECO_RTL) --out $(BUILD)/proofs --jobs 4
