# Engine smoke testbench, with a behavioural bank

ENGINE_UNIT_DIR := $(BUILD)/engine_rtl/unit

.PHONY: unit-engine units
units: unit-engine

unit-engine:
	@mkdir -p $(ENGINE_UNIT_DIR)
	@echo "unit-engine: log in $(ENGINE_UNIT_DIR)/unit.log"
	$(call sim_run,tb/unit/rob_engine_smoke.f,rob_engine_smoke_tb) 2>&1 | tee $(ENGINE_UNIT_DIR)/unit.log; test $${PIPESTATUS[0]} -eq 0
