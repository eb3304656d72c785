# ==============================================================================
# eco.mk    Late-candidate ECO on release 1.1's routed layout
# ==============================================================================

# Release 1.1 stays as built under build/layout. The ECO patches a copy of the
# sources, resynthesizes it for the equivalence proof, edits a copy of the
# final database and finishes it in a folder of its own.
ECO_BASE_DIR   ?= build/layout
ECO_BUILD       = build/eco
ECO_SOURCES     = $(ECO_BUILD)/src
ECO_DESIGN      = $(ECO_BUILD)/design.json
ECO_PATCHES     = eco/late_candidate.patch
ECO_SYNTH_DIR   = $(ECO_BUILD)/synth
ECO_LAYOUT_DIR  = $(ECO_BUILD)/layout
ECO_HANDOFF_DIR = $(ECO_BUILD)/handoff
ECO_CONFIG      = signoff/senna_spm_eco.toml

ECO_DESIGN_FILES = $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(DESIGN_FILES))

# The ECO folder as the layout folder of the flow's own targets
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
           READBACK_DIR=build/readback/eco CHECKS_DIR=$(ECO_BUILD)/checks SYNTH_DIR=$(ECO_SYNTH_DIR) \
           DESIGN_FILES="$(ECO_DESIGN_FILES)" -o $(ECO_LAYOUT_DIR)/eco.def

.PHONY: eco-picture eco-sources eco-bench-base eco-bench-model eco-synth eco-layout eco-finish eco-views eco-checks late-candidate-edit \
        check-eco-base check-eco-base-selftest

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

# SHA-256 of release 1.1's final DEF, from run S4. The flow repeats exactly at
# its fixed thread count, so a rebuild gives the same file.
ECO_BASE_SHA256 = a06750f0f475ba6deb2ecebabbf9b1795d4f7f207b25dbf340568b9129a66e85

# $(1) is the DEF
define eco_base_check
sum=$$(sha256sum < $(1) | cut -d' ' -f1); \
if [ "$$sum" = "$(ECO_BASE_SHA256)" ]; then echo "PASS eco-base: $(1) is release 1.1's final DEF"; \
else echo "FAIL eco-base: $(1) has SHA-256 $${sum:-none}, not release 1.1's"; exit 1; fi
endef

check-eco-base: $(ECO_BASE_DIR)/final.def
	@$(call eco_base_check,$<)

# A changed copy and a missing file must fail
check-eco-base-selftest: $(ECO_BASE_DIR)/final.def
	@work=$$(mktemp -d); trap 'rm -rf $$work' EXIT; \
	sed '1s/$$/ /' $< > $$work/changed.def; \
	for case in changed missing; do \
	  if ( $(call eco_base_check,$$work/$$case.def) ) > $$work/$$case.log 2>&1; then \
	    echo "selftest: eco-base passed the $$case DEF but must fail"; exit 1; \
	  fi; \
	  echo "selftest: eco-base fails: $$(grep -m1 '^FAIL' $$work/$$case.log)"; \
	done

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The design file of the copy names the patched RTL and testbench
$(ECO_DESIGN): $(ECO_PATCHES) design.json $(DESIGN_FILES) $(wildcard tb/*)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb design.json $(ECO_SOURCES)/
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $(patch) &&) true
	sed -e 's|"rtl/|"$(ECO_SOURCES)/rtl/|' -e 's|"tb/|"$(ECO_SOURCES)/tb/|' $(ECO_SOURCES)/design.json > $@

eco-sources: $(ECO_DESIGN)

# The patched testbench on release 1.1's RTL, which keeps the old rule: the
# late-candidate run must fail there, and each failing check is listed
ECO_BENCH_BASE = $(ECO_BUILD)/bench_base

eco-bench-base: $(ECO_DESIGN)
	@status=0; $(MAKE) --no-print-directory bench-one RUN=test=late BENCH_DIR=$(ECO_BENCH_BASE) \
	  BENCH_FILES="$(addprefix $(ECO_SOURCES)/,$(BENCH_FILES))" > $(ECO_BENCH_BASE).log 2>&1 || status=$$?; \
	log=$(ECO_BENCH_BASE)/logs/test=late.log; \
	if [ $$status -eq 0 ] || ! grep -q '^BENCH FAIL' $$log; then \
	  echo "FAIL eco-bench-base: test=late passes on release 1.1's RTL"; exit 1; fi; \
	grep -E '^ERROR.*case .*expected' $$log | sed 's/^/  /'; \
	echo "PASS eco-bench-base: test=late fails on release 1.1's RTL: $$(grep -m1 '^BENCH FAIL' $$log)"

# Hand-worked cases of the patched reference model, inside the copy
eco-bench-model: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO_SOURCES) -f tb/bench.mk bench-model
	@echo "PASS eco-bench-model: the patched model passes its hand-worked cases"

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) DESIGN_FILES="$(ECO_DESIGN_FILES)"

# ------------------------------------------------------------------------------
# Netlist edit on the final database
# ------------------------------------------------------------------------------

ECO_EDIT_FILES = $(ECO_BASE_DIR)/final.def flow/late_candidate_eco.tcl flow/global_route.tcl \
                 flow/port_nets.tcl $(STAGE_FILES)

eco-layout: $(ECO_LAYOUT_DIR)/late_candidate.def

$(ECO_LAYOUT_DIR)/late_candidate.stamp: $(ECO_BASE_DIR)/final.def FORCE
	$(call stage_stamp,$@,$(ECO_EDIT_FILES),$(STAGE_SETTINGS) FILL_CELLS ANTENNA_DIODE ANTENNA_RATIO_MARGIN \
	  ROUTING_ADJUSTMENTS OR_SEED)

# The start is release 1.1's final database with the parasitics of its final
# DEF. The finish stage reads the result as the layout folder's eco.def.
$(ECO_LAYOUT_DIR)/late_candidate.def: $(ECO_LAYOUT_DIR)/late_candidate.stamp
	find $(ECO_LAYOUT_DIR) -mindepth 1 -maxdepth 1 ! -name late_candidate.stamp -exec rm -rf {} +
	mkdir -p $(ECO_LAYOUT_DIR)/results
	cp $(ECO_BASE_DIR)/results/6_final.odb $(ECO_LAYOUT_DIR)/results/5_eco_start.odb
	printf '%s\n' 'set ::clock_tree_built 1' 'source $(abspath $(SDC))' \
	  > $(ECO_LAYOUT_DIR)/results/5_eco_start.sdc
	$(ECO_MAKE) late-candidate-edit
	test -f $(ECO_LAYOUT_DIR)/results/5_eco.odb
	$(ECO_MAKE) late-candidate-def

late-candidate-edit:
	ECO_SPEF_SLOW=$(abspath $(ECO_BASE_DIR))/final_slow.spef ECO_SPEF_FAST=$(abspath $(ECO_BASE_DIR))/final_fast.spef \
	ECO_REPORT=$(abspath $(LAYOUT_DIR))/eco.rpt ECO_DRC_REPORT=$(abspath $(LAYOUT_DIR))/eco_drc.rpt \
	ECO_ANTENNA_REPORT=$(abspath $(LAYOUT_DIR))/eco_antennas.rpt \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/late_candidate_eco.tcl) RUN_LOG_NAME_STEM=5_eco

.PHONY: late-candidate-def
late-candidate-def:
	$(call write_stage_defs,5_eco)
	cp $(LAYOUT_DIR)/5_eco.def $(LAYOUT_DIR)/eco.def
	cp $(LAYOUT_DIR)/5_eco.def $(LAYOUT_DIR)/late_candidate.def

# ------------------------------------------------------------------------------
# Finish, views and own checks of the ECO layout
# ------------------------------------------------------------------------------

# Metal fill, GDS, netlist and parasitics as for release 1.1
eco-finish: $(ECO_LAYOUT_DIR)/late_candidate.def
	$(ECO_MAKE) finish

eco-views: eco-finish
	$(ECO_MAKE) views

eco-checks: eco-views
	$(ECO_MAKE) checks checks-selftest views-readback views-readback-selftest

# Close-up of the new gate, the register it feeds and the rerouted nets, from
# the routed ECO layout before metal fill
eco-picture: $(ECO_LAYOUT_DIR)/late_candidate.png

$(ECO_LAYOUT_DIR)/late_candidate.png: $(ECO_LAYOUT_DIR)/late_candidate.def scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_MARGIN=8 \
	PICTURE_INSTS='eco_late_gate u_window.compare_active$$_DFF_PP0_' \
	PICTURE_NETS="eco_input_active _15939_ _08277_" PICTURE_FILE=$@ \
	  openroad -gui -no_splash -exit scripts/eco_picture.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	test -s $@
