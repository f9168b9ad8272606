# Reduction lane unit testbench

LANE_UNIT_DIR := $(BUILD)/lane
LANE_VECTORS := tests/cases/lane_vectors.hex

.PHONY: unit-lane units
units: unit-lane

# regenerate the vectors when their generator changes
$(LANE_VECTORS): model/lane_vectors.py
	python3 model/lane_vectors.py $@

unit-lane: $(LANE_VECTORS)
	@mkdir -p $(LANE_UNIT_DIR)
	@echo "unit-lane: log in $(LANE_UNIT_DIR)/unit.log"
	$(call sim_run,tb/unit/rob_lane.f,rob_lane_tb,+vectors=$(LANE_VECTORS)) 2>&1 | tee $(LANE_UNIT_DIR)/unit.log; test $${PIPESTATUS[0]} -eq 0
