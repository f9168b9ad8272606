# Top-level testbench

BENCH_DIR := $(BUILD)/tb
BENCH_TOP := rob_engine_tb
# These runs are on the RTL alone, so the bench is built with ROB_TB_RTL, which counter_wrap needs for its preload.
BENCH_FILES := tb/bench_rtl.f
BENCH_TESTS := workload n8 onebank loss edges fp core_reset axil_reset reset_handshake config rtx_backpressure credit_wait egress_pause counter_wrap seen_order far_timers
BENCH_PERIOD_NS ?= 0.64
BENCH_JOBS ?= 2

# A run passes when the simulator exits cleanly, its last line of bench output is BENCH PASS and no line reports a failure.
define bench_verdict
[ $(2) -eq 0 ] && grep -v '^- ' $(1) | grep -v '^\s*$$' | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)
endef

.PHONY: bench bench-four-state bench-compiled

bench: bench-four-state bench-compiled

# Run every test in the four-state simulator
bench-four-state:
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/logs/$$test.four_state.log; \
	  start=$$(date +%s.%N); \
	  $(call sim_run,$(BENCH_FILES),$(BENCH_TOP),$(SIM_THREADS) +test=$$test +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if $(call bench_verdict,$$log,$$status); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf 'bench four-state  %-18s %s  %6.1f s\n' $$test $$verdict $$seconds; \
	done; \
	exit $$failed

# Build once in the compiled two-state simulator, as sign-off does, then run every test
bench-compiled:
	@mkdir -p $(BENCH_DIR)/logs $(BENCH_DIR)/compiled
	$(call sim_compile,$(BENCH_FILES),$(BENCH_TOP),$(BENCH_DIR)/compiled,$(BENCH_JOBS)) > $(BENCH_DIR)/logs/compile.log 2>&1 || (tail -n 20 $(BENCH_DIR)/logs/compile.log; exit 1)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/logs/$$test.compiled.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/compiled/V$(BENCH_TOP) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if $(call bench_verdict,$$log,$$status); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf 'bench compiled    %-18s %s  %6.1f s\n' $$test $$verdict $$seconds; \
	done; \
	exit $$failed

# CI runs the bench too, because sign-off's mutant check cannot take the preload that counter_wrap makes
test-function: bench
