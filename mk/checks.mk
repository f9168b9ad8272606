# Floorplan, scan, cell count and reset checks

OPENROAD ?= openroad
CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_STAGE ?= 5_place
CHECK_BANK_DEF ?= $(BUILD)/rob_bank/$(CHECK_STAGE).def
CHECK_ENGINE_DEF ?= $(BUILD)/rob_engine/$(CHECK_STAGE).def
CHECK_BANK_LEF ?= $(BUILD)/rob_bank/views/rob_bank.lef

# Run a check script into its log and show its result lines
# $(1): script; $(2): log; $(3): environment
define check_run
mkdir -p $(dir $(2)); \
$(3) CHECK_THREADS=$(CHECK_THREADS) $(OPENROAD) -exit -no_init $(1) > $(2) 2>&1; status=$$?; \
grep -E '^(PASS|FAIL|SKIP|NOTE|check_floorplan|count_cells)' $(2); \
if [ $$status -ne 0 ]; then echo "$(notdir $(1)): exit $$status, log in $(2)"; fi; \
exit $$status
endef

.PHONY: check-floorplan-bank check-floorplan-engine count-cells check-selftest xcheck xcheck-selftest

check-floorplan-bank:
	@$(call check_run,scripts/check_floorplan.tcl,$(CHECKS_DIR)/floorplan_bank.log,CHECK_DEF=$(CHECK_BANK_DEF))

check-floorplan-engine:
	@$(call check_run,scripts/check_floorplan.tcl,$(CHECKS_DIR)/floorplan_engine.log,CHECK_DEF=$(CHECK_ENGINE_DEF) CHECK_LEFS=$(CHECK_BANK_LEF))

count-cells:
	@$(call check_run,scripts/count_cells.tcl,$(CHECKS_DIR)/count_cells.log,CHECK_BANK_DEF=$(CHECK_BANK_DEF) CHECK_ENGINE_DEF=$(CHECK_ENGINE_DEF) CHECK_LEFS=$(CHECK_BANK_LEF))

# Bad layouts for the floorplan check
# Each is one edit of a good DEF: name, level, the check line that must fail, and an awk program
# that reads the DEF twice, so that an edit can use a figure from further down.
SELFTEST_DIR := $(CHECKS_DIR)/selftest
SELFTEST_SRAM := $$3 == "fakeram_256x128" && !done
SELFTEST_PINS := /^PINS/ { pins = 1 } /^END PINS/ { pins = 0 }
SELFTEST_SKIP := NR == FNR { next }

selftest_bank_sram_row := bank|SRAM row|$(SELFTEST_SKIP) $$1 == "UNITS" { dbu = $$4 } $(SELFTEST_SRAM) { $$8 += 20 * dbu; done = 1 } { print }
selftest_bank_sram_facing := bank|SRAM pairs|$(SELFTEST_SKIP) $(SELFTEST_SRAM) { $$10 = ($$10 == "FN" ? "N" : "FN"); done = 1 } { print }
selftest_bank_pin_south := bank|pins on spine edge|$(SELFTEST_SKIP) $(SELFTEST_PINS) pins && $$1 == "-" { pin = ($$2 == "wr_valid") } pin && $$2 == "LAYER" { low = $$6 } pin && ($$2 == "PLACED" || $$2 == "FIXED") { $$5 = -low } { print }
selftest_bank_clock_corner := bank|clock pin|$(SELFTEST_SKIP) $(SELFTEST_PINS) pins && $$1 == "-" { pin = ($$2 == "clk_core") } pin && ($$2 == "PLACED" || $$2 == "FIXED") { $$4 = 5000 } { print }
selftest_bank_plain_flop := bank|scan flip-flops|$(SELFTEST_SKIP) /^COMPONENTS/ { print "COMPONENTS " $$2 + 1 " ;"; print "    - selftest_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 100000 ) N ;"; next } { print }
selftest_bank_slvt := bank|SLVT share|$(SELFTEST_SKIP) $$1 == "-" && $$3 ~ /_ASAP7_75t_[LR]$$/ && $$3 !~ /^TAPCELL/ { sub(/_[LR]$$/, "_SL", $$3) } { print }
selftest_bank_utilization := bank|utilization|$(SELFTEST_SKIP) $$1 == "-" && $$3 ~ /^SDFHx1_/ { sub(/^SDFHx1_/, "SDFHx4_", $$3) } { print }
selftest_bank_supply_m7 := bank|supply pins|$(SELFTEST_SKIP) $(SELFTEST_PINS) pins && $$1 == "-" { pin = ($$2 == "VDD") } pin && $$2 == "LAYER" { $$3 = "M7" } { print }
selftest_engine_north_r0 := engine|bank orientation|$(SELFTEST_SKIP) $$2 == "u_bank1" && $$3 == "rob_bank" { $$10 = "N" } { print }
selftest_engine_channel := engine|bank channels|$(SELFTEST_SKIP) $$1 == "UNITS" { dbu = $$4 } $$2 == "u_bank3" && $$3 == "rob_bank" { $$7 += 10 * dbu } { print }
selftest_engine_egress_west := engine|egress and retransmit pins|$(SELFTEST_SKIP) $(SELFTEST_PINS) pins && $$1 == "-" { pin = ($$2 == "egr_credit") } pin && $$2 == "LAYER" { low = $$5 } pin && ($$2 == "PLACED" || $$2 == "FIXED") { $$4 = -low } { print }
selftest_engine_ingress_m5 := engine|ingress pin layers|$(SELFTEST_SKIP) $(SELFTEST_PINS) pins && $$1 == "-" { pin = ($$2 == "ing_valid[0]") } pin && $$2 == "LAYER" { $$3 = "M5" } { print }
selftest_engine_keepout_cell := engine|keep-out cells|NR == FNR { if ($$2 == "PLACEMENT" && $$3 == "RECT") { x = int(($$5 + $$9) / 2); y = int(($$6 + $$10) / 2) } next } /^COMPONENTS/ { components = 1 } components && !done && $$5 == "PLACED" && $$3 ~ /_ASAP7_75t_/ { $$7 = x; $$8 = y; done = 1 } { print }
selftest_engine_keepout_moved := engine|keep-out|$(SELFTEST_SKIP) $$1 == "UNITS" { dbu = $$4 } $$2 == "PLACEMENT" && $$3 == "RECT" { $$5 += 10 * dbu; $$9 += 10 * dbu } { print }
selftest_engine_keepout_open := engine|keep-out obstructions|$(SELFTEST_SKIP) /^BLOCKAGES/ { $$2 = $$2 - 1 } $$1 == "-" && $$2 == "LAYER" && $$3 == "M3" && $$4 == "RECT" { next } { print }

SELFTEST_CASES := bank_sram_row bank_sram_facing bank_pin_south bank_clock_corner bank_plain_flop bank_slvt \
  bank_utilization bank_supply_m7 engine_north_r0 engine_channel engine_egress_west engine_ingress_m5 \
  engine_keepout_cell engine_keepout_moved engine_keepout_open

# Run the check on one DEF of the self-test
# $(1): DEF without .def
selftest_check = CHECK_DEF=$(SELFTEST_DIR)/$(1).def CHECK_LEFS=$(CHECK_BANK_LEF) CHECK_THREADS=$(CHECK_THREADS) \
  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(SELFTEST_DIR)/$(1).log 2>&1

check-selftest:
	@rm -rf $(SELFTEST_DIR)
	@mkdir -p $(SELFTEST_DIR)
	@echo "check-selftest: good DEFs from $(CHECK_BANK_DEF) and $(CHECK_ENGINE_DEF)"
	@cp $(CHECK_BANK_DEF) $(SELFTEST_DIR)/bank_good.def
	@cp $(CHECK_ENGINE_DEF) $(SELFTEST_DIR)/engine_good.def
	@passed=0; failed=0; \
	for level in bank engine; do \
	  $(call selftest_check,$${level}_good); status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "PASS $${level}_good: check passes"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $${level}_good: check exits $$status"; grep '^FAIL' $(SELFTEST_DIR)/$${level}_good.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	$(foreach case,$(SELFTEST_CASES),\
	  IFS='|' read -r level line program <<< '$(subst ','\'',$(selftest_$(case)))'; \
	  awk "$$program" $(SELFTEST_DIR)/$${level}_good.def $(SELFTEST_DIR)/$${level}_good.def > $(SELFTEST_DIR)/$(case).def; \
	  $(call selftest_check,$(case)); status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL $$line:" $(SELFTEST_DIR)/$(case).log \
	     && grep -q "^PASS $$line:" $(SELFTEST_DIR)/$${level}_good.log; then \
	    echo "PASS $(case): $$(grep "^FAIL $$line:" $(SELFTEST_DIR)/$(case).log)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $(case): exit $$status, '$$line' not FAIL here or not PASS on the good DEF"; failed=$$((failed + 1)); \
	  fi;) \
	echo "check-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Four-state reset check
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_BAD := $(XCHECK_DIR)/bad

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@echo "xcheck: log in $(XCHECK_DIR)/xcheck.log"
	$(call sim_run,tb/xcheck/xcheck.f,rob_xcheck_tb,--threads $(CHECK_THREADS)) 2>&1 | tee $(XCHECK_DIR)/xcheck.log; test $${PIPESTATUS[0]} -eq 0

# Run the check on a copy of the egress sequencer whose link counter has no reset
# One unknown edge could be reset latency, so the copy must leave egr_link_up unknown at more than ten.
xcheck-selftest:
	@rm -rf $(XCHECK_BAD)
	@mkdir -p $(XCHECK_BAD)
	@sed '/link_count <= .0;/d' rtl/rob_egress.sv > $(XCHECK_BAD)/rob_egress.sv
	@if cmp -s rtl/rob_egress.sv $(XCHECK_BAD)/rob_egress.sv; then echo "FAIL xcheck-selftest: no reset found to remove"; exit 1; fi
	@sed 's|^rtl/rob_egress.sv$$|$(XCHECK_BAD)/rob_egress.sv|' tb/xcheck/xcheck.f > $(XCHECK_BAD)/xcheck.f
	@echo "xcheck-selftest: log in $(XCHECK_BAD)/xcheck.log"
	@$(call sim_run,$(XCHECK_BAD)/xcheck.f,rob_xcheck_tb,--threads $(CHECK_THREADS)) > $(XCHECK_BAD)/xcheck.log 2>&1; status=$$?; \
	edges=$$(sed -n 's/^xcheck: egr_link_up unknown at \([0-9]*\) edges.*/\1/p' $(XCHECK_BAD)/xcheck.log); \
	if [ $$status -ne 0 ] && [ "$${edges:-0}" -gt 10 ]; then \
	  echo "PASS xcheck-selftest: exit $$status, egr_link_up unknown at $$edges edges"; \
	else \
	  echo "FAIL xcheck-selftest: exit $$status, egr_link_up unknown at $${edges:-0} edges"; exit 1; \
	fi
