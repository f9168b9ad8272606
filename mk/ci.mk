# Checks that continuous integration runs

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

.PHONY: test test-lock test-units test-model test-function test-flow test-early test-checks test-equiv test-docs

test: test-lock test-docs test-units test-model test-function test-flow test-early test-checks test-equiv
	@echo "test: every check passed"

# locked limits equal the specification's copies
test-lock:
	@echo "test: locked limits"
	$(SIGNOFF) lock

# documents parse
test-docs:
	@echo "test: documents"
	@for file in doc/*.rst tools/README.rst; do python3 -m docutils --halt=warning $$file > /dev/null || exit 1; done

# unit testbenches
test-units: units

# reference model
test-model: model-test

# testbench on the RTL at both levels, as sign-off runs it
test-function:
	@echo "test: sign-off function checks of the bank"
	$(SIGNOFF) run signoff/rob_bank.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_bank_function
	@echo "test: sign-off function checks of the engine"
	$(SIGNOFF) run signoff/rob_engine.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_engine_function

# both levels through the layout flow
test-flow: gds-bank views-bank finish-engine flow-result

# constraints and taps of each placed level
test-early:
	@echo "test: early sign-off of the bank"
	$(SIGNOFF) run signoff/rob_bank.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/rob_bank/5_place.def --out $(BUILD)/signoff/ci_bank_early
	@echo "test: early sign-off of the engine"
	$(SIGNOFF) run signoff/rob_engine.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/rob_engine/5_place.def --out $(BUILD)/signoff/ci_engine_early

# floorplan and scan targets, with the check's own self-test
test-checks: check-selftest check-floorplan-bank check-floorplan-engine count-cells xcheck

# last netlist of the flow against the RTL
test-equiv: equiv
