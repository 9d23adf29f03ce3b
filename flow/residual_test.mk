# Residual latency test

RESIDUAL_DIR ?= $(BUILD)/residual
RESIDUAL_JOBS ?= 2

.PHONY: residual-latency residual-latency-test

# Step every residual lane at the top's port and time its arrival at each
# partition's phase adder register, at D = 0 and at the largest delay
residual-latency:
	@echo "== residual latency"
	BUILD_DIR=$(RESIDUAL_DIR) JOBS=$(RESIDUAL_JOBS) tests/residual/run.sh

# Every patched copy of the RTL must fail on its own message
residual-latency-test:
	@echo "== residual latency self-test"
	BUILD_DIR=$(RESIDUAL_DIR) JOBS=$(RESIDUAL_JOBS) tests/residual/run.sh --self-test tests/cases/residual
