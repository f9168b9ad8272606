# Equivalence of the flow's netlists with the RTL

include tools/equiv.mk

EQUIV_DIR := $(BUILD)/equiv

# Standard cells of every threshold at the slow corner
EQUIV_NLDM = $(PLATFORM_DIR)/lib/NLDM
EQUIV_CELL_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(foreach group,AO INVBUF OA SIMPLE,$(firstword $(sort $(wildcard $(EQUIV_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))))\
  $(EQUIV_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Test inputs held in functional use, and the scan outputs, which the layout drives
EQUIV_HELD := scan_en test_mode
EQUIV_SCAN_OUTPUTS := scan_out

# Bank level, with its SRAMs compared at their pins
equiv_rob_bank_LIBS = $(EQUIV_CELL_LIBS) $(EQUIV_NLDM)/fakeram_256x128.lib
equiv_rob_bank_BOXES :=
equiv_rob_bank_BOX_VIEWS :=
equiv_rob_bank_CLOCKS := clk_core

# Engine level, with each bank a black box that the bank level proves
# The bank's Liberty view stands for the box on both sides, so that the stages can be read too.
equiv_rob_engine_LIBS = $(EQUIV_CELL_LIBS)
equiv_rob_engine_BOXES := rob_bank
equiv_rob_engine_BOX_VIEWS = $(EQUIV_DIR)/synth/rob_bank/views/rob_bank_ss.lib
equiv_rob_engine_CLOCKS := clk_core clk_axil

# Layout stage to check; empty for the latest that the flow has written
EQUIV_STAGE ?=
equiv_stage = $(or $(EQUIV_STAGE),$(basename $(notdir $(lastword $(sort $(wildcard $(BUILD)/$(1)/[0-9]_*.odb))))))

# Golden of the layout check: auto, rtl or synth
# Under auto the layout netlist is proved against the RTL where the stages come from a run that gives
# the flow's netlist, and else against the synthesized netlist, which the same run proves against the
# RTL. With stages of another run, the engine's placed netlist found no register relation in 12 minutes.
EQUIV_LAYOUT_GOLDEN ?= auto
equiv_layout_golden = case $(EQUIV_LAYOUT_GOLDEN) in \
  synth) golden=--golden-netlist=$(EQUIV_DIR)/$(1)/in/synth.v ;; \
  auto) cmp -s $(EQUIV_DIR)/synth/$(1)/1_synth.v $(BUILD)/$(1)/1_synth.v || golden=--golden-netlist=$(EQUIV_DIR)/$(1)/in/synth.v ;; \
  esac

# Check the synthesized and the latest layout netlist of one level
# Only exit 0 of a check counts as a pass; no answer within the budget is a failure.
equiv-level-%:
	@test -f $(BUILD)/$*/1_synth.v || { echo "equiv: $*: no synthesized netlist"; exit 1; }
	@mkdir -p $(EQUIV_DIR)/$*/in $(EQUIV_DIR)/synth/$*
	@$(foreach box,$(equiv_$*_BOXES),mkdir -p $(EQUIV_DIR)/synth/$(box)/views && \
	  cp $(BUILD)/$(box)/views/$(box).lef $(BUILD)/$(box)/views/$(box)_*.lib $(EQUIV_DIR)/synth/$(box)/views/ &&) true

	@echo "equiv: $* reference from the RTL"
	@$(call equiv_reference,$*,$(EQUIV_DIR)/$*/in/ref.v,$(equiv_$*_LIBS),$(equiv_$*_BOXES),$(EQUIV_SCAN_OUTPUTS),$($*_SOURCES)) \
	  > $(EQUIV_DIR)/$*/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/$*/reference.log; exit 1; }
	@grep -E '^(x|z|undriven|latch|full_case|parallel_case|stop) ' $(EQUIV_DIR)/$*/in/ref.findings | sed 's/^/equiv: finding: /' || true

	@echo "equiv: $* synthesis with inner stages"
	@rm -rf $(EQUIV_DIR)/$*/in/stages
	@LEVEL=$* LEVEL_DIR=$(EQUIV_DIR)/synth/$* LEVEL_SDC=$($*_SDC) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_SOURCES="$($*_SOURCES)" \
	  $(call equiv_stages_run,$(EQUIV_DIR)/$*/in/stages) > $(EQUIV_DIR)/synth/$*/synth.log 2>&1 || \
	  { tail -20 $(EQUIV_DIR)/synth/$*/synth.log; exit 1; }
	@if cmp -s $(EQUIV_DIR)/synth/$*/1_synth.v $(BUILD)/$*/1_synth.v; then \
	  echo "equiv: $* the stages come from a run that gives the flow's netlist"; \
	else echo "equiv: $* the flow's netlist differs from a synthesis of the current sources"; fi

# Check the synthesis of the current sources too where it differs, to tell a stale netlist from a fault
	@if ! cmp -s $(EQUIV_DIR)/synth/$*/1_synth.v $(BUILD)/$*/1_synth.v; then \
	  $(call equiv_check,$(EQUIV_DIR)/$*,current,$*,$(EQUIV_DIR)/synth/$*/1_synth.v,$(equiv_$*_LIBS),$(equiv_$*_CLOCKS),$(EQUIV_HELD),$(EQUIV_SCAN_OUTPUTS),$(equiv_$*_BOX_VIEWS)) \
	  | sed 's/$$/ (for information)/'; fi

	@stage=$(call equiv_stage,$*); \
	if [ -n "$$stage" ]; then \
	  echo "equiv: $* netlist of layout stage $$stage"; \
	  LEVEL=$* LEVEL_DIR=$(BUILD)/$* LEVEL_SDC=$($*_SDC) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOKS=$(FLOW_HOOKS) \
	    EQUIV_STAGE=$$stage EQUIV_NETLIST=$(EQUIV_DIR)/$*/$$stage.v \
	    $(equiv_netlist_run) > $(EQUIV_DIR)/$*/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/$*/netlist.log; exit 1; }; \
	fi

	@status=0; golden=; $(call equiv_layout_golden,$*); \
	$(call equiv_check,$(EQUIV_DIR)/$*,synth,$*,$(BUILD)/$*/1_synth.v,$(equiv_$*_LIBS),$(equiv_$*_CLOCKS),$(EQUIV_HELD),$(EQUIV_SCAN_OUTPUTS),$(equiv_$*_BOX_VIEWS)) || status=1; \
	stage=$(call equiv_stage,$*); \
	if [ -z "$$stage" ]; then echo "equiv: $* has no layout stage to check"; status=1; \
	else $(call equiv_check,$(EQUIV_DIR)/$*,$$stage,$*,$(EQUIV_DIR)/$*/$$stage.v,$(equiv_$*_LIBS),$(equiv_$*_CLOCKS),$(EQUIV_HELD),$(EQUIV_SCAN_OUTPUTS),$(equiv_$*_BOX_VIEWS)) $$golden || status=1; fi; \
	exit $$status

# Self-test on the bank: each faulty copy must end as a difference (exit 1), and its unchanged
# original as a pass (exit 0), so that the fault alone explains the result
EQUIV_BAD := $(EQUIV_DIR)/bad
EQUIV_FAULT_RTL ?= rtl/rob_bank_write.sv

# Check one copy and compare the exit code with the one expected
# $(1): expected exit code; $(2): what is checked; $(3): check
equiv_expect = $(3); code=$$?; if [ $$code -ne $(1) ]; then echo "equiv: self-test: $(2) ended with exit $$code, not $(1)"; status=1; fi

equiv-bad:
	@rm -rf $(EQUIV_BAD) && mkdir -p $(EQUIV_BAD)/netlist/in $(EQUIV_BAD)/rtl/in $(EQUIV_BAD)/layout/in $(EQUIV_BAD)/src
	@echo "equiv: self-test reference, synthesis of the current sources and stages"
	@$(call equiv_reference,rob_bank,$(EQUIV_BAD)/netlist/in/ref.v,$(equiv_rob_bank_LIBS),,$(EQUIV_SCAN_OUTPUTS),$(rob_bank_SOURCES)) \
	  > $(EQUIV_BAD)/netlist/reference.log 2>&1 || { tail -20 $(EQUIV_BAD)/netlist/reference.log; exit 1; }
	@LEVEL=rob_bank LEVEL_DIR=$(EQUIV_BAD)/synth LEVEL_SDC=$(rob_bank_SDC) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_SOURCES="$(rob_bank_SOURCES)" \
	  $(call equiv_stages_run,$(EQUIV_BAD)/netlist/in/stages) > $(EQUIV_BAD)/synth.log 2>&1 || { tail -20 $(EQUIV_BAD)/synth.log; exit 1; }

	@stage=$(call equiv_stage,rob_bank); \
	echo "equiv: self-test netlist of layout stage $$stage"; \
	LEVEL=rob_bank LEVEL_DIR=$(BUILD)/rob_bank LEVEL_SDC=$(rob_bank_SDC) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOKS=$(FLOW_HOOKS) \
	  EQUIV_STAGE=$$stage EQUIV_NETLIST=$(EQUIV_BAD)/src/layout.v \
	  $(equiv_netlist_run) > $(EQUIV_BAD)/layout/netlist.log 2>&1 || { tail -20 $(EQUIV_BAD)/layout/netlist.log; exit 1; }

	@$(call equiv_mutate,netlist,$(EQUIV_BAD)/synth/1_synth.v,$(EQUIV_BAD)/src/1_synth_fault.v) | tee $(EQUIV_BAD)/netlist/fault.txt
	@$(call equiv_mutate,netlist,$(EQUIV_BAD)/src/layout.v,$(EQUIV_BAD)/src/layout_fault.v) | tee $(EQUIV_BAD)/layout/fault.txt
	@$(call equiv_mutate,rtl,$(EQUIV_FAULT_RTL),$(EQUIV_BAD)/src/$(notdir $(EQUIV_FAULT_RTL))) | tee $(EQUIV_BAD)/rtl/fault.txt
	@$(call equiv_reference,rob_bank,$(EQUIV_BAD)/rtl/in/ref.v,$(equiv_rob_bank_LIBS),,$(EQUIV_SCAN_OUTPUTS),\
	  $(patsubst $(EQUIV_FAULT_RTL),$(EQUIV_BAD)/src/$(notdir $(EQUIV_FAULT_RTL)),$(rob_bank_SOURCES))) \
	  > $(EQUIV_BAD)/rtl/reference.log 2>&1 || { tail -20 $(EQUIV_BAD)/rtl/reference.log; exit 1; }

	@status=0; \
	$(call equiv_expect,0,the synthesized netlist,$(call equiv_check,$(EQUIV_BAD)/netlist,original,rob_bank,$(EQUIV_BAD)/synth/1_synth.v,$(equiv_rob_bank_LIBS),$(equiv_rob_bank_CLOCKS),$(EQUIV_HELD),$(EQUIV_SCAN_OUTPUTS))); \
	$(call equiv_expect,1,the faulty netlist,$(call equiv_check,$(EQUIV_BAD)/netlist,faulty_netlist,rob_bank,$(EQUIV_BAD)/src/1_synth_fault.v,$(equiv_rob_bank_LIBS),$(equiv_rob_bank_CLOCKS),$(EQUIV_HELD),$(EQUIV_SCAN_OUTPUTS))); \
	$(call equiv_expect,1,the faulty RTL,$(call equiv_check,$(EQUIV_BAD)/rtl,faulty_rtl,rob_bank,$(EQUIV_BAD)/synth/1_synth.v,$(equiv_rob_bank_LIBS),$(equiv_rob_bank_CLOCKS),$(EQUIV_HELD),$(EQUIV_SCAN_OUTPUTS)) --stages $(EQUIV_BAD)/netlist/in/stages); \
	$(call equiv_expect,0,the layout netlist,$(call equiv_check,$(EQUIV_BAD)/layout,layout,rob_bank,$(EQUIV_BAD)/src/layout.v,$(equiv_rob_bank_LIBS),$(equiv_rob_bank_CLOCKS),$(EQUIV_HELD),$(EQUIV_SCAN_OUTPUTS),,$(BUILD)/rob_bank/1_synth.v) --reference $(EQUIV_BAD)/netlist/in/ref.v); \
	$(call equiv_expect,1,the faulty layout netlist,$(call equiv_check,$(EQUIV_BAD)/layout,faulty_layout,rob_bank,$(EQUIV_BAD)/src/layout_fault.v,$(equiv_rob_bank_LIBS),$(equiv_rob_bank_CLOCKS),$(EQUIV_HELD),$(EQUIV_SCAN_OUTPUTS),,$(BUILD)/rob_bank/1_synth.v) --reference $(EQUIV_BAD)/netlist/in/ref.v); \
	if [ $$status -eq 0 ]; then echo "equiv: self-test: every fault caught, every original passed"; fi; \
	exit $$status

.PHONY: equiv equiv-bank equiv-engine equiv-bad
equiv-bank: equiv-level-rob_bank
equiv-engine: equiv-level-rob_engine
equiv: equiv-bank equiv-engine
