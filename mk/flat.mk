# Flat timing across the engine and its banks

FLAT_DIR := $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_SDC ?= constraints/rob_engine_func.sdc
FLAT_ENGINE_DIR := $(BUILD)/rob_engine
FLAT_BANK_DIR := $(BUILD)/rob_bank
FLAT_CORNERS := ss ff
flat_name_ss := slow
flat_name_ff := fast

# Engine: the final netlist and wires once routed, else the latest saved stage
FLAT_ENGINE_STAGE ?= $(firstword $(foreach stage,9_final 8_eco 7_route 6_cts 5_place,$(if $(wildcard $(FLAT_ENGINE_DIR)/$(stage).odb),$(stage))))
ifeq ($(FLAT_ENGINE_STAGE),9_final)
FLAT_ENGINE_NETLIST ?= $(FLAT_ENGINE_DIR)/9_final.v
flat_engine_spef = $(firstword $(wildcard $(FLAT_ENGINE_DIR)/9_final_$(1).spef) $(FLAT_ENGINE_DIR)/9_final.spef)
FLAT_ENGINE_WIRES := extracted
else
FLAT_ENGINE_OUTPUT := $(FLAT_DIR)/rob_engine_$(FLAT_ENGINE_STAGE)
FLAT_ENGINE_NETLIST ?= $(FLAT_ENGINE_OUTPUT).v
flat_engine_spef = $(FLAT_ENGINE_OUTPUT).spef
FLAT_ENGINE_WIRES := $(if $(filter 7_route 8_eco,$(FLAT_ENGINE_STAGE)),extracted,estimated)
endif

# Banks: one netlist for every copy, and each corner's own extraction where the views wrote one
FLAT_BANK_NETLIST ?= $(FLAT_BANK_DIR)/9_final.v
FLAT_BANK_INSTANCES := 0 1 2 3 4 5 6 7
flat_bank_spef = $(firstword $(wildcard $(FLAT_BANK_DIR)/views_$(1).spef) $(FLAT_BANK_DIR)/9_final.spef)
flat_bank_spefs = $(foreach instance,$(FLAT_BANK_INSTANCES),$(call flat_bank_spef,$(1)))

# Run one corner in a session of its own
# $(1): corner; $(2): report and log without extension; $(3): engine netlist; $(4): bank netlist; $(5): bank SPEF files
define flat_run
start=$$(date +%s); \
FLAT_CORNER=$(1) FLAT_REPORT=$(2).rpt FLAT_SDC=$(FLAT_SDC) FLAT_THREADS=$(FLAT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLAT_ENGINE_NETLIST=$(3) FLAT_ENGINE_SPEF=$(call flat_engine_spef,$(1)) FLAT_ENGINE_STAGE=$(FLAT_ENGINE_STAGE) \
  FLAT_ENGINE_WIRES=$(FLAT_ENGINE_WIRES) FLAT_BANK_NETLIST=$(4) FLAT_BANK_SPEFS="$(5)" \
  $(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl > $(2).log 2>&1; status=$$?; \
grep '^flat:' $(2).log; \
if [ $$status -ne 0 ] && ! grep -q '^flat: .* FAIL' $(2).log; then tail -5 $(2).log; fi; \
echo "flat: $(1) session took $$(( $$(date +%s) - start )) s, exit $$status"; \
exit $$status
endef

.PHONY: flat-engine flat-timing flat-selftest

# Write the engine's netlist and wires from a stage before the final one
flat-engine:
ifneq ($(FLAT_ENGINE_STAGE),9_final)
	@test -n "$(FLAT_ENGINE_STAGE)" || { echo "flat: the engine has no placed stage in $(FLAT_ENGINE_DIR)"; exit 1; }
	@mkdir -p $(FLAT_DIR)
	@if [ -f $(FLAT_ENGINE_OUTPUT).v ] && [ -f $(FLAT_ENGINE_OUTPUT).spef ] \
	    && [ $(FLAT_ENGINE_OUTPUT).spef -nt $(FLAT_ENGINE_DIR)/$(FLAT_ENGINE_STAGE).odb ] \
	    && [ $(FLAT_ENGINE_OUTPUT).spef -nt scripts/flat_engine.tcl ]; then \
	  echo "flat: $(FLAT_ENGINE_OUTPUT).v and .spef are newer than $(FLAT_ENGINE_STAGE).odb"; \
	else \
	  echo "flat: engine netlist and $(FLAT_ENGINE_WIRES) wires from $(FLAT_ENGINE_DIR)/$(FLAT_ENGINE_STAGE).odb"; \
	  start=$$(date +%s); \
	  $(call flow_env,rob_engine) FLOW_THREADS=$(FLAT_THREADS) CORNERS=ss FLAT_ENGINE_STAGE=$(FLAT_ENGINE_STAGE) \
	    FLAT_ENGINE_OUTPUT=$(FLAT_ENGINE_OUTPUT) FLAT_ENGINE_WIRES=$(FLAT_ENGINE_WIRES) \
	    $(PNR) $(PNR_FLAGS) scripts/flat_engine.tcl > $(FLAT_DIR)/engine.log 2>&1 \
	    || { tail -5 $(FLAT_DIR)/engine.log; echo "flat: engine netlist failed, see $(FLAT_DIR)/engine.log"; exit 1; }; \
	  grep '^flat:' $(FLAT_DIR)/engine.log; \
	  echo "flat: engine netlist and wires took $$(( $$(date +%s) - start )) s"; \
	fi
endif

# Time both corners, each to the end, and fail if either fails
flat-timing: flat-engine
	@mkdir -p $(FLAT_DIR)
	@echo "flat: engine $(FLAT_ENGINE_NETLIST) ($(FLAT_ENGINE_STAGE), $(FLAT_ENGINE_WIRES) wires), banks $(FLAT_BANK_NETLIST)"
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),\
	  ( $(call flat_run,$(corner),$(FLAT_DIR)/flat_timing_$(flat_name_$(corner)),$(FLAT_ENGINE_NETLIST),$(FLAT_BANK_NETLIST),$(call flat_bank_spefs,$(corner))) ) \
	  || status=1;) \
	exit $$status

# Bad inputs for flat timing
# Each case names the check that must fail on it, and not on the real inputs, and how its inputs
# differ from the real ones.
FLAT_SELFTEST_DIR := $(FLAT_DIR)/selftest
FLAT_SELFTEST_SPEF := $(call flat_bank_spef,ss)
flat_good_spefs := $(call flat_bank_spefs,ss)
flat_selftest_spefs = $(wordlist 1,$(1),$(flat_good_spefs)) $(2) $(wordlist $(shell echo $$(($(1) + 2))),8,$(flat_good_spefs))
FLAT_SELFTEST_CASES := bank_spef_missing bank_spef_left_out net_without_wires broken_link stale_spef

flat_case_bank_spef_missing := files|$(FLAT_BANK_NETLIST)|$(call flat_selftest_spefs,5,$(FLAT_SELFTEST_DIR)/missing/rob_bank.spef)
flat_case_bank_spef_left_out := files|$(FLAT_BANK_NETLIST)|$(wordlist 1,7,$(flat_good_spefs))
flat_case_net_without_wires := annotation|$(FLAT_BANK_NETLIST)|$(call flat_selftest_spefs,3,$(FLAT_SELFTEST_DIR)/one_net_less.spef)
flat_case_broken_link := link|$(FLAT_SELFTEST_DIR)/broken_link.v|$(flat_good_spefs)
flat_case_stale_spef := files|$(FLAT_SELFTEST_DIR)/newer_netlist.v|$(flat_good_spefs)

flat-selftest: flat-engine
	@rm -rf $(FLAT_SELFTEST_DIR)
	@mkdir -p $(FLAT_SELFTEST_DIR)
	@echo "flat-selftest: bad copies of $(FLAT_BANK_NETLIST) and $(FLAT_SELFTEST_SPEF) in $(FLAT_SELFTEST_DIR)"
	@# Drop the wires of the first net that reaches a flip-flop's D pin
	@awk '/^\*D_NET/ { net = $$2; held = $$0 "\n"; holding = 1; next } \
	  holding { held = held $$0 "\n"; if ($$1 == "*I" && $$2 ~ /:D$$/) hit = 1; \
	    if ($$1 == "*END") { if (hit && !done) { done = 1; print "flat-selftest: dropped net " net > "/dev/stderr" } \
	      else printf "%s", held; holding = 0; hit = 0 } next } { print }' \
	  $(FLAT_SELFTEST_SPEF) > $(FLAT_SELFTEST_DIR)/one_net_less.spef
	@# Rename the first low-threshold buffer to a cell that no library has
	@sed '0,/ BUFx2_ASAP7_75t_L /s// BUFx2_ASAP7_75t_MISSING /' $(FLAT_BANK_NETLIST) > $(FLAT_SELFTEST_DIR)/broken_link.v
	@touch -r $(FLAT_BANK_NETLIST) $(FLAT_SELFTEST_DIR)/broken_link.v
	@cp $(FLAT_BANK_NETLIST) $(FLAT_SELFTEST_DIR)/newer_netlist.v
	@touch -d '+1 minute' $(FLAT_SELFTEST_DIR)/newer_netlist.v
	@echo "flat-selftest: the real inputs first, log in $(FLAT_SELFTEST_DIR)/good.log"
	@passed=0; failed=0; \
	( $(call flat_run,ss,$(FLAT_SELFTEST_DIR)/good,$(FLAT_ENGINE_NETLIST),$(FLAT_BANK_NETLIST),$(flat_good_spefs)) ) > /dev/null; \
	$(foreach case,$(FLAT_SELFTEST_CASES),\
	  IFS='|' read -r check netlist spefs <<< '$(flat_case_$(case))'; \
	  ( $(call flat_run,ss,$(FLAT_SELFTEST_DIR)/$(case),$(FLAT_ENGINE_NETLIST),$$netlist,$$spefs) ) > /dev/null; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^flat: FAIL $$check:" $(FLAT_SELFTEST_DIR)/$(case).log \
	     && ! grep -q "^flat: FAIL $$check:" $(FLAT_SELFTEST_DIR)/good.log; then \
	    echo "PASS $(case): $$(grep -m 1 "^flat: FAIL $$check:" $(FLAT_SELFTEST_DIR)/$(case).log | cut -c 7-)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $(case): exit $$status without 'FAIL $$check', or the real inputs fail it too; log in $(FLAT_SELFTEST_DIR)/$(case).log"; \
	    failed=$$((failed + 1)); \
	  fi;) \
	echo "flat-selftest: $$passed bad inputs failed as they should, $$failed did not"; \
	test $$failed -eq 0
