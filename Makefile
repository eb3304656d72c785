# ==============================================================================
# Makefile    Build, checks and sign-off of Senna-SPM
# ==============================================================================

SHELL := /bin/bash

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
-include tb/bench.mk

SIGNOFF_CONFIG := signoff/senna_spm.toml

.PHONY: help ci ci-signoff ci-flow signoff signoff-layout clean

help:
	@echo "make ci           landing checks (the README's test command)"
	@echo "make synth        synthesis on the approved cells"
	@echo "make place        layout through detailed placement"
	@echo "make signoff      RTL to GDS, the hand-off views and the sign-off with every own check"

# ------------------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------------------

# Sign-off groups that need only the sources, and the model's hand-worked cases
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) --no-print-directory bench-model

# Synthesis and layout through placement, with the checks of each netlist
ci-flow: check-approved-selftest synth place $(LAYOUT_DIR)/placed.v check-approved check-floorplan \
         check-floorplan-selftest equiv-place early

ci:
	@$(MAKE) --no-print-directory ci-signoff ci-flow

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every stage from the RTL to the GDS and the hand-off views
signoff-layout: cells synth place cts route eco finish views $(LAYOUT_DIR)/final.v

# The sign-off run first, then the project's own checks; any failure fails
# SIGNOFF_ARGS passes options such as --record to the sign-off run.
SIGNOFF_ARGS ?=

signoff: signoff-layout
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -v $(SIGNOFF_ARGS) > build/signoff.log 2>&1 || status=1; \
	tail -1 build/signoff.log; \
	$(MAKE) --no-print-directory check-approved checks checks-selftest \
	    check-approved-selftest check-floorplan-selftest views-readback \
	    views-readback-selftest || status=1; \
	exit $$status

clean:
	rm -rf build/synth build/layout build/eq build/cells build/bench
