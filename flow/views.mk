# ==============================================================================
# views.mk    Hand-off views of the final layout and their read-back
# ==============================================================================

.PHONY: views views-readback views-readback-selftest datasheet-figures

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF_COPIES = .gds .def .v _slow.spef _fast.spef
HANDOFF_VIEWS  = $(addprefix $(HANDOFF_DIR)/$(HANDOFF_NAME),$(HANDOFF_COPIES) _powered.v .sdc \
                   _75.sdc _shift.sdc .lef _slow.lib _fast.lib)
HANDOFF_CHAINS = $(HANDOFF_DIR)/$(HANDOFF_NAME)_scan_chains.txt
VIEWS_FILES    = $(FINISH_OUTPUTS) flow/views.tcl $(STAGE_FILES)

views: $(HANDOFF_VIEWS) $(HANDOFF_CHAINS)

$(LAYOUT_DIR)/views.stamp: $(FINISH_OUTPUTS) FORCE
	$(call stage_stamp,$@,$(VIEWS_FILES),$(STAGE_SETTINGS))

# Each timing view is written in a session with its corner alone.
$(HANDOFF_VIEWS) &: $(LAYOUT_DIR)/views.stamp
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	$(foreach file,$(HANDOFF_COPIES),\
	  cp $(LAYOUT_DIR)/final$(file) $(HANDOFF_DIR)/$(HANDOFF_NAME)$(file);)
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) VIEW_STEP=abstract \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_abstract
	$(foreach corner,slow fast,HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) VIEW_STEP=timing \
	  $(LAYOUT_FLOW) run CORNERS=$(corner) RUN_SCRIPT=$(abspath flow/views.tcl) \
	  RUN_LOG_NAME_STEM=views_$(corner);)
	ls -l $(HANDOFF_VIEWS)

# The chain order is traced on the final layout, as the scan check traces it.
$(HANDOFF_CHAINS): $(HANDOFF_VIEWS) scripts/scan_chains.tcl
	@$(call run_check,scan-chains,$(READBACK_DIR)/scan_chains.log,\
	  CHAINS_DEF=$(HANDOFF_DIR)/$(HANDOFF_NAME).def CHAINS_LEFS="$(LAYOUT_LEFS)" \
	  CHAINS_FILE=$(READBACK_DIR)/scan_lengths.txt CHAINS_ORDER=$@ CHAINS_COUNT=$(SCAN_CHAIN_COUNT) \
	  openroad -no_splash -exit scripts/scan_chains.tcl)

# ------------------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------------------

READBACK_DIR         ?= build/readback/$(notdir $(HANDOFF_DIR))
READBACK_CASES        = $(READBACK_DIR)/selftest
READBACK_THREADS     ?= 4
READBACK_KIT_LEFS     = $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef
READBACK_KIT_LIBS     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
READBACK_CELLS_slow   = $(READBACK_KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
READBACK_CELLS_fast   = $(READBACK_KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
READBACK_SRAM         = $(CELLS_DIR)/$(LAYOUT_SRAM)_TT_1p8V_25C.lib
READBACK_VIEW         = $(HANDOFF_DIR)/$(HANDOFF_NAME)

# The output load of the port budgets, in pF
READBACK_LOAD         = 0.020

# A model port time may differ from the block's by this much. The models'
# tables start above the budgets' load and step coarsely in slew, so their
# times are extrapolated. Read-backs of one layout differed by up to 9.3 ps,
# and 20 ps stays well inside the 0.1 ns that the layout keeps for hold.
READBACK_TOLERANCE_PS = 20

# The resets are bounded by a maximum delay from their ports to the
# synchronizers, which the model turns into a recovery arc at the clock pin,
# so the two are not alike and are left out.
READBACK_SKIPPED      = rst_n ring_rst_n

# $(1) corner, $(2) LEF, $(3) Liberty of the block, $(4) folder of the tables
READBACK_MODEL = READBACK_LEFS="$(READBACK_KIT_LEFS) $(2)" READBACK_LIBS="$(READBACK_CELLS_$(1)) $(3)" \
                 READBACK_WRAPPER=$(READBACK_DIR)/wrapper.v READBACK_TOP=$(HANDOFF_NAME) \
                 READBACK_SDC=$(READBACK_DIR)/model.sdc READBACK_LOAD=$(READBACK_LOAD) \
                 READBACK_TABLE=$(4)/model_$(1).txt READBACK_SLEWS=$(4)/slews_$(1).txt \
                 openroad -no_splash -exit scripts/readback_model.tcl

# $(1) corner, $(2) model table, $(3) block table
READBACK_COMPARE = tclsh scripts/readback_compare.tcl $(1) $(READBACK_TOLERANCE_PS) $(2) $(3) \
                   "$(READBACK_SKIPPED)"

# $(1) LEF, $(2) GDS
READBACK_GDS = klayout -zz -rd lef=$(1) -rd gds=$(2) -r scripts/readback_gds.py

$(READBACK_DIR)/wrapper.v: $(HANDOFF_VIEWS) scripts/readback_wrapper.tcl
	mkdir -p $(@D)
	tclsh scripts/readback_wrapper.tcl $(READBACK_VIEW).v $(HANDOFF_NAME) $@

# The models are written without the driving cells, which name the slow
# library, so the block is timed from the same lines.
$(READBACK_DIR)/model.sdc: $(HANDOFF_VIEWS)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(READBACK_VIEW).sdc > $@

$(READBACK_DIR)/model_%.txt $(READBACK_DIR)/slews_%.txt: $(READBACK_DIR)/wrapper.v $(READBACK_DIR)/model.sdc \
                                                        scripts/readback_model.tcl
	$(call READBACK_MODEL,$*,$(READBACK_VIEW).lef,$(READBACK_VIEW)_$*.lib,$(READBACK_DIR)) \
	  > $(READBACK_DIR)/model_$*.log 2>&1 || { grep -m1 '^FAIL' $(READBACK_DIR)/model_$*.log; exit 1; }

# The block's own timing at one corner, from the final DEF and that
# corner's SPEF, with the wrapper's slews at its inputs
$(READBACK_DIR)/block_%.txt: $(READBACK_DIR)/slews_%.txt scripts/readback_block.tcl
	READBACK_LEFS="$(LAYOUT_LEFS)" READBACK_LIBS="$(READBACK_CELLS_$*) $(READBACK_SRAM)" \
	READBACK_DEF=$(READBACK_VIEW).def READBACK_SPEF=$(READBACK_VIEW)_$*.spef \
	READBACK_SDC=$(READBACK_DIR)/model.sdc READBACK_LOAD=$(READBACK_LOAD) READBACK_SLEWS=$< \
	READBACK_TABLE=$@.part openroad -no_splash -threads $(READBACK_THREADS) -exit scripts/readback_block.tcl \
	  > $(READBACK_DIR)/block_$*.log 2>&1 || { grep -m1 '^FAIL' $(READBACK_DIR)/block_$*.log; exit 1; }
	mv $@.part $@

READBACK_TABLES = $(foreach corner,slow fast,$(addprefix $(READBACK_DIR)/,model_$(corner).txt \
                    slews_$(corner).txt block_$(corner).txt))

views-readback: $(READBACK_TABLES)
	@$(call run_check,views-readback,$(READBACK_DIR)/compare_slow.log,$(call READBACK_COMPARE,slow,\
	  $(READBACK_DIR)/model_slow.txt,$(READBACK_DIR)/block_slow.txt))
	@$(call run_check,views-readback,$(READBACK_DIR)/compare_fast.log,$(call READBACK_COMPARE,fast,\
	  $(READBACK_DIR)/model_fast.txt,$(READBACK_DIR)/block_fast.txt))
	@sed -n '1,/^not compared/p' $(READBACK_DIR)/compare_slow.log
	@sed -n '2,/^not compared/p' $(READBACK_DIR)/compare_fast.log
	@$(call run_check,views-readback,$(READBACK_DIR)/gds.log,\
	  $(call READBACK_GDS,$(READBACK_VIEW).lef,$(READBACK_VIEW).gds))

# ------------------------------------------------------------------------------
# Read-back self-test
# ------------------------------------------------------------------------------

# Each broken copy must fail the read-back with its own message: a pin moved,
# the ground pin left out, a wider outline, met5 left open, an unknown line,
# the stock abstract, a missing GDS, a setup arc 0.1 ns late, a renamed pin,
# and a timing table unparsed or missing.
views-readback-selftest: $(READBACK_DIR)/model_slow.txt $(READBACK_DIR)/block_slow.txt
	rm -rf $(READBACK_CASES)
	mkdir -p $(READBACK_CASES)
	tclsh scripts/readback_cases.tcl $(READBACK_VIEW).lef $(READBACK_VIEW)_slow.lib \
	  $(READBACK_DIR)/model_slow.txt $(READBACK_CASES)
	cp $(LAYOUT_RESULTS)/6_abstract.lef $(READBACK_CASES)/stock.lef
	@$(call expect_failure,views-readback,$(READBACK_CASES)/pin_moved.log,\
	  $(call READBACK_GDS,$(READBACK_CASES)/pin_moved.lef,$(READBACK_VIEW).gds),pin pt0_in_data[5])
	@$(call expect_failure,views-readback,$(READBACK_CASES)/ground_missing.log,\
	  $(call READBACK_GDS,$(READBACK_CASES)/ground_missing.lef,$(READBACK_VIEW).gds),supply pin of use GROUND)
	@$(call expect_failure,views-readback,$(READBACK_CASES)/outline.log,\
	  $(call READBACK_GDS,$(READBACK_CASES)/outline.lef,$(READBACK_VIEW).gds),outline)
	@$(call expect_failure,views-readback,$(READBACK_CASES)/met5_open.log,\
	  $(call READBACK_GDS,$(READBACK_CASES)/met5_open.lef,$(READBACK_VIEW).gds),in gaps of the obstructions)
	@$(call expect_failure,views-readback,$(READBACK_CASES)/unparsed.log,\
	  $(call READBACK_GDS,$(READBACK_CASES)/unparsed.lef,$(READBACK_VIEW).gds),unparsed line)
	@$(call expect_failure,views-readback,$(READBACK_CASES)/stock.log,\
	  $(call READBACK_GDS,$(READBACK_CASES)/stock.lef,$(READBACK_VIEW).gds),obstruction on met2 over a pin)
	@$(call expect_failure,views-readback,$(READBACK_CASES)/gds_missing.log,\
	  $(call READBACK_GDS,$(READBACK_VIEW).lef,$(READBACK_CASES)/missing.gds),missing)
	@mkdir -p $(READBACK_CASES)/shifted $(READBACK_CASES)/renamed
	@$(call READBACK_MODEL,slow,$(READBACK_VIEW).lef,$(READBACK_CASES)/setup_shifted.lib,$(READBACK_CASES)/shifted) \
	  > $(READBACK_CASES)/shifted/model.log 2>&1
	@$(call expect_failure,views-readback,$(READBACK_CASES)/setup_shifted.log,$(call READBACK_COMPARE,slow,\
	  $(READBACK_CASES)/shifted/model_slow.txt,$(READBACK_DIR)/block_slow.txt),pt1_in_data[7] setup differs by +)
	@$(call expect_failure,views-readback,$(READBACK_CASES)/pin_renamed.log,$(call READBACK_MODEL,slow,\
	  $(READBACK_VIEW).lef,$(READBACK_CASES)/pin_renamed.lib,$(READBACK_CASES)/renamed),pins differ)
	@$(call expect_failure,views-readback,$(READBACK_CASES)/table_unparsed.log,$(call READBACK_COMPARE,slow,\
	  $(READBACK_CASES)/table_unparsed.txt,$(READBACK_DIR)/block_slow.txt),unparsed line)
	@$(call expect_failure,views-readback,$(READBACK_CASES)/table_missing.log,$(call READBACK_COMPARE,slow,\
	  $(READBACK_CASES)/missing.txt,$(READBACK_DIR)/block_slow.txt),missing)
	@echo "views-readback-selftest: PASS"

# ------------------------------------------------------------------------------
# Figures of the integration notes
# ------------------------------------------------------------------------------

# Pin loads, clock tree arcs, clock arrivals and port times, from the views,
# the read-back's model tables and the sign-off run's timing of mode func
DATASHEET_SIGNOFF ?= build/signoff/senna_spm

datasheet-figures: $(READBACK_DIR)/model_slow.txt $(READBACK_DIR)/model_fast.txt
	set -o pipefail; python3 scripts/datasheet_figures.py $(HANDOFF_DIR) $(READBACK_DIR) $(DATASHEET_SIGNOFF) \
	  | tee $(READBACK_DIR)/datasheet_figures.txt
