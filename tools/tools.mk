# ==============================================================================
# tools.mk    Tools and their synthesis, cell and equivalence rules
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

SYNTHESIS    := gatesyn
SIMULATOR    := poppy
EQUIVALENCE  := eqcheck

# ORFS runs the layout tool under the name of OpenROAD, and wants a full path
export OPENROAD_EXE := $(shell command -v laypnr)

THREADS      ?= 8

# ------------------------------------------------------------------------------
# Kit and design
# ------------------------------------------------------------------------------

PDK_ROOT     ?= /opt/pdk
KIT_HD       := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_SRAM     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAME    := sky130_sram_2kbyte_1rw1r_32x512_8

SLOW_LIB     := $(KIT_HD)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
KIT_TECH_LEF := $(KIT_HD)/techlef/sky130_fd_sc_hd__nom.tlef
KIT_CELL_LEF := $(KIT_HD)/lef/sky130_fd_sc_hd.lef

# The SRAM's model declares the parameters that the RTL sets on the macro; the
# library cell of that name still stands for it
SRAM_MODEL   := $(KIT_SRAM)/verilog/$(SRAM_NAME).v

design_json   = $(shell printf '%s' 'package require json; set c [open design.json]; puts [join [dict get [json::json2dict [read $$c]] $(1)]]' | tclsh)

ifneq ($(wildcard design.json),)
DESIGN_TOP   := $(call design_json,top)
DESIGN_FILES := $(call design_json,files)
else
DESIGN_TOP   := senna_spm
DESIGN_FILES := rtl/senna_pkg.sv $(filter-out rtl/senna_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# ------------------------------------------------------------------------------
# Approved cells and run-time SRAM views
# ------------------------------------------------------------------------------

CELLS_DIR    := build/cells
APPROVED     := $(CELLS_DIR)/approved.txt
DONT_USE     := $(CELLS_DIR)/dont_use.txt
SRAM_LIB     := $(CELLS_DIR)/$(SRAM_NAME)_TT_1p8V_25C.lib
SRAM_LEF     := $(CELLS_DIR)/$(SRAM_NAME).lef
SRAM_SIGNOFF := $(CELLS_DIR)/$(SRAM_NAME)_TT_1p8V_25C_signoff.lib

$(APPROVED) $(DONT_USE) &: scripts/approved_cells.tcl $(SLOW_LIB) $(KIT_CELL_LEF)
	tclsh scripts/approved_cells.tcl $(CELLS_DIR) -liberty $(SLOW_LIB) -lef $(KIT_CELL_LEF)

$(SRAM_LIB) $(SRAM_LEF) $(SRAM_SIGNOFF) &: scripts/sram_views.tcl
	tclsh scripts/sram_views.tcl $(CELLS_DIR)

.PHONY: cells
cells: $(APPROVED) $(DONT_USE) $(SRAM_LIB) $(SRAM_LEF) $(SRAM_SIGNOFF)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR     ?= build/synth
SYNTH_NETLIST  = $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SDC     := constraints/flow.sdc

# Empty keeps the RTL's default
WINDOW_DEPTH  ?=
SYNTH_PARAMETERS = $(if $(WINDOW_DEPTH),WINDOW_DEPTH=$(WINDOW_DEPTH))

.PHONY: FORCE synth
FORCE:

# Rewritten only when the parameters change, so that the netlist follows them
$(SYNTH_DIR)/parameters.stamp: FORCE
	@mkdir -p $(@D)
	@echo '$(SYNTH_PARAMETERS)' | cmp -s - $@ || echo '$(SYNTH_PARAMETERS)' > $@

$(SYNTH_NETLIST): $(DESIGN_FILES) tools/synth.tcl $(wildcard constraints/*.sdc) \
                  $(DONT_USE) $(SRAM_LIB) $(SRAM_LEF) $(SYNTH_DIR)/parameters.stamp
	@test -n "$(strip $(DESIGN_FILES))" || { echo "synth: no RTL files named"; exit 1; }
	$(SYNTHESIS) tools/synth.tcl \
	    top=$(DESIGN_TOP) \
	    files="$(SRAM_MODEL) $(DESIGN_FILES)" \
	    parameters="$(SYNTH_PARAMETERS)" \
	    sdc=$(SYNTH_SDC) \
	    dont_use=$(DONT_USE) \
	    liberty=$(SLOW_LIB) \
	    macro_liberty=$(SRAM_LIB) \
	    tech_lef=$(KIT_TECH_LEF) \
	    cell_lef=$(KIT_CELL_LEF) \
	    macro_lef=$(SRAM_LEF) \
	    out=$(SYNTH_DIR) \
	    threads=$(THREADS) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells.rpt

synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Approved-cell check
# ------------------------------------------------------------------------------

CHECK_APPROVED = tclsh scripts/check_approved.tcl $(APPROVED) -macro $(SRAM_NAME)

# Every gate netlist under build/, which is a Verilog file with kit cell
# instances; cell models, equivalence stages and references are left out
.PHONY: check-approved
check-approved: $(APPROVED)
	@netlists=$$(find build/ -name '*.v' -type f \
	    -not -path '*/stages/*' -not -path 'build/eq/*' -not -path 'build/cells/*' \
	    -not -path 'build/readback/*' \
	    -exec grep -l -E '^\s*sky130_fd_sc_hd__\w+\s' {} + 2>/dev/null \
	    | xargs -r grep -L -E '^\s*(module|primitive)\s+sky130_fd_sc_hd__' | sort); \
	if [ -z "$$netlists" ]; then echo "check-approved: no netlist under build/"; exit 1; fi; \
	$(CHECK_APPROVED) $$netlists

# The check must pass a clean netlist and fail the bad one, a missing netlist
# and a missing list
.PHONY: check-approved-selftest
check-approved-selftest: $(APPROVED)
	$(CHECK_APPROVED) tests/cases/onlist_cells.v
	@status=0; $(CHECK_APPROVED) tests/cases/offlist_cells.v > $(CELLS_DIR)/selftest.log || status=$$?; \
	cat $(CELLS_DIR)/selftest.log; \
	test $$status -eq 1 || { echo "selftest: bad netlist gave exit $$status"; exit 1; }; \
	for found in 'u_pick, cell sky130_fd_sc_hd__mux4_1' 'u_delay\[0\], cell sky130_fd_sc_hd__dlygate4sd3_1' \
	             'u_hold, cell sky130_fd_sc_hd__dlxtp_1' 'u_clock, cell sky130_fd_sc_hd__clkbuf_1'; do \
	    grep -q "$$found" $(CELLS_DIR)/selftest.log || { echo "selftest: '$$found' not reported"; exit 1; }; \
	done; \
	test $$(grep -c ': instance ' $(CELLS_DIR)/selftest.log) -eq 4 || { echo "selftest: allowed cells reported"; exit 1; }
	@status=0; $(CHECK_APPROVED) tests/cases/missing.v || status=$$?; \
	test $$status -eq 2 || { echo "selftest: missing netlist gave exit $$status"; exit 1; }
	@status=0; tclsh scripts/check_approved.tcl $(CELLS_DIR)/missing.txt tests/cases/onlist_cells.v || status=$$?; \
	test $$status -eq 2 || { echo "selftest: missing list gave exit $$status"; exit 1; }
	@echo "check-approved-selftest: PASS"

# ------------------------------------------------------------------------------
# Equivalence of the synthesized netlist
# ------------------------------------------------------------------------------

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level down. Scan outputs leave
# both designs, and scan_en is held at 0; with two clocks the pulse rules are
# off, so glitches and crossings are left to the crossing check.
EQ_DIR       := build/eq
EQ_BUDGET_S  ?= 7200

# One job: $(1) is its folder, $(2) the netlist
define run_eqcheck
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTHESIS) ref --top $(DESIGN_TOP) --lib $(SLOW_LIB) --lib $(SRAM_LIB) \
	    $(foreach parameter,$(shell cat $(SYNTH_DIR)/parameters.txt),-G $(parameter)) \
	    --remove-port scan_out --threads $(THREADS) \
	    --findings $(1)/in/reference.findings -o $(1)/in/reference.v \
	    $(SRAM_MODEL) $(DESIGN_FILES)
	tclsh scripts/drop_outputs.tcl $(2) $(1)/in/netlist.v $(DESIGN_TOP) scan_out
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN_TOP)'" \
	    "verilog_design2_top: '$(DESIGN_TOP)'" \
	    "liberty_files: ['$$(realpath $(SLOW_LIB))', '$$(realpath $(SRAM_LIB))']" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'ring_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQ_BUDGET_S)" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" \
	    > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml
endef

.PHONY: equiv-synth
equiv-synth: $(SYNTH_NETLIST)
	$(call run_eqcheck,$(EQ_DIR),$(SYNTH_NETLIST))

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist
# ------------------------------------------------------------------------------

# The placed netlist carries the scan chains and the layout's buffers. With
# scan_en held at 0 it must equal the RTL; scan outputs leave both designs.
EQ_PLACE_DIR := build/eq_place
LAYOUT_DIR   ?= build/layout

.PHONY: equiv-place
equiv-place: $(LAYOUT_DIR)/placed.v
	$(call run_eqcheck,$(EQ_PLACE_DIR),$(LAYOUT_DIR)/placed.v)

# ------------------------------------------------------------------------------
# Layout tool settings
# ------------------------------------------------------------------------------

# laypnr's tree builder trades skew for slack unless -max_skew bounds it, and a
# limit under 0.3 ns only deepened the tree (5.5 ns of latency at 0.2 against
# 4.4). Clock gates and the ring clock mux keep their single instances. It
# builds both clocks, and reports the stock options for clustering and
# clock-net repair as doing nothing:
#   [INFO LPN-0012] clock_tree_synthesis -repair_clock_nets changes nothing. Always so:
#     long clock wires, as from a far port, are buffered while the tree is built.
#   [INFO LPN-0012] clock_tree_synthesis -sink_clustering_enable changes nothing. Always
#     so: sinks are grouped into clusters under their drivers.
export CTS_TOOL_ARGS   := -max_skew 0.3 -no_gate_clones

# laypnr's router options of the metal-only stage: antenna cures by metal
# bridges alone, which add no cell, and a check of a routed layout that
# routes nothing
export ECO_ROUTE_TOOL_ARGS := -bridge_antennas
export ECO_CHECK_TOOL_ARGS := -check_only

# Settings that the layout hooks source at every stage
export LAYOUT_TOOL_TCL := $(abspath tools/layout.tcl)

# ------------------------------------------------------------------------------
# Simulator rules
# ------------------------------------------------------------------------------

include tools/poppy.mk
include tools/poppy_bench.mk
