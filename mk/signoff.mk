# Full sign-off: every level from a clean checkout to GDS, then the sign-off command and the project's own checks

.PHONY: signoff signoff-bank signoff-engine signoff-checks

signoff: signoff-bank signoff-engine signoff-checks
	@echo "signoff: done; read build/signoff/*/report.json and the checks' logs"

# Run a level's whole sign-off in its own folder
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
# $(1): level
define signoff_level
	@echo "signoff: $(1), logs in $(BUILD)/signoff/$(1)"
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1)
endef

signoff-bank: gds-bank views-bank
	$(call signoff_level,rob_bank)

signoff-engine: gds-engine views-engine signoff-bank
	$(call signoff_level,rob_engine)

# The project's own checks of what the command doesn't measure
signoff-checks: gds-engine
	$(MAKE) -k scan-sim-bank scan-sim-engine xcheck flat-timing check-floorplan-bank check-floorplan-engine count-cells equiv
