# Test target run by continuous integration

SIGNOFF ?= signoff
BENCH_CHECKS ?= lock,design,bench,mutants,coverage
CI_DIR ?= $(BUILD)/ci
CI_TIME = /usr/bin/time -f '$@: %e s'

.PHONY: test test-model test-cells test-bench test-bench-chan test-bench-top test-formal test-flow \
  test-early test-early-chan test-early-top test-checks

# The steps run side by side in five make jobs (.ci/run), the longest first.
# The two benches take four and three cores and every other step one, about
# ten in all. Every count is pinned so that runs repeat.
test: test-formal test-bench test-flow test-early test-checks test-model test-cells
	@echo "test: 7 passed, 0 failed"

# Global placement gains little from more threads and places exactly the
# same with one, two, four or eight.
test: THREADS = 1

# Prove the mutants that the bench cannot reach, and show the proofs failing
# on changed copies
test-formal: FORMAL_JOBS = 1
test-formal: mutant-proofs mutant-proofs-test

# Run the bench, its mutants and coverage on the RTL at both levels. Each run
# writes to a folder of its own, which it empties first.
test-bench: test-bench-top test-bench-chan

test-bench-top:
	$(CI_TIME) $(SIGNOFF) run signoff/olc_top.toml --only $(BENCH_CHECKS) -j 4 --out $(CI_DIR)/olc_top

test-bench-chan:
	$(CI_TIME) $(SIGNOFF) run signoff/olc_chan.toml --only $(BENCH_CHECKS) -j 3 --out $(CI_DIR)/olc_chan

# Run the partition through global placement and hold it to its targets
test-flow: ci-flow audit check-floorplan check-floorplan-test

# Hold each level's constraints to its limits before routing
test-early: test-early-chan test-early-top

test-early-chan: ci-flow
	$(CI_TIME) $(SIGNOFF) run signoff/olc_chan.toml --early $(CHAN_DIR)/4_place_global.odb -j 1 \
	  --out $(CI_DIR)/olc_chan.early

test-early-top: synth-top
	$(CI_TIME) $(SIGNOFF) run signoff/olc_top.toml --early $(TOP_DIR)/1_synth.v -j 1 --out $(CI_DIR)/olc_top.early

# Show each sign-off script of the project failing on its bad inputs, and
# run the credit link and residual latency tests with their changed copies of
# the RTL
test-checks: CREDIT_LINK_JOBS = 2
test-checks: target-checks-test scan-shift-test four-state-test credit-link credit-link-test residual-latency \
  residual-latency-test

# Check the reference model and its committed vectors
test-model:
	@echo "== model unit tests"
	cd model && $(PYTHON3) -m pytest -q -p no:cacheprovider .
	@echo "== replay vectors against the generator"
	$(PYTHON3) model/gen_replay.py --check

# Check the cell-list script on good and bad inputs
test-cells: cell-list-test
