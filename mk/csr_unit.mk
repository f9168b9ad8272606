# Register block unit testbench

CSR_UNIT_DIR := $(BUILD)/csr

.PHONY: unit-csr units
units: unit-csr

unit-csr:
	@mkdir -p $(CSR_UNIT_DIR)
	@echo "unit-csr: log in $(CSR_UNIT_DIR)/unit.log"
	$(call sim_run,tb/unit/rob_csr.f,rob_csr_tb) 2>&1 | tee $(CSR_UNIT_DIR)/unit.log; test $${PIPESTATUS[0]} -eq 0
