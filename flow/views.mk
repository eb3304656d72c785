# ==============================================================================
# views.mk    Hand-off views of the final layout and their read-back
# ==============================================================================

.PHONY: views views-readback views-readback-selftest datasheet-figures

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF_COPIES = .gds .def .v _slow.spef _fast.spef
HANDOFF_VIEWS  = $(addprefix $(HANDOFF_DIR)/$(HANDOFF_NAME),$(HANDOFF_COPIES) _powered.v .sdc \
                   _75.sdc _shift.sdc .lef _slow.lib _fast.lib _shift_slow.lib _shift_fast.lib)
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
	$(foreach corner,slow fast,HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) VIEW_STEP=timing VIEW_MODE=func \
	  $(LAYOUT_FLOW) run CORNERS=$(corner) RUN_SCRIPT=$(abspath flow/views.tcl) \
	  RUN_LOG_NAME_STEM=views_$(corner);)
	$(foreach corner,slow fast,HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) VIEW_STEP=timing VIEW_MODE=shift \
	  $(LAYOUT_FLOW) run CORNERS=$(corner) RUN_SCRIPT=$(abspath flow/views.tcl) \
	  RUN_LOG_NAME_STEM=views_shift_$(corner);)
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

# Files of mode shift carry its name, those of mode func none.
READBACK_SUFFIX_func  =
READBACK_SUFFIX_shift = _shift

# In mode func the resets are bounded by a maximum delay from their ports to
# the synchronizers, which the model turns into a recovery arc at the clock
# pin, so the two are not alike and are left out. Mode shift bypasses the
# synchronizers and gives the resets input delays on clk like any other
# input, so they are compared there, but for rst_n. Its path runs through
# the reset bypass mux, whose output slew the model's timer and OpenROAD's
# set 58 ps apart at ss (0.141 against 0.199 ns), so rst_n's setup in mode
# shift reads 27 ps apart on a path with about 30 ns of slack.
READBACK_SKIPPED_func  = rst_n ring_rst_n
READBACK_SKIPPED_shift = rst_n

# $(1) mode, $(2) corner, $(3) LEF, $(4) Liberty of the block, $(5) folder of the tables
READBACK_MODEL = READBACK_MODE=$(1) READBACK_LEFS="$(READBACK_KIT_LEFS) $(3)" \
                 READBACK_LIBS="$(READBACK_CELLS_$(2)) $(4)" READBACK_TOP=$(HANDOFF_NAME) \
                 READBACK_WRAPPER=$(READBACK_DIR)/wrapper$(READBACK_SUFFIX_$(1)).v \
                 READBACK_SDC=$(READBACK_DIR)/model$(READBACK_SUFFIX_$(1)).sdc READBACK_LOAD=$(READBACK_LOAD) \
                 READBACK_TABLE=$(5)/model$(READBACK_SUFFIX_$(1))_$(2).txt \
                 READBACK_SLEWS=$(5)/slews$(READBACK_SUFFIX_$(1))_$(2).txt \
                 openroad -no_splash -exit scripts/readback_model.tcl

# The block's own timing in one mode at one corner, from the final DEF and
# that corner's SPEF, with the wrapper's slews at its inputs.
# $(1) mode, $(2) corner, $(3) table
READBACK_BLOCK = READBACK_MODE=$(1) READBACK_LEFS="$(LAYOUT_LEFS)" \
                 READBACK_LIBS="$(READBACK_CELLS_$(2)) $(READBACK_SRAM)" \
                 READBACK_DEF=$(READBACK_VIEW).def READBACK_SPEF=$(READBACK_VIEW)_$(2).spef \
                 READBACK_SDC=$(READBACK_DIR)/model$(READBACK_SUFFIX_$(1)).sdc READBACK_LOAD=$(READBACK_LOAD) \
                 READBACK_SLEWS=$(READBACK_DIR)/slews$(READBACK_SUFFIX_$(1))_$(2).txt READBACK_TABLE=$(3) \
                 openroad -no_splash -threads $(READBACK_THREADS) -exit scripts/readback_block.tcl

# $(1) mode, $(2) corner, $(3) model table, $(4) block table
READBACK_COMPARE = tclsh scripts/readback_compare.tcl $(1) $(2) $(READBACK_TOLERANCE_PS) $(3) $(4) \
                   "$(READBACK_SKIPPED_$(1))"

# $(1) LEF, $(2) GDS
READBACK_GDS = klayout -zz -rd lef=$(1) -rd gds=$(2) -r scripts/readback_gds.py

# The reference of the powered netlist is the final DEF, which sign-off reads
# and the GDS is streamed from. It holds every cell with its supply pins,
# where the final Verilog has neither taps nor antenna diodes nor supplies.
# $(1) powered netlist
READBACK_POWERED = READBACK_LEFS="$(LAYOUT_LEFS)" READBACK_DEF=$(LAYOUT_DIR)/final.def READBACK_NETLIST=$(1) \
                   openroad -no_splash -exit scripts/readback_powered.tcl

$(READBACK_DIR)/wrapper.v: $(HANDOFF_VIEWS) scripts/readback_wrapper.tcl
	mkdir -p $(@D)
	tclsh scripts/readback_wrapper.tcl $(READBACK_VIEW).v $(HANDOFF_NAME) $@ func

$(READBACK_DIR)/wrapper_shift.v: $(HANDOFF_VIEWS) scripts/readback_wrapper.tcl
	mkdir -p $(@D)
	tclsh scripts/readback_wrapper.tcl $(READBACK_VIEW).v $(HANDOFF_NAME) $@ shift

# The models are written without the driving cells, which name the slow
# library, so the block is timed from the same lines.
$(READBACK_DIR)/model.sdc: $(HANDOFF_VIEWS)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(READBACK_VIEW).sdc > $@

$(READBACK_DIR)/model_shift.sdc: $(HANDOFF_VIEWS)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(READBACK_VIEW)_shift.sdc > $@

$(READBACK_DIR)/model_%.txt $(READBACK_DIR)/slews_%.txt: $(READBACK_DIR)/wrapper.v $(READBACK_DIR)/model.sdc \
                                                        scripts/readback_model.tcl
	$(call READBACK_MODEL,func,$*,$(READBACK_VIEW).lef,$(READBACK_VIEW)_$*.lib,$(READBACK_DIR)) \
	  > $(READBACK_DIR)/model_$*.log 2>&1 || { grep -m1 '^FAIL' $(READBACK_DIR)/model_$*.log; exit 1; }

$(READBACK_DIR)/model_shift_%.txt $(READBACK_DIR)/slews_shift_%.txt: $(READBACK_DIR)/wrapper_shift.v \
                                                                    $(READBACK_DIR)/model_shift.sdc \
                                                                    scripts/readback_model.tcl
	$(call READBACK_MODEL,shift,$*,$(READBACK_VIEW).lef,$(READBACK_VIEW)_shift_$*.lib,$(READBACK_DIR)) \
	  > $(READBACK_DIR)/model_shift_$*.log 2>&1 || { grep -m1 '^FAIL' $(READBACK_DIR)/model_shift_$*.log; exit 1; }

$(READBACK_DIR)/block_%.txt: $(READBACK_DIR)/slews_%.txt scripts/readback_block.tcl
	$(call READBACK_BLOCK,func,$*,$@.part) \
	  > $(READBACK_DIR)/block_$*.log 2>&1 || { grep -m1 '^FAIL' $(READBACK_DIR)/block_$*.log; exit 1; }
	mv $@.part $@

$(READBACK_DIR)/block_shift_%.txt: $(READBACK_DIR)/slews_shift_%.txt scripts/readback_block.tcl
	$(call READBACK_BLOCK,shift,$*,$@.part) \
	  > $(READBACK_DIR)/block_shift_$*.log 2>&1 || { grep -m1 '^FAIL' $(READBACK_DIR)/block_shift_$*.log; exit 1; }
	mv $@.part $@

READBACK_MODES  = func shift
READBACK_TABLES = $(foreach mode,$(READBACK_MODES),$(foreach corner,slow fast,\
                    $(addprefix $(READBACK_DIR)/,$(addsuffix $(READBACK_SUFFIX_$(mode))_$(corner).txt,model slews block))))

# Every check runs before the result, so that one failure does not hide the
# others.
views-readback: $(READBACK_TABLES)
	@failed=0; \
	$(foreach mode,$(READBACK_MODES),$(foreach corner,slow fast,\
	  { $(call run_check,views-readback,$(READBACK_DIR)/compare$(READBACK_SUFFIX_$(mode))_$(corner).log,\
	    $(call READBACK_COMPARE,$(mode),$(corner),\
	    $(READBACK_DIR)/model$(READBACK_SUFFIX_$(mode))_$(corner).txt,\
	    $(READBACK_DIR)/block$(READBACK_SUFFIX_$(mode))_$(corner).txt)); } || failed=1;)) \
	head -1 $(READBACK_DIR)/compare_slow.log; \
	grep -h -E '^(func|shift) +(slow|fast) ' $(addprefix $(READBACK_DIR)/,compare_slow.log compare_fast.log \
	  compare_shift_slow.log compare_shift_fast.log); \
	grep -h '^not compared' $(READBACK_DIR)/compare_slow.log $(READBACK_DIR)/compare_shift_slow.log; \
	{ $(call run_check,views-readback,$(READBACK_DIR)/gds.log,\
	  $(call READBACK_GDS,$(READBACK_VIEW).lef,$(READBACK_VIEW).gds)); } || failed=1; \
	{ $(call run_check,views-readback,$(READBACK_DIR)/powered.log,\
	  $(call READBACK_POWERED,$(READBACK_VIEW)_powered.v)); } || failed=1; \
	exit $$failed

# ------------------------------------------------------------------------------
# Read-back self-test
# ------------------------------------------------------------------------------

# Each broken copy must fail the read-back with its own message: a pin moved,
# the ground pin left out, a wider outline, met5 left open, an unknown line,
# the stock abstract, a missing GDS, a setup arc 0.1 ns late, a renamed pin,
# a timing table unparsed or missing. In the model of mode shift: a setup arc
# 0.1 ns late, a pin left out, a bus bit without timing and the whole model
# missing. In the powered netlist: a pin on another net, a cell's and an
# SRAM's supply pin on the other rail, a cell left out, a cell added and the
# whole netlist missing.
views-readback-selftest: $(READBACK_DIR)/model_slow.txt $(READBACK_DIR)/block_slow.txt \
                         $(READBACK_DIR)/model_shift_slow.txt $(READBACK_DIR)/block_shift_slow.txt
	rm -rf $(READBACK_CASES)
	mkdir -p $(READBACK_CASES)
	tclsh scripts/readback_cases.tcl $(READBACK_VIEW).lef $(READBACK_VIEW)_slow.lib $(READBACK_VIEW)_shift_slow.lib \
	  $(READBACK_DIR)/model_slow.txt $(READBACK_VIEW)_powered.v $(READBACK_CASES)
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
	@$(call READBACK_MODEL,func,slow,$(READBACK_VIEW).lef,$(READBACK_CASES)/setup_shifted.lib,$(READBACK_CASES)/shifted) \
	  > $(READBACK_CASES)/shifted/model.log 2>&1
	@$(call expect_failure,views-readback,$(READBACK_CASES)/setup_shifted.log,$(call READBACK_COMPARE,func,slow,\
	  $(READBACK_CASES)/shifted/model_slow.txt,$(READBACK_DIR)/block_slow.txt),pt1_in_data[7] setup differs by +)
	@$(call expect_failure,views-readback,$(READBACK_CASES)/pin_renamed.log,$(call READBACK_MODEL,func,slow,\
	  $(READBACK_VIEW).lef,$(READBACK_CASES)/pin_renamed.lib,$(READBACK_CASES)/renamed),pins differ)
	@$(call expect_failure,views-readback,$(READBACK_CASES)/table_unparsed.log,$(call READBACK_COMPARE,func,slow,\
	  $(READBACK_CASES)/table_unparsed.txt,$(READBACK_DIR)/block_slow.txt),unparsed line)
	@$(call expect_failure,views-readback,$(READBACK_CASES)/table_missing.log,$(call READBACK_COMPARE,func,slow,\
	  $(READBACK_CASES)/missing.txt,$(READBACK_DIR)/block_slow.txt),missing)
	@mkdir -p $(READBACK_CASES)/shift_shifted $(READBACK_CASES)/shift_pin $(READBACK_CASES)/shift_bit \
	  $(READBACK_CASES)/shift_model
	@$(call READBACK_MODEL,shift,slow,$(READBACK_VIEW).lef,$(READBACK_CASES)/shift_setup_shifted.lib,$(READBACK_CASES)/shift_shifted) \
	  > $(READBACK_CASES)/shift_shifted/model.log 2>&1
	@$(call expect_failure,views-readback,$(READBACK_CASES)/shift_setup_shifted.log,$(call READBACK_COMPARE,shift,slow,\
	  $(READBACK_CASES)/shift_shifted/model_shift_slow.txt,$(READBACK_DIR)/block_shift_slow.txt),scan_in[3] setup differs by +)
	@$(call expect_failure,views-readback,$(READBACK_CASES)/shift_pin_missing.log,$(call READBACK_MODEL,shift,slow,\
	  $(READBACK_VIEW).lef,$(READBACK_CASES)/shift_pin_missing.lib,$(READBACK_CASES)/shift_pin),LEF only: ring_rst_n)
	@$(call READBACK_MODEL,shift,slow,$(READBACK_VIEW).lef,$(READBACK_CASES)/shift_bit_untimed.lib,$(READBACK_CASES)/shift_bit) \
	  > $(READBACK_CASES)/shift_bit/model.log 2>&1
	@$(call expect_failure,views-readback,$(READBACK_CASES)/shift_bit_untimed.log,$(call READBACK_COMPARE,shift,slow,\
	  $(READBACK_CASES)/shift_bit/model_shift_slow.txt,$(READBACK_DIR)/block_shift_slow.txt),scan_out[5] early is none in the model)
	@$(call expect_failure,views-readback,$(READBACK_CASES)/shift_model_missing.log,$(call READBACK_MODEL,shift,slow,\
	  $(READBACK_VIEW).lef,$(READBACK_CASES)/missing.lib,$(READBACK_CASES)/shift_model),missing)
	@$(call expect_failure,views-readback,$(READBACK_CASES)/powered_connection.log,\
	  $(call READBACK_POWERED,$(READBACK_CASES)/powered_connection.v),connections differ from the layout)
	@$(call expect_failure,views-readback,$(READBACK_CASES)/powered_cell_supply.log,\
	  $(call READBACK_POWERED,$(READBACK_CASES)/powered_cell_supply.v),/VNB (use GROUND) on VDD)
	@$(call expect_failure,views-readback,$(READBACK_CASES)/powered_sram_supply.log,\
	  $(call READBACK_POWERED,$(READBACK_CASES)/powered_sram_supply.v),u_macro/vccd1 (use POWER) on VSS)
	@$(call expect_failure,views-readback,$(READBACK_CASES)/powered_cell_missing.log,\
	  $(call READBACK_POWERED,$(READBACK_CASES)/powered_cell_missing.v),layout cells missing from the powered netlist)
	@$(call expect_failure,views-readback,$(READBACK_CASES)/powered_cell_extra.log,\
	  $(call READBACK_POWERED,$(READBACK_CASES)/powered_cell_extra.v),not in the layout)
	@$(call expect_failure,views-readback,$(READBACK_CASES)/powered_missing.log,\
	  $(call READBACK_POWERED,$(READBACK_CASES)/missing.v),missing)
	@echo "views-readback-selftest: PASS"

# ------------------------------------------------------------------------------
# Figures of the integration notes
# ------------------------------------------------------------------------------

# Pin loads, clock tree arcs, clock arrivals and port times, from the views,
# the read-back's model tables of both modes and the sign-off run's timing of
# mode func
DATASHEET_SIGNOFF ?= build/signoff/senna_spm

datasheet-figures: $(addprefix $(READBACK_DIR)/,model_slow.txt model_fast.txt model_shift_slow.txt \
                     model_shift_fast.txt)
	set -o pipefail; python3 scripts/datasheet_figures.py $(HANDOFF_DIR) $(READBACK_DIR) $(DATASHEET_SIGNOFF) \
	  | tee $(READBACK_DIR)/datasheet_figures.txt
