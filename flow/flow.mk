# ==============================================================================
# flow.mk    Layout targets through placement
# ==============================================================================

FLOW_HOME  ?= /opt/orfs/flow
LAYOUT_DIR ?= build/layout
NETLIST    ?= build/synth/senna_spm.v
SDC        ?= constraints/flow.sdc
CELLS_DIR  ?= build/cells

LAYOUT_RESULTS = $(LAYOUT_DIR)/results
LAYOUT_CONFIG  = flow/config.mk
LAYOUT_SRAM    = sky130_sram_2kbyte_1rw1r_32x512_8
PLATFORM_LEF   = $(FLOW_HOME)/platforms/sky130hd/lef
LAYOUT_LEFS    = $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
                 $(CELLS_DIR)/$(LAYOUT_SRAM).lef

# The flow keeps its own folders under LAYOUT_DIR. Synthesis runs outside it,
# so make is told that the flow's copies of its netlist and SDC are never
# stale, or each call would rerun synthesis from the RTL.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
              WORK_HOME=$(abspath $(LAYOUT_DIR)) \
              RESULTS_DIR=$(abspath $(LAYOUT_RESULTS)) \
              LOG_DIR=$(abspath $(LAYOUT_DIR)/logs) \
              OBJECTS_DIR=$(abspath $(LAYOUT_DIR)/objects) \
              REPORTS_DIR=$(abspath $(LAYOUT_DIR)/reports) \
              NETLIST=$(abspath $(NETLIST)) \
              SDC=$(abspath $(SDC)) \
              CELLS_DIR=$(abspath $(CELLS_DIR)) \
              -o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.v \
              -o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.sdc

LAYOUT_CELL_FILES = $(CELLS_DIR)/dont_use.txt $(CELLS_DIR)/$(LAYOUT_SRAM).lef \
                    $(CELLS_DIR)/$(LAYOUT_SRAM)_TT_1p8V_25C.lib

# Each stage's layout is kept as DEF, the form that other tools read.
define write_stage_defs
	$(LAYOUT_FLOW) $(foreach stage,$(1),$(stage).odb.def)
	$(foreach stage,$(1),mv $(LAYOUT_RESULTS)/$(stage).odb.def $(LAYOUT_DIR)/$(stage).def;)
endef

.PHONY: floorplan place place-report check-floorplan check-floorplan-selftest early layout-picture

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

floorplan: $(LAYOUT_DIR)/floorplan.def

$(LAYOUT_DIR)/floorplan.def: $(NETLIST) $(SDC) $(LAYOUT_CELL_FILES) $(LAYOUT_CONFIG) \
                             flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_insert.tcl \
                             flow/post_floorplan.tcl flow/sram_drivers.tcl flow/port_registers.tcl
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/[1-6]_*
	cp $(NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth do-floorplan
	$(call write_stage_defs,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan)
	cp $(LAYOUT_DIR)/2_floorplan.def $@

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

place: $(LAYOUT_DIR)/placed.def

$(LAYOUT_DIR)/placed.def: $(LAYOUT_DIR)/floorplan.def flow/scan_stitch.tcl flow/padding.tcl
	rm -f $(LAYOUT_RESULTS)/[3-6]_*
	$(LAYOUT_FLOW) do-place
	$(call write_stage_defs,3_3_place_gp 3_4_place_resized 3_place)
	cp $(LAYOUT_DIR)/3_place.def $@

# Timing at both corners and a global route estimate, in reports/
place-report: $(LAYOUT_DIR)/placed.def
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=place_report

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

CHECK_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER DIE_AREA CORE_AREA MACRO_PLACE_HALO \
                 SRAM_MASTER SRAM_COLUMN_GAP SCAN_CHAINS SCAN_COLUMN_WIDTH

# The settings are read back from the flow, so the check sees what it ran.
$(LAYOUT_DIR)/settings.txt: $(LAYOUT_CONFIG)
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_FLOW) $(addprefix print-,$(CHECK_SETTINGS)) > $@.part
	mv $@.part $@

CHECK_FLOORPLAN = CHECK_DEF=$(1) CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_SETTINGS=$(LAYOUT_DIR)/settings.txt \
                  openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/settings.txt
	$(call CHECK_FLOORPLAN,$(LAYOUT_DIR)/placed.def)

# Each altered copy of the placed layout breaks one target and must fail.
SELFTEST_DIR = $(LAYOUT_DIR)/selftest

check-floorplan-selftest: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/settings.txt
	rm -rf $(SELFTEST_DIR)
	mkdir -p $(SELFTEST_DIR)
	CHECK_DEF=$(LAYOUT_DIR)/placed.def CHECK_LEFS="$(LAYOUT_LEFS)" SELFTEST_DIR=$(SELFTEST_DIR) \
	  openroad -no_splash -exit scripts/check_floorplan_cases.tcl > $(SELFTEST_DIR)/cases.log 2>&1
	for expect in $(SELFTEST_DIR)/*.expect; do \
	  name=$$(basename $$expect .expect); \
	  if $(call CHECK_FLOORPLAN,$(SELFTEST_DIR)/$$name.def) > $(SELFTEST_DIR)/$$name.log 2>&1; then \
	    echo "selftest: $$name passed the check but must fail"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$(cat $$expect)" $(SELFTEST_DIR)/$$name.log || \
	    { echo "selftest: $$name failed without a FAIL $$(cat $$expect) line"; exit 1; }; \
	  echo "selftest: $$name fails: $$(grep -m1 '^FAIL' $(SELFTEST_DIR)/$$name.log)"; \
	done

early: $(LAYOUT_DIR)/placed.def
	signoff run signoff/senna_spm.toml --early $(LAYOUT_DIR)/placed.def
	signoff run signoff/senna_spm_100.toml --early $(LAYOUT_DIR)/placed.def --out build/signoff/early_100

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

layout-picture: $(LAYOUT_DIR)/placed.png

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_FILE=$@ \
	  openroad -no_splash -exit scripts/layout_picture.tcl

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

$(LAYOUT_DIR)/placed.v: $(LAYOUT_DIR)/placed.def scripts/write_netlist.tcl
	NETLIST_DEF=$< NETLIST_LEFS="$(LAYOUT_LEFS)" NETLIST_FILE=$@ \
	  openroad -no_splash -exit scripts/write_netlist.tcl

# ------------------------------------------------------------------------------
# Stages behind placement
# ------------------------------------------------------------------------------

HANDOFF_DIR    ?= build/handoff
HANDOFF_NAME    = senna_spm
LAYOUT_REPORTS  = $(LAYOUT_DIR)/reports

.PHONY: cts route finish route-picture FORCE
FORCE:

# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds their checksums and the flow's settings of the stage, and is
# rewritten only when these differ. $(1) is the stamp, $(2) the files and $(3)
# the settings, and $(4) any settings of this file.
define stage_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && $(LAYOUT_FLOW) $(addprefix print-,$(3)) && echo '$(4)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; \
	 else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# Each stage starts from the DEF of the one before, read into the flow's
# results under the stem $(2), with an SDC that reads the project's. Behind the
# tree ($(3) = 1) the clocks are propagated.
define stage_from_def
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/$(2).odb
	STAGE_DEF=$(abspath $(1)) STAGE_DB=$(abspath $(LAYOUT_RESULTS))/$(2).odb \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/stage_db.tcl) RUN_LOG_NAME_STEM=$(2)_from_def
	test -f $(LAYOUT_RESULTS)/$(2).odb
	printf '%s\n' $(if $(3),'set ::clock_tree_built 1') 'source $(abspath $(SDC))' \
	  > $(LAYOUT_RESULTS)/$(2).sdc
endef

STAGE_FILES    = flow/stage_db.tcl flow/stage_setup.tcl flow/padding.tcl flow/modes.tcl \
                 flow/cells.tcl flow/static_nets.tcl flow/port_buffers.tcl $(wildcard constraints/*.sdc) \
                 $(LAYOUT_CELL_FILES) $(LAYOUT_TOOL_TCL)
STAGE_SETTINGS = CORNERS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS MIN_ROUTING_LAYER \
                 MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
                 MATCH_CELL_FOOTPRINT NUM_CORES STATIC_PORTS STATIC_NET_SPAN STATIC_NET_DRIVE \
                 PORT_BUFFER

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

CTS_FILES    = $(LAYOUT_DIR)/placed.def flow/clock_builder.tcl flow/cts.tcl flow/spare_cells.tcl $(STAGE_FILES)
CTS_SETTINGS = $(STAGE_SETTINGS) CTS_ARGS SKIP_CTS_REPAIR_TIMING PRE_CTS_TCL POST_CTS_TCL SPARE_GROUP \
               SPARE_TIE SPARE_PITCH SPARE_EDGE SPARE_REACH

cts: $(LAYOUT_DIR)/cts.def

$(LAYOUT_DIR)/cts.stamp: FORCE
	@test -f $(LAYOUT_DIR)/placed.def || $(MAKE) --no-print-directory place
	$(call stage_stamp,$@,$(CTS_FILES),$(CTS_SETTINGS))

$(LAYOUT_DIR)/cts.def: $(LAYOUT_DIR)/cts.stamp
	rm -f $(LAYOUT_RESULTS)/[4-6]_* $(LAYOUT_REPORTS)/[4-6]_* $(LAYOUT_REPORTS)/cts_* \
	  $(LAYOUT_REPORTS)/grt_* $(LAYOUT_REPORTS)/drt_* $(LAYOUT_REPORTS)/final_* \
	  $(LAYOUT_REPORTS)/congestion*
	$(call stage_from_def,$(LAYOUT_DIR)/placed.def,3_place)
	$(LAYOUT_FLOW) do-cts
	$(call write_stage_defs,4_cts)
	cp $(LAYOUT_DIR)/4_cts.def $@

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

ROUTE_FILES    = $(LAYOUT_DIR)/cts.def flow/global_route.tcl flow/port_nets.tcl flow/antennas.tcl \
                 $(STAGE_FILES)
ROUTE_SETTINGS = $(STAGE_SETTINGS) PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL ROUTING_ADJUSTMENTS \
                 GLOBAL_ROUTE_ARGS MAX_REPAIR_ANTENNAS_ITER_GRT ANTENNA_DIODE ANTENNA_RATIO_MARGIN \
                 FINAL_SLEW_MARGIN FINAL_CAP_MARGIN \
                 ROUTE_SLACK_FLOOR PRE_DETAIL_ROUTE_TCL DETAILED_ROUTE_ARGS \
                 MAX_REPAIR_ANTENNAS_ITER_DRT FILL_CELLS

route: $(LAYOUT_DIR)/routed.def $(LAYOUT_DIR)/routed.png

$(LAYOUT_DIR)/route.stamp: $(LAYOUT_DIR)/cts.def FORCE
	$(call stage_stamp,$@,$(ROUTE_FILES),$(ROUTE_SETTINGS))

# Global routing stops on overflow, and its hook stops on setup slack below
# the floor, so detailed routing starts only from a clean global route.
$(LAYOUT_DIR)/routed.def: $(LAYOUT_DIR)/route.stamp
	rm -f $(LAYOUT_RESULTS)/[5-6]_* $(LAYOUT_REPORTS)/[5-6]_* $(LAYOUT_REPORTS)/grt_* \
	  $(LAYOUT_REPORTS)/drt_* $(LAYOUT_REPORTS)/final_* $(LAYOUT_REPORTS)/congestion*
	$(call stage_from_def,$(LAYOUT_DIR)/cts.def,4_cts,1)
	$(LAYOUT_FLOW) do-5_1_grt
	$(call write_stage_defs,5_1_grt)
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_stage_defs,5_route)
	cp $(LAYOUT_DIR)/5_route.def $@

route-picture: $(LAYOUT_DIR)/routed.png

$(LAYOUT_DIR)/routed.png: $(LAYOUT_DIR)/routed.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_FILE=$@ \
	  openroad -no_splash -exit scripts/layout_picture.tcl

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The kit's rules from its calibre data, with maximum RC at the slow corner and
# minimum at the fast one. The router's own extraction read a third less
# capacitance on long nets than these rules give in OpenROAD, so parasitics
# come from OpenROAD. The cuts take the kit's resistances, in ohms.
PDK_ROOT        ?= /opt/pdk
RC_RULES_DIR     = $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_RULES_SLOW    = $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RC_RULES_FAST    = $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre
VIA_RESISTANCES  = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
EXTRACT_THREADS ?= 8

# $(1) is the DEF, $(2) the stem of the two SPEF files
define extract_corners
	$(foreach corner,slow fast,EXTRACT_DEF=$(1) EXTRACT_LEFS="$(LAYOUT_LEFS)" \
	  EXTRACT_RULES=$(RC_RULES_$(call upper,$(corner))) EXTRACT_SPEF=$(2)_$(corner).spef \
	  VIA_RESISTANCES="$(VIA_RESISTANCES)" \
	  openroad -no_splash -threads $(EXTRACT_THREADS) -exit flow/extract.tcl > $(2)_$(corner).log 2>&1 && \
	  test -s $(2)_$(corner).spef &&) true
endef
upper = $(if $(filter slow,$(1)),SLOW,FAST)

# ------------------------------------------------------------------------------
# ECO on the routed layout
# ------------------------------------------------------------------------------

# Each round extracts the layout, lists the pins that miss a slew,
# capacitance or fanout limit at ss, and repairs them and any timing miss,
# with only the touched nets routed again. A layout without misses passes a
# round unchanged.
ECO_FILES    = $(LAYOUT_DIR)/routed.def flow/eco.tcl flow/eco_misses.tcl flow/extract.tcl \
               flow/global_route.tcl flow/port_nets.tcl $(STAGE_FILES)
ECO_SETTINGS = $(STAGE_SETTINGS) ECO_BUFFER FILL_CELLS ANTENNA_DIODE ANTENNA_RATIO_MARGIN \
               ROUTING_ADJUSTMENTS OR_SEED
ECO_DIR      = $(LAYOUT_DIR)/eco
MISSES_LIBS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
               $(CELLS_DIR)/$(LAYOUT_SRAM)_TT_1p8V_25C.lib

# $(1) is the round, $(2) the DEF that it starts from
define eco_round
	$(call extract_corners,$(2),$(ECO_DIR)/round$(1))
	MISSES_DEF=$(2) MISSES_LEFS="$(LAYOUT_LEFS)" MISSES_LIBS="$(MISSES_LIBS)" MISSES_SDC=$(SDC) \
	MISSES_SPEF=$(ECO_DIR)/round$(1)_slow.spef MISSES_FILE=$(ECO_DIR)/round$(1)_misses.txt \
	  openroad -no_splash -threads $(EXTRACT_THREADS) -exit flow/eco_misses.tcl \
	  > $(ECO_DIR)/round$(1)_misses.log 2>&1 || { tail -20 $(ECO_DIR)/round$(1)_misses.log; exit 1; }
	test -f $(ECO_DIR)/round$(1)_misses.txt
	$(call stage_from_def,$(2),5_route,1)
	ECO_SPEF_SLOW=$(abspath $(ECO_DIR))/round$(1)_slow.spef ECO_SPEF_FAST=$(abspath $(ECO_DIR))/round$(1)_fast.spef \
	ECO_MISSES=$(abspath $(ECO_DIR))/round$(1)_misses.txt \
	ECO_REPORT=$(abspath $(ECO_DIR))/round$(1).rpt ECO_DRC_REPORT=$(abspath $(ECO_DIR))/round$(1)_drc.rpt \
	ECO_ANTENNA_REPORT=$(abspath $(ECO_DIR))/round$(1)_antennas.rpt \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_round$(1)
	test -f $(LAYOUT_RESULTS)/5_eco.odb
	$(call write_stage_defs,5_eco)
	mv $(LAYOUT_DIR)/5_eco.def $(ECO_DIR)/round$(1).def
	rm -f $(LAYOUT_RESULTS)/5_eco.odb
endef

.PHONY: eco
eco: $(LAYOUT_DIR)/eco.def

$(LAYOUT_DIR)/eco.stamp: $(LAYOUT_DIR)/routed.def FORCE
	$(call stage_stamp,$@,$(ECO_FILES),$(ECO_SETTINGS),$(RC_RULES_SLOW) $(RC_RULES_FAST) $(VIA_RESISTANCES))

$(LAYOUT_DIR)/eco.def: $(LAYOUT_DIR)/eco.stamp
	rm -rf $(ECO_DIR) $(LAYOUT_RESULTS)/5_eco* $(LAYOUT_RESULTS)/6_* $(LAYOUT_REPORTS)/6_* \
	  $(LAYOUT_REPORTS)/final_*
	mkdir -p $(ECO_DIR)
	$(call eco_round,1,$(LAYOUT_DIR)/routed.def)
	$(call eco_round,2,$(ECO_DIR)/round1.def)
	cp $(ECO_DIR)/round2.def $@

# ------------------------------------------------------------------------------
# Fill, GDS, netlist and parasitics
# ------------------------------------------------------------------------------

FINISH_FILES    = $(LAYOUT_DIR)/eco.def flow/parasitics.tcl flow/extract.tcl scripts/gds_pins.py \
                  $(STAGE_FILES)
FINISH_SETTINGS = $(STAGE_SETTINGS) USE_FILL FILL_CONFIG GDS_FILES KLAYOUT_TECH_FILE
FINISH_OUTPUTS  = $(addprefix $(LAYOUT_DIR)/final,.def .gds .v _slow.spef _fast.spef)

# The platform's technology file streams metal fill to layers that no deck
# reads, so a copy maps it to the kit's fill layers.
FILL_LOWER  = 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';
FILL_UPPER  = 'met4.FILL : 51/28';'met5.FILL : 59/28';
FILL_LAYERS = $(FILL_LOWER)$(FILL_UPPER)
LAYOUT_LYT  = $(LAYOUT_DIR)/objects/fill_layers.lyt

finish: $(FINISH_OUTPUTS)

$(LAYOUT_DIR)/finish.stamp: $(LAYOUT_DIR)/eco.def FORCE
	$(call stage_stamp,$@,$(FINISH_FILES),$(FINISH_SETTINGS),$(RC_RULES_SLOW) $(RC_RULES_FAST) $(VIA_RESISTANCES))

$(FINISH_OUTPUTS) &: $(LAYOUT_DIR)/finish.stamp
	rm -f $(LAYOUT_RESULTS)/6_* $(LAYOUT_REPORTS)/6_* $(LAYOUT_REPORTS)/final_*
	$(call stage_from_def,$(LAYOUT_DIR)/eco.def,5_route,1)
	$(LAYOUT_FLOW) do-finish
	mkdir -p $(dir $(LAYOUT_LYT))
	sed "s|layer_map('areaid.analog|layer_map($(FILL_LAYERS)'areaid.analog|" \
	  $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt > $(LAYOUT_LYT)
	$(LAYOUT_FLOW) do-gds KLAYOUT_TECH_FILE=$(abspath $(LAYOUT_LYT))
	klayout -zz -rd input=$(LAYOUT_RESULTS)/6_final.gds -rd output=$(LAYOUT_DIR)/final.gds \
	  -rd top=$(HANDOFF_NAME) -r scripts/gds_pins.py
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_DIR)/final.def
	cp $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_DIR)/final.v
	$(call extract_corners,$(LAYOUT_DIR)/final.def,$(LAYOUT_DIR)/final)
	SPEF_SLOW=$(abspath $(LAYOUT_DIR))/final_slow.spef \
	SPEF_FAST=$(abspath $(LAYOUT_DIR))/final_fast.spef \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/parasitics.tcl) RUN_LOG_NAME_STEM=6_parasitics
	test -s $(LAYOUT_DIR)/final_slow.spef && test -s $(LAYOUT_DIR)/final_fast.spef

# ------------------------------------------------------------------------------
# Cell growth
# ------------------------------------------------------------------------------

# Added and resized cells by kind and stage, from the synthesized netlist to
# the final layout
.PHONY: cell-breakdown
cell-breakdown: $(LAYOUT_DIR)/final.def
	mkdir -p $(LAYOUT_REPORTS)
	python3 scripts/cell_breakdown.py --netlist $(NETLIST) --layout $(LAYOUT_DIR) \
	  --lef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(CELLS_DIR)/$(LAYOUT_SRAM).lef \
	  --static-ports scan_mode $(if $(RUN_NAME),--run $(RUN_NAME)) \
	  > $(LAYOUT_REPORTS)/cell_breakdown.rst.part
	mv $(LAYOUT_REPORTS)/cell_breakdown.rst.part $(LAYOUT_REPORTS)/cell_breakdown.rst
	cat $(LAYOUT_REPORTS)/cell_breakdown.rst

# ------------------------------------------------------------------------------
# Power breakdown
# ------------------------------------------------------------------------------

# The sign-off power table of a finished run, classed by cell kind and by unit.
# Nothing is rebuilt, and the script fails on any missing input.
POWER_TABLE  ?= build/signoff/senna_spm/power/instances.tsv
POWER_REPORT ?= $(LAYOUT_REPORTS)/power_breakdown.rst

# Sign-off adds the specification's estimate for each SRAM on top of its table.
SRAM_POWER_MW = 8

# The kit's SRAM LEF has the same pins as the copy in CELLS_DIR and needs no
# build step.
POWER_LEFS      = $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
                  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(LAYOUT_SRAM).lef
# The flow's copy of the synthesized netlist is read, so that a layout folder
# of another build is compared with its own synthesis.
power_breakdown = python3 scripts/power_breakdown.py --layout $(1) --synthesis $(1)/results/1_2_yosys.v \
                  --lef $(POWER_LEFS) --sram-estimate $(SRAM_POWER_MW)

.PHONY: power-breakdown power-breakdown-selftest

power-breakdown:
	mkdir -p $(dir $(POWER_REPORT))
	$(call power_breakdown,$(LAYOUT_DIR)) --table $(POWER_TABLE) $(if $(RUN_NAME),--run $(RUN_NAME)) \
	  > $(POWER_REPORT).part || { rm -f $(POWER_REPORT).part; exit 1; }
	mv $(POWER_REPORT).part $(POWER_REPORT)
	cat $(POWER_REPORT)

# $(1) case, $(2) table, $(3) layout folder, $(4) text that the failure must hold
define power_case
status=0; \
$(call power_breakdown,$(3)) --table $(2) > $$work/$(1).log 2>&1 || status=$$?; \
message=$$(grep -m1 '^power_breakdown: ' $$work/$(1).log); \
if [ $$status -eq 0 ]; then echo "selftest: $(1) passed but must fail"; exit 1; fi; \
case "$$message" in *"$(4)"*) ;; \
  *) echo "selftest: $(1) failed for another reason: $$(tail -1 $$work/$(1).log)"; exit 1 ;; esac; \
echo "selftest: $(1) fails: $$message";
endef

# Each broken copy of the table, and a layout folder without its ECO DEF, must
# fail with its message before the real table passes. The copies go to a
# temporary folder, so a finished run's folders are only read.
power-breakdown-selftest:
	@test -f $(POWER_TABLE) || { echo "selftest: no power table $(POWER_TABLE)"; exit 1; }; \
	work=$$(mktemp -d); trap 'rm -rf $$work' EXIT; \
	mkdir -p $$work/layout/results; \
	for file in $(LAYOUT_DIR)/*.def $(LAYOUT_DIR)/final.v; do ln -s $$(realpath $$file) $$work/layout/; done; \
	ln -s $$(realpath $(LAYOUT_DIR)/results/1_2_yosys.v) $$work/layout/results/; \
	rm -f $$work/layout/eco.def; \
	head -1 $(POWER_TABLE) > $$work/empty.tsv; \
	sed '1s/\ttotal_w/\ttotal/' $(POWER_TABLE) > $$work/no_column.tsv; \
	awk -F'\t' -v OFS='\t' 'NR == 1000 { NF = NF - 1 } { print }' $(POWER_TABLE) > $$work/short_row.tsv; \
	awk -F'\t' -v OFS='\t' 'NR == 1000 { $$4 = "n/a" } { print }' $(POWER_TABLE) > $$work/not_number.tsv; \
	awk -F'\t' -v OFS='\t' '!done && $$2 ~ /sdfxtp/ { $$1 = $$1 "_spare"; done = 1 } { print }' \
	  $(POWER_TABLE) > $$work/unknown_instance.tsv; \
	$(call power_case,missing_table,$$work/missing.tsv,$(LAYOUT_DIR),no power table) \
	$(call power_case,empty_table,$$work/empty.tsv,$(LAYOUT_DIR),has no rows) \
	$(call power_case,missing_column,$$work/no_column.tsv,$(LAYOUT_DIR),has no column total_w) \
	$(call power_case,short_row,$$work/short_row.tsv,$(LAYOUT_DIR),line 1000: unparsed row) \
	$(call power_case,not_a_number,$$work/not_number.tsv,$(LAYOUT_DIR),line 1000: unparsed row) \
	$(call power_case,unknown_instance,$$work/unknown_instance.tsv,$(LAYOUT_DIR),not in the final netlist) \
	$(call power_case,missing_def,$(POWER_TABLE),$$work/layout,no stage DEF) \
	$(call power_breakdown,$(LAYOUT_DIR)) --table $(POWER_TABLE) > $$work/real.rst 2> $$work/real.log || \
	  { echo "selftest: the real table fails: $$(tail -1 $$work/real.log)"; exit 1; }; \
	echo "selftest: $(POWER_TABLE) passes: $$(grep -o -m1 'The rows add up to [0-9.]* mW' $$work/real.rst)"
