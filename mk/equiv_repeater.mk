# Repeater port gates without their reset term

REPEATER_DIR := $(BUILD)/equiv/repeater
REPEATER_TOP := rob_repeater_scope
REPEATER_RTL := rtl/rob_xbar_repeater.sv
REPEATER_SOURCES := rtl/rob_pkg.sv rtl/rob_clock_gate.sv rtl/rob_xbar_check.sv rtl/rob_xbar_west.sv \
  $(REPEATER_RTL) rtl/rob_xbar_east.sv rtl/rob_seen.sv rtl/rob_xbar.sv rtl/rob_bank_write.sv \
  tb/equiv/rob_repeater_scope.sv
REPEATER_JOB := tools/equiv/repeater_reset.yaml

# Copy the repeater with its port-gate enable rewritten: $(1): name; $(2): new enable
repeater_variant = mkdir -p $(REPEATER_DIR)/src/$(1) && \
  sed 's/\.enable      (beat_valid\[p\] | ~reset_n),/.enable      ($(2)),/' $(REPEATER_RTL) > $(REPEATER_DIR)/src/$(1)/rob_xbar_repeater.sv && \
  ! cmp -s $(REPEATER_RTL) $(REPEATER_DIR)/src/$(1)/rob_xbar_repeater.sv

# Check one synthesized version against the original RTL and compare the exit code with the one expected
# $(1): name; $(2): expected exit code; $(3): what it shows
repeater_check = ( $(call equiv_job,$(REPEATER_DIR),$(REPEATER_JOB),$(EQUIV_CELL_LIBS),$(1)) ); code=$$?; \
  if [ $$code -eq $(2) ]; then echo "equiv: repeater: $(1) ended with exit $$code, as expected: $(3)"; \
  else echo "equiv: repeater: $(1) ended with exit $$code, expected $(2): $(3)"; false; fi

# The original must pass, a gate that loads on the wrong cycles must fail, and the gate without its
# reset term must pass for the mutant to count as equivalent. Exit 2 (no answer) fails the target.
.PHONY: equiv-repeater
equiv-repeater:
	@rm -rf $(REPEATER_DIR) && mkdir -p $(REPEATER_DIR)/in
	@echo "equiv: repeater: versions of $(REPEATER_RTL)"
	@$(call repeater_variant,no_reset_term,beat_valid[p])
	@$(call repeater_variant,inverted,~beat_valid[p] | ~reset_n)
	@echo "equiv: repeater: reference from the original RTL"
	@$(call equiv_reference,$(REPEATER_TOP),$(REPEATER_DIR)/in/ref.v,$(EQUIV_CELL_LIBS),,,$(REPEATER_SOURCES)) \
	  > $(REPEATER_DIR)/reference.log 2>&1 || { tail -20 $(REPEATER_DIR)/reference.log; exit 1; }
	@for name in original no_reset_term inverted; do \
	  echo "equiv: repeater: synthesis of $$name"; \
	  if [ $$name = original ]; then sources="$(REPEATER_SOURCES)"; \
	  else sources="$(patsubst $(REPEATER_RTL),$(REPEATER_DIR)/src/$$name/rob_xbar_repeater.sv,$(REPEATER_SOURCES))"; fi; \
	  $(call equiv_synth_unit,$(REPEATER_TOP),$(REPEATER_DIR)/in/$$name.v,$(EQUIV_CELL_LIBS),$$sources) \
	    > $(REPEATER_DIR)/$$name.synth.log 2>&1 || { tail -20 $(REPEATER_DIR)/$$name.synth.log; exit 1; }; \
	done
	@status=0; \
	$(call repeater_check,no_reset_term,0,the gate without its reset term) || status=1; \
	$(call repeater_check,inverted,1,the gate loads when no beat is valid) || status=1; \
	$(call repeater_check,original,0,the scope as written) || status=1; \
	exit $$status
