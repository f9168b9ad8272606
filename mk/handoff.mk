# Hand-off files for chip integration

HANDOFF_DIR ?= $(BUILD)/handoff
OPENROAD ?= openroad

.PHONY: pin-order handoff

# pin order of the engine's edges, for the ingress and egress neighbours
pin-order: finish-engine
	PLATFORM_DIR=$(PLATFORM_DIR) PIN_DEF=$(BUILD)/rob_engine/9_final.def PIN_OUT=$(HANDOFF_DIR) \
	  PIN_BANK_LEF=$(BUILD)/rob_bank/views/rob_bank.lef $(OPENROAD) -exit -no_init scripts/pin_order.tcl

# every hand-off view of both levels
handoff: gds-bank views-bank gds-engine views-engine pin-order flat-timing
	@echo "handoff: views in $(BUILD)/rob_bank, $(BUILD)/rob_engine and $(HANDOFF_DIR)"
