# ==============================================================================
# Makefile    Build, checks and sign-off of Senna-SPM
# ==============================================================================

SHELL := /bin/bash

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include flow/metal_eco.mk
-include tb/bench.mk

# One layout, signed off at both grades: 75 MHz and 100 MHz
SIGNOFF_CONFIG     := signoff/senna_spm.toml
SIGNOFF_CONFIG_100 := signoff/senna_spm_100.toml

.PHONY: help ci ci-signoff ci-flow check-spares-placed signoff signoff-layout clean

help:
	@echo "make ci           landing checks (the README's test command)"
	@echo "make synth        synthesis on the approved cells"
	@echo "make place        layout through detailed placement"
	@echo "make signoff      RTL to GDS, the hand-off views, the sign-off of both grades and every own check"

# ------------------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------------------

# The RTL against release 1.2 at the ports, and the window's count
RTL_CHECKS := check-lockstep check-lockstep-selftest check-window-count check-window-count-selftest

# Sign-off groups that need only the sources, at both grades, the model's
# hand-worked cases, the RTL checks and the rehearsal's ceiling
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	signoff run $(SIGNOFF_CONFIG_100) --only design,bench --out build/signoff/ci_100
	$(MAKE) --no-print-directory bench-model $(RTL_CHECKS) check-rehearsal-ceiling check-rehearsal-ceiling-selftest

# Synthesis and layout through the clock tree, where the spare cells go in,
# with the checks of each netlist
ci-flow: check-approved-selftest synth place $(LAYOUT_DIR)/placed.v check-approved check-floorplan \
         check-floorplan-selftest equiv-place early cts check-spares-placed check-spares-selftest

check-spares-placed:
	@$(MAKE) --no-print-directory check-spares SPARES_DEFS=$(LAYOUT_DIR)/cts.def

ci:
	@$(MAKE) --no-print-directory ci-signoff ci-flow

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every stage from the RTL to the GDS and the hand-off views
signoff-layout: cells synth place cts route eco finish views $(LAYOUT_DIR)/final.v

# The sign-off runs of both grades first, then the project's own checks and
# the reports of the run records, and last the metal-only rehearsal and its
# sign-off; any failure fails. SIGNOFF_ARGS passes options such as --record
# to every sign-off run.
SIGNOFF_ARGS ?=

signoff: signoff-layout
	@status=0; \
	for config in $(SIGNOFF_CONFIG) $(SIGNOFF_CONFIG_100); do \
	  log=build/signoff_$$(basename $$config .toml).log; \
	  signoff run $$config -v $(SIGNOFF_ARGS) > $$log 2>&1 || status=1; \
	  tail -1 $$log; \
	done; \
	$(MAKE) --no-print-directory check-approved checks checks-selftest \
	    check-approved-selftest check-floorplan-selftest check-spares check-spares-selftest \
	    views-readback views-readback-selftest $(RTL_CHECKS) || status=1; \
	$(MAKE) --no-print-directory class-paths || status=1; \
	$(MAKE) --no-print-directory class-paths CLASS_RUN=build/signoff/senna_spm CLASS_SDC=constraints/func.sdc || status=1; \
	$(MAKE) --no-print-directory check-rehearsal-ceiling check-rehearsal-ceiling-selftest || status=1; \
	$(MAKE) --no-print-directory eco-rehearsal-signoff || status=1; \
	$(MAKE) --no-print-directory eco-rehearsal-checks || status=1; \
	$(MAKE) --no-print-directory eco-rehearsal-slacks || status=1; \
	exit $$status

clean:
	rm -rf build/synth build/layout build/eq build/cells build/bench
