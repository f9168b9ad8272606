# Bank partition unit testbench

BANK_UNIT_DIR := $(BUILD)/bank_rtl/unit

.PHONY: unit-bank units
units: unit-bank

unit-bank:
	@mkdir -p $(BANK_UNIT_DIR)
	@echo "unit-bank: log in $(BANK_UNIT_DIR)/unit.log"
	$(call sim_run,tb/unit/rob_bank.f,rob_bank_tb) 2>&1 | tee $(BANK_UNIT_DIR)/unit.log; test $${PIPESTATUS[0]} -eq 0
