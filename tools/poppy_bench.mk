# ==============================================================================
# poppy_bench.mk    Testbench runs in the four-state simulator Poppy
# ==============================================================================

# Uses BENCH_RUNS, BENCH_TOP, BENCH_FILES, BENCH_RTL, BENCH_KIT and BENCH_PERIOD
# of tb/bench.mk. Each run also goes once from a random start state of the
# design, which must give the same verdict.

POPPY_DIR    := build/bench/poppy
POPPY_LIST   := $(POPPY_DIR)/files.f
POPPY_SEED   ?= 1

.PHONY: bench-poppy bench-poppy-one bench-poppy-list

# Written on every call, since this file may be read before tb/bench.mk
bench-poppy-list:
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' --timescale 1ns/1ps -DFUNCTIONAL '-DUNIT_DELAY=#0' \
	  $(BENCH_KIT) $(BENCH_RTL) $(BENCH_FILES) > $(POPPY_LIST)

# The shell variables run and start hold the run's name and its start state
define poppy_run
mkdir -p $(POPPY_DIR)/logs; \
log="$(POPPY_DIR)/logs/$$run$${start:+.$$start}.log"; \
t0=$$(date +%s.%N); \
poppy sim -f $(POPPY_LIST) --top $(BENCH_TOP) --seed $(POPPY_SEED) \
  $${start:+--two-state=random:$(POPPY_SEED) --two-state-module senna_spm} \
  $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > "$$log" 2>&1; \
status=$$?; t1=$$(date +%s.%N); \
last=$$(grep -v '^poppy:' "$$log" | tail -1); \
printf '%-40s %-7s %-14s %6.2f s\n' "$$run" "$${start:-x}" "$$last" $$(echo "$$t1 - $$t0" | bc); \
test $$status -eq 0 && test "$$last" = "BENCH PASS" && ! grep -q "BENCH FAIL" "$$log"
endef

# One run: make bench-poppy-one RUN=test=points [START=random]
bench-poppy-one: bench-poppy-list
	@run='$(RUN)'; start='$(START)'; $(poppy_run)

bench-poppy: bench-poppy-list
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  for start in "" random; do \
	    ( $(poppy_run) ) || failed=1; \
	  done; \
	done; \
	test $$failed -eq 0
