# Hand-off files for chip integration

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff_check
HANDOFF_LOGS := $(BUILD)/handoff_logs
OPENROAD ?= openroad
HANDOFF_LEVELS := rob_engine rob_bank
HANDOFF_VIEWS := ss ff tt
HANDOFF_MODES := func shift

.PHONY: pin-order handoff handoff-check handoff-selftest

# Typical view of the engine
# The engine's typical session reads the bank's typical view.
$(FLOW_ENGINE)/views/rob_engine_tt.sha: $(BANK_TYPICAL_VIEW)
.SECONDARY: $(FLOW_ENGINE)/views/rob_engine_tt.sha

# pin order of the engine's edges, for the ingress and egress neighbours
pin-order: finish-engine
	PLATFORM_DIR=$(PLATFORM_DIR) PIN_DEF=$(BUILD)/rob_engine/9_final.def PIN_OUT=$(HANDOFF_DIR) \
	  PIN_BANK_LEF=$(BUILD)/rob_bank/views/rob_bank.lef $(OPENROAD) -exit -no_init scripts/pin_order.tcl

# Files that the final stage writes beside its database
$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(BUILD)/$(level)/9_final.v $(BUILD)/$(level)/9_final.spef $(BUILD)/$(level)/9_final.def: $(BUILD)/$(level)/9_final.odb ;))

# GDS, netlists, wires and timing models, copied from each level's build
# $(1): level
define handoff_copies
$(HANDOFF_DIR)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(1).v: $(BUILD)/$(1)/9_final.v
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(1).spef: $(BUILD)/$(1)/9_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@
$(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/$(1)_$(view).lib): $(HANDOFF_DIR)/$(1)_%.lib: $(BUILD)/$(1)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))
$(HANDOFF_DIR)/rob_bank.lef: $(FLOW_BANK)/views/rob_bank.lef
	@mkdir -p $(@D)
	cp $< $@

# Netlist with taps, fill and supplies for LVS
$(HANDOFF_DIR)/%_lvs.v: $(BUILD)/%/9_final.odb scripts/handoff_lvs.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "handoff: $* netlist for LVS"
	@$(call flow_env,$*) CORNERS=ss HANDOFF_NETLIST=$@ $(PNR) $(PNR_FLAGS) scripts/handoff_lvs.tcl > $(HANDOFF_LOGS)/$*_lvs.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/$*_lvs.log; rm -f $@; exit 1; }
	@grep '^handoff:' $(HANDOFF_LOGS)/$*_lvs.log

# Engine abstract with the M8 and M9 straps as supply pins, and no blockage above M7
$(HANDOFF_DIR)/rob_engine.lef: $(FLOW_ENGINE)/views/rob_engine.lef $(FLOW_ENGINE)/9_final.odb $(BANK_VIEWS) scripts/abstract_supply.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_DEF=$(FLOW_ENGINE)/9_final.def ABSTRACT_LEF=$< ABSTRACT_OUT=$@ \
	  ABSTRACT_TOP_SIGNAL_LAYER=M7 ABSTRACT_STRAP_LAYERS="M8 M9" ABSTRACT_MACRO_LEFS=$(FLOW_BANK)/views/rob_bank.lef \
	  $(PNR) $(PNR_FLAGS) scripts/abstract_supply.tcl > $(HANDOFF_LOGS)/rob_engine_lef.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/rob_engine_lef.log; rm -f $@; exit 1; }
	@grep '^abstract_supply:' $(HANDOFF_LOGS)/rob_engine_lef.log

# Constraints of each level and mode, resolved in a session with both closing corners
# $(1): level; $(2): mode
define handoff_sdc
$(HANDOFF_DIR)/$(1)_$(2).sdc: $(BUILD)/$(1)/9_final.odb constraints/$(1)_$(2).sdc scripts/handoff_sdc.tcl $(if $(filter rob_engine,$(1)),$(BANK_VIEWS))
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@$$(call flow_env,$(1)) LEVEL_SDC=constraints/$(1)_$(2).sdc CORNERS="ss ff" HANDOFF_MODE=$(2) HANDOFF_SDC=$$@ \
	  $(PNR) $(PNR_FLAGS) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_sdc.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/$(1)_$(2)_sdc.log; rm -f $$@; exit 1; }
	@grep '^handoff:' $(HANDOFF_LOGS)/$(1)_$(2)_sdc.log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# Bank port budgets from the resolved constraints
$(HANDOFF_DIR)/rob_bank_budgets.csv: $(HANDOFF_DIR)/rob_bank_func.sdc $(HANDOFF_DIR)/rob_bank_shift.sdc scripts/partition_budgets.py
	python3 scripts/partition_budgets.py --out $@ $(HANDOFF_DIR)/rob_bank_func.sdc $(HANDOFF_DIR)/rob_bank_shift.sdc

HANDOFF_FILES := \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level).gds $(HANDOFF_DIR)/$(level).v $(HANDOFF_DIR)/$(level)_lvs.v \
    $(HANDOFF_DIR)/$(level).lef $(HANDOFF_DIR)/$(level).spef \
    $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/$(level)_$(view).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)_$(mode).sdc)) \
  $(HANDOFF_DIR)/rob_bank_budgets.csv

# every hand-off view of both levels, then flat timing and the manifest
handoff: $(HANDOFF_FILES) pin-order flat-timing
	cp $(FLAT_DIR)/flat_timing_slow.rpt $(FLAT_DIR)/flat_timing_fast.rpt $(HANDOFF_DIR)/
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR)
	@echo "handoff: views in $(HANDOFF_DIR), listed in $(HANDOFF_DIR)/MANIFEST.csv"

# Read the hand-off views back in fresh sessions of the open timer, with the platform alone
# $(1): step; $(2): level; $(3): mode; $(4): corner; $(5): log name
define handoff_check_run
PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DIR=$(HANDOFF_DIR) CHECK_RESULTS=$(HANDOFF_CHECK_DIR) CHECK_STEP=$(1) \
  CHECK_LEVEL=$(2) CHECK_MODE=$(3) CHECK_CORNER=$(4) $(OPENROAD) -exit -no_init scripts/handoff_check.tcl \
  > $(HANDOFF_CHECK_DIR)/$(5).log 2>&1; status=$$?; \
grep '^handoff-check:' $(HANDOFF_CHECK_DIR)/$(5).log; \
if [ $$status -ne 0 ]; then \
  grep -q '^handoff-check: FAIL' $(HANDOFF_CHECK_DIR)/$(5).log || tail -5 $(HANDOFF_CHECK_DIR)/$(5).log; \
  echo "handoff-check: $(5) failed, see $(HANDOFF_CHECK_DIR)/$(5).log"; exit 1; \
fi
endef

handoff-check:
	@rm -rf $(HANDOFF_CHECK_DIR)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@test -f $(HANDOFF_DIR)/MANIFEST.csv || { echo "handoff-check: FAIL no $(HANDOFF_DIR)/MANIFEST.csv, run make handoff first"; exit 1; }
	@$(call handoff_check_run,views,rob_engine,func,ss,views)
	@$(call handoff_check_run,level,rob_bank,func,ss,rob_bank_func_ss)
	@$(call handoff_check_run,level,rob_bank,shift,ss,rob_bank_shift_ss)
	@$(call handoff_check_run,level,rob_engine,shift,ss,rob_engine_shift_ss)
	@$(call handoff_check_run,level,rob_engine,func,ss,rob_engine_func_ss)
	@$(call handoff_check_run,model,rob_engine,func,ss,model_ss)
	@$(call handoff_check_run,level,rob_engine,func,ff,rob_engine_func_ff)
	@$(call handoff_check_run,model,rob_engine,func,ff,model_ff)
	@echo "handoff-check: PASS, every view read back; model against own slack in $(HANDOFF_CHECK_DIR)/compare_*.csv"

# Bad inputs for the read-back: a truncated engine SPEF and a missing bank model
HANDOFF_BAD_DIR := $(BUILD)/handoff_bad
handoff-selftest:
	@test -f $(HANDOFF_DIR)/MANIFEST.csv || { echo "handoff-selftest: FAIL no $(HANDOFF_DIR)/MANIFEST.csv, run make handoff first"; exit 1; }
	@failed=0; \
	for case in truncated_spef missing_model; do \
	  rm -rf $(HANDOFF_BAD_DIR); mkdir -p $(HANDOFF_BAD_DIR); \
	  for file in $(HANDOFF_DIR)/*; do ln -s $$(realpath $$file) $(HANDOFF_BAD_DIR)/; done; \
	  case $$case in \
	    truncated_spef) rm $(HANDOFF_BAD_DIR)/rob_engine.spef; \
	      head -c $$(( $$(stat -c %s $(HANDOFF_DIR)/rob_engine.spef) / 2 )) $(HANDOFF_DIR)/rob_engine.spef > $(HANDOFF_BAD_DIR)/rob_engine.spef;; \
	    missing_model) rm $(HANDOFF_BAD_DIR)/rob_bank_ff.lib;; \
	  esac; \
	  echo "handoff-selftest: $$case"; \
	  if $(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_BAD_DIR) HANDOFF_CHECK_DIR=$(BUILD)/handoff_check_bad \
	      > $(BUILD)/handoff_selftest_$$case.log 2>&1; then \
	    echo "handoff-selftest: FAIL the read-back passed with $$case"; failed=$$((failed + 1)); \
	  else \
	    echo "handoff-selftest: PASS $$case: $$(grep -m 1 'handoff-check: FAIL' $(BUILD)/handoff_selftest_$$case.log | cut -c 16-)"; \
	  fi; \
	done; \
	rm -rf $(HANDOFF_BAD_DIR); \
	test $$failed -eq 0
