# Test target run by continuous integration

SIGNOFF ?= signoff
BENCH_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: test test-model test-cells test-bench test-formal test-flow test-early test-checks

test: test-model test-cells test-bench test-formal test-flow test-early test-checks
	@echo "test: 7 passed, 0 failed"

# Check the reference model and its committed vectors
test-model:
	@echo "== model unit tests"
	cd model && $(PYTHON3) -m pytest -q -p no:cacheprovider .
	@echo "== replay vectors against the generator"
	$(PYTHON3) model/gen_replay.py --check

# Check the cell-list script on good and bad inputs
test-cells: cell-list-test

# Run the bench, its mutants and coverage on the RTL at both levels
test-bench:
	$(SIGNOFF) run signoff/olc_chan.toml --only $(BENCH_CHECKS)
	$(SIGNOFF) run signoff/olc_top.toml --only $(BENCH_CHECKS)

# Prove the mutants that the bench cannot reach, and show the proofs failing
# on changed copies
test-formal:
	$(MAKE) mutant-proofs mutant-proofs-test FORMAL_JOBS=3

# Run the partition through global placement and hold it to its targets
test-flow: ci-flow audit
	$(MAKE) check-floorplan check-floorplan-test

# Hold each level's constraints to its limits before routing
test-early: ci-flow synth-top
	$(SIGNOFF) run signoff/olc_chan.toml --early $(CHAN_DIR)/4_place_global.odb
	$(SIGNOFF) run signoff/olc_top.toml --early $(TOP_DIR)/1_synth.v

# Show each sign-off script of the project failing on its bad inputs
test-checks:
	$(MAKE) target-checks-test scan-shift-test four-state-test
