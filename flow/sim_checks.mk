# Scan shift and four-state simulations

SIM_JOBS ?= 3
SCAN_SIM_DIR ?= $(BUILD)/scan_sim
FOUR_STATE_DIR ?= $(BUILD)/four_state

SCAN_CHAN_NETLIST ?= $(BUILD)/olc_chan/9_final.v
SCAN_TOP_NETLIST ?= $(BUILD)/olc_top/9_final.v
SCAN_CHAN_CHAINS ?= $(BUILD)/olc_chan/reports/scan_chains.txt
SCAN_TOP_CHAINS ?= $(BUILD)/olc_top/reports/scan_chains.txt

.PHONY: scan-shift scan-shift-test four-state four-state-test

# Shift a random pattern through every chain of each final netlist, the
# partition alone and the top with the partition under its four instances.
# Both levels run, one after the other, even when the first fails. Like the
# other sign-off scripts this reads the final views and builds none, so a
# missing netlist or chain report fails the check.
scan-shift:
	@echo "== scan shift"
	status=0; \
	$(PYTHON3) scripts/scan_shift.py --top olc_chan --netlist $(SCAN_CHAN_NETLIST) \
	  --chains olc_chan=$(SCAN_CHAN_CHAINS) --jobs $(SIM_JOBS) --work $(SCAN_SIM_DIR)/olc_chan || status=1; \
	$(PYTHON3) scripts/scan_shift.py --top olc_top --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_CHAN_NETLIST) \
	  --chains olc_top=$(SCAN_TOP_CHAINS) --chains olc_chan=$(SCAN_CHAN_CHAINS) --jobs $(SIM_JOBS) \
	  --work $(SCAN_SIM_DIR)/olc_top || status=1; \
	exit $$status

# Every bad netlist must fail on its own chain for its own reason
scan-shift-test:
	@echo "== scan shift self-test"
	$(PYTHON3) scripts/scan_shift.py --self-test tests/cases/scan_shift --work $(SCAN_SIM_DIR)/self_test

# No control output of the RTL is unknown after both resets at their minimum length
four-state:
	@echo "== four-state reset simulation"
	BUILD_DIR=$(FOUR_STATE_DIR) tb/four_state/run.sh

# Every patched copy of the RTL must fail on its own output
four-state-test:
	@echo "== four-state self-test"
	BUILD_DIR=$(FOUR_STATE_DIR) tb/four_state/run.sh --self-test tests/cases/four_state

FORMAL_JOBS ?= 1
FORMAL_DIR ?= $(BUILD)/formal

.PHONY: mutant-proofs mutant-proofs-test

# Prove each mutant that the bench cannot reach equal to the RTL at the ports of its scope
mutant-proofs:
	@echo "== mutant equivalence proofs"
	$(PYTHON3) tests/formal/equiv.py tests/formal/proofs.toml --expect equal --jobs $(FORMAL_JOBS) --work $(FORMAL_DIR)

# Every deliberately different copy must give a counterexample
mutant-proofs-test:
	@echo "== mutant equivalence self-test"
	$(PYTHON3) tests/formal/equiv.py tests/formal/proofs.toml --expect differ --jobs $(FORMAL_JOBS) --work $(FORMAL_DIR)
