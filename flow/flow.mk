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
                             flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_insert.tcl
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
