# ==============================================================================
# bench.mk    Testbench runs in Verilator
# ==============================================================================

# Each run is named as sign-off names it: plusargs without "+", joined by commas
BENCH_RUNS   := test=workload \
                test=points \
                test=window \
                test=late \
                test=ring,ring_phase_ns=3.1,crossing=1 \
                test=ring,ring_phase_ns=31.7 \
                test=resets,ring_phase_ns=1.3 \
                test=resets,ring_phase_ns=19.9 \
                test=apply \
                test=random,seed=1 \
                test=random,seed=2,ring_phase_ns=11.4

BENCH_TOP    := senna_spm_tb
BENCH_FILES  := tb/senna_model.sv tb/senna_check.sv tb/senna_traffic.sv tb/senna_spm_tb.sv
BENCH_PERIOD := 13.333
BENCH_DIR    := build/bench
BENCH_BUILD  := $(BENCH_DIR)/verilator
BENCH_LOGS   := $(BENCH_DIR)/logs

# Kit models, read in place
PDK_ROOT     ?= /opt/pdk
BENCH_KIT    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
                $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
BENCH_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=\#0

BENCH_RTL    ?= $(if $(DESIGN_FILES),$(DESIGN_FILES),rtl/senna_pkg.sv $(filter-out rtl/senna_pkg.sv,$(sort $(wildcard rtl/*.sv))))

.PHONY: bench bench-build bench-one bench-model bench-faults

$(BENCH_BUILD)/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 --timescale 1ns/1ps \
	  $(BENCH_DEFINES) --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD) \
	  $(BENCH_KIT) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -40 $(BENCH_BUILD)/build.log; exit 1; }

bench-build: $(BENCH_BUILD)/V$(BENCH_TOP)

# A run passes when the last line of its own is BENCH PASS (Verilator's closing
# lines start with "- "). The shell variable run holds the run's name.
define bench_run
mkdir -p $(BENCH_LOGS); \
log="$(BENCH_LOGS)/$$run.log"; \
start=$$(date +%s.%N); \
$(BENCH_BUILD)/V$(BENCH_TOP) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) \
  > "$$log" 2>&1; \
status=$$?; end=$$(date +%s.%N); \
last=$$(grep -v '^- ' "$$log" | tail -1); \
printf '%-40s %-14s %6.2f s\n' "$$run" "$$last" $$(echo "$$end - $$start" | bc); \
test $$status -eq 0 && test "$$last" = "BENCH PASS" && ! grep -q "BENCH FAIL" "$$log"
endef

# One run: make bench-one RUN=test=points
bench-one: $(BENCH_BUILD)/V$(BENCH_TOP)
	@run='$(RUN)'; $(bench_run)

bench: $(BENCH_BUILD)/V$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  ( $(bench_run) ) || failed=1; \
	done; \
	test $$failed -eq 0

# Each deliberately wrong expectation must turn a passing run into a failing one
BENCH_FAULTS := test=workload,perturb=latency \
                test=points,perturb=dup \
                test=window,perturb=keep \
                test=points,perturb=counter \
                test=ring,perturb=register \
                test=resets,perturb=open \
                test=points,perturb=hold \
                test=ring,perturb=pass \
                test=resets,perturb=idle \
                test=ring,perturb=status \
                test=resets,perturb=violation \
                test=resets,perturb=scan

bench-faults: $(BENCH_BUILD)/V$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_FAULTS); do \
	  if ( $(bench_run) ) > /dev/null 2>&1; then \
	    echo "$$run passed, but its check should have failed"; failed=1; \
	  else \
	    echo "$$run fails as it should: $$(grep -m1 '^ERROR' "$(BENCH_LOGS)/$$run.log" | cut -c1-150)"; \
	  fi; \
	done; \
	test $$failed -eq 0

# Hand-worked cases of the reference model alone
bench-model:
	mkdir -p $(BENCH_DIR)/model
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module senna_model_check -Mdir $(BENCH_DIR)/model \
	  rtl/senna_pkg.sv tb/senna_model.sv tb/senna_model_check.sv > $(BENCH_DIR)/model/build.log 2>&1
	$(BENCH_DIR)/model/Vsenna_model_check | grep -q "^MODEL PASS"
