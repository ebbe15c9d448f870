# proofs that the surviving mutants of sign-off's mutants check change
# nothing that the chip shows, each with a broken variant that must fail
MUTANT_PROOFS_DIR := $(BUILD)/mutant_proofs

.PHONY: mutant-proofs
mutant-proofs: private THREADS = 3
mutant-proofs:
	python3 scripts/mutant_proofs.py --work $(MUTANT_PROOFS_DIR) --equivalence '$(EQUIV_MUTANT)'
