FAULTS_DIR := $(BUILD)/faults

FAULT_TESTS = python3 scripts/fault_tests.py --simulator '$(SIM_FOUR_STATE)' --models $(XCHECK_MODELS)

.PHONY: lanes lanes-bad reset-spread reset-spread-bad

# sca_chip at LANES = 20 in sca_config, entries in bank 4
lanes:
	$(FAULT_TESTS) --bench lanes --work $(FAULTS_DIR)/lanes --patch tests/cases/lanes_20.patch

# The bad case gives the tile a LANES of its own at 16. Bank 1 must still
# pass on it, so that the failure is the tiles' lost bank 4 and not a broken
# bench.
lanes-bad:
	$(FAULT_TESTS) --bench lanes --work $(FAULTS_DIR)/lanes_bad --patch tests/cases/lanes_bad.patch --expect-fail
	@grep -q '^LANES FAIL:.*case a spin 0 reads 0, not 1' $(FAULTS_DIR)/lanes_bad/sim.log && \
	  ! grep -q '^LANES FAIL:.*case e ' $(FAULTS_DIR)/lanes_bad/sim.log || \
	  { echo "lanes-bad: tiles at their default width failed, but not on bank 4 alone"; exit 1; }
	@echo "lanes-bad: tiles at their default width lose bank 4 as they must"

# the cluster copy's release 2 edges behind u_core_reset, and 6, the most that
# the 20 ns bound admits at 6.25 ns
reset-spread:
	$(FAULT_TESTS) --bench reset_spread --plusarg late_edges=2 --work $(FAULTS_DIR)/reset_spread_2
	$(FAULT_TESTS) --bench reset_spread --plusarg late_edges=6 --work $(FAULTS_DIR)/reset_spread_6

# the one-edge tail must lose the first state write at 2 edges, and pass
# the same bench at 1 edge, the spread that it was made for
reset-spread-bad:
	$(FAULT_TESTS) --bench reset_spread --plusarg late_edges=2 --work $(FAULTS_DIR)/reset_spread_bad \
	  --patch tests/cases/reset_tail_bad.patch --expect-fail
	@grep -q '^RESET_SPREAD FAIL: state write after power-up, spin 0 reads 0, not 1' \
	  $(FAULTS_DIR)/reset_spread_bad/sim.log || \
	  { echo "reset-spread-bad: the one-edge tail failed, but not on the first state write"; exit 1; }
	@status=0; $(FAULT_TESTS) --bench reset_spread --plusarg late_edges=1 --work $(FAULTS_DIR)/reset_spread_bad_1 \
	  --patch tests/cases/reset_tail_bad.patch || status=$$?; \
	  if [ $$status -ne 0 ]; then echo "reset-spread-bad: a one-edge spread did not pass on the one-edge tail (status $$status)"; exit 1; fi
	@echo "reset-spread-bad: the one-edge tail loses the state write as it must"
