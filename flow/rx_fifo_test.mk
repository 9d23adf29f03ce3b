# Credit link test

CREDIT_LINK_DIR ?= $(BUILD)/credit_link
CREDIT_LINK_JOBS ?= 3

.PHONY: credit-link credit-link-test

# Run the partition's readout, the strip stage, the receive FIFOs, the arbiter
# and the output buffer together and hold the credit count, its loop and the
# records to the plan's credit link
credit-link:
	@echo "== credit link"
	BUILD_DIR=$(CREDIT_LINK_DIR) JOBS=$(CREDIT_LINK_JOBS) tests/rx_fifo/run.sh

# Every patched copy of the RTL must fail on its own message
credit-link-test:
	@echo "== credit link self-test"
	BUILD_DIR=$(CREDIT_LINK_DIR) JOBS=$(CREDIT_LINK_JOBS) tests/rx_fifo/run.sh --self-test tests/cases/rx_fifo
