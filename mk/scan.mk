# Scan chains and the scan shift simulation

SCAN_DIR := $(BUILD)/scan
SCAN_THREADS ?= 4
SCAN_STAGE ?= 5_place
SCAN_RESULT := 5_stitch
SCAN_TOP := rob_scan_tb
SCAN_BANK_NETLIST ?= $(BUILD)/rob_bank/9_final.v
SCAN_ENGINE_NETLIST ?= $(BUILD)/rob_engine/9_final.v
SCAN_CHAINS_DIR ?= $(BUILD)

# Kit cell models, and copies renamed for the low threshold
# The kit has models of its regular-threshold cells only. The low-threshold cells have the
# same function, so a copy with the suffix changed stands in for them.
SCAN_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS := $(SCAN_DIR)/cells
SCAN_CELL_FILES := $(addprefix $(SCAN_CELLS)/,asap7sc7p5t_AO_LVT.v asap7sc7p5t_INVBUF_LVT.v \
  asap7sc7p5t_OA_LVT.v asap7sc7p5t_SEQ_LVT.v asap7sc7p5t_SIMPLE_LVT.v empty_LVT.v)

$(SCAN_CELLS)/asap7sc7p5t_%_LVT.v:
	@mkdir -p $(SCAN_CELLS)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(firstword $(wildcard $(SCAN_CELL_MODELS)/asap7sc7p5t_$*_RVT_TT_*.v)) > $@

$(SCAN_CELLS)/empty_LVT.v:
	@mkdir -p $(SCAN_CELLS)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(SCAN_CELL_MODELS)/empty.v > $@

# Stitch a copy of a level's placed database
# $(1): level
define scan_stitch
	@test -f $(BUILD)/$(1)/$(SCAN_STAGE).odb || { echo "scan: $(BUILD)/$(1)/$(SCAN_STAGE).odb is missing; place $(1) first"; exit 1; }
	@mkdir -p $(SCAN_DIR)/$(1)
	@cp $(BUILD)/$(1)/$(SCAN_STAGE).odb $(SCAN_DIR)/$(1)/$(SCAN_STAGE).odb
	@echo "scan: stitching a copy of $(BUILD)/$(1)/$(SCAN_STAGE).odb, log in $(SCAN_DIR)/$(1)/stitch.log"
	@start=$$(date +%s.%N); \
	LEVEL=$(1) LEVEL_DIR=$(SCAN_DIR)/$(1) LEVEL_SDC=$($(1)_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_THREADS=$(SCAN_THREADS) FLOW_HOOKS=$(FLOW_HOOKS) SCAN_INPUT=$(SCAN_STAGE) SCAN_OUTPUT=$(SCAN_RESULT) \
	  $(PNR) $(PNR_FLAGS) flow/scan_stitch.tcl > $(SCAN_DIR)/$(1)/stitch.log 2>&1; status=$$?; \
	grep '^flow:' $(SCAN_DIR)/$(1)/stitch.log; \
	if [ $$status -ne 0 ]; then tail -5 $(SCAN_DIR)/$(1)/stitch.log; echo "scan: stitching $(1) failed"; exit 1; fi; \
	printf 'scan: stitched %s in %.1f s\n' $(1) $$(echo "$$(date +%s.%N) - $$start" | bc)
endef

# Shift patterns through every chain of a level's stitched netlist
# A run passes when the simulator exits with 0 and its last line is SCAN PASS.
# $(1): level
define scan_sim
	@mkdir -p $(SCAN_DIR)/$(1)
	@echo "scan: shift simulation of $(1) on $(if $(filter rob_bank,$(1)),$(SCAN_BANK_NETLIST),$(SCAN_ENGINE_NETLIST)), log in $(SCAN_DIR)/$(1)/sim.log"
	@start=$$(date +%s.%N); \
	SCAN_CELLS=$(SCAN_CELLS) SCAN_BANK_NETLIST=$(SCAN_BANK_NETLIST) SCAN_ENGINE_NETLIST=$(SCAN_ENGINE_NETLIST) \
	  $(call sim_run,tb/scan/$(1).f,$(SCAN_TOP),$(SIM_THREADS) +chains=$(SCAN_CHAINS_DIR)/$(1)/reports/scan_chains.rpt) \
	  > $(SCAN_DIR)/$(1)/sim.log 2>&1; status=$$?; \
	grep '^scan: chain' $(SCAN_DIR)/$(1)/sim.log; \
	printf 'scan: simulated %s in %.1f s\n' $(1) $$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SCAN_DIR)/$(1)/sim.log)" != "SCAN PASS" ]; then \
	  tail -n 5 $(SCAN_DIR)/$(1)/sim.log; echo "scan: $(1) FAIL"; exit 1; fi; \
	echo "scan: $(1) PASS"
endef

.PHONY: scan-stitch-bank scan-stitch-engine scan-sim-bank scan-sim-engine

scan-stitch-bank:
	$(call scan_stitch,rob_bank)

# The engine reads the bank's views and its chain report from the bank's copy.
scan-stitch-engine: scan-stitch-bank
	@mkdir -p $(SCAN_DIR)/rob_bank/views
	@cp $(BUILD)/rob_bank/views/rob_bank.lef $(BUILD)/rob_bank/views/rob_bank_*.lib $(SCAN_DIR)/rob_bank/views/
	$(call scan_stitch,rob_engine)

# Shift through the chains of the flow's final netlist
scan-sim-bank: finish-bank $(SCAN_CELL_FILES)
	$(call scan_sim,rob_bank)

scan-sim-engine: finish-bank finish-engine $(SCAN_CELL_FILES)
	$(call scan_sim,rob_engine)
