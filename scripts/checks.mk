# ==============================================================================
# checks.mk    Own checks of the targets that sign-off leaves out
# ==============================================================================

# The final layout and its netlist. Any other stage can be checked by name,
# such as FINAL_DEF=build/layout/placed.def.
FINAL_DEF        ?= $(LAYOUT_DIR)/final.def
FINAL_NETLIST    ?= $(basename $(FINAL_DEF)).v

CHECKS_DIR       ?= build/checks
CHECKS_RUN       := $(CHECKS_DIR)/$(notdir $(basename $(FINAL_DEF)))
CHECKS_CASES     := $(CHECKS_RUN)/cases

HOLD_MAX_PCT     := 8
SRAM_SLEW_LIMIT  := 0.5
HOLD_PREFIX      := hold
SCAN_CHAIN_COUNT := 8

# The specification leaves only flags and handshakes on the free clock. At a
# window depth of 32 they are about 430 of 11,142 flops (3.9%), so an
# ungated 64-bit stage in the four lanes (256 flops) falls under 95%.
GATING_MIN_PCT   := 95

SIM_CELLS        := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SIM_SRAM_KIT     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM_NAME).v
SIM_SRAM         := $(CHECKS_DIR)/$(SRAM_NAME).v

OPENROAD_RUN     := openroad -no_splash -exit

.PHONY: checks checks-selftest check-scan-shift check-scan-shift-selftest \
        check-reset-known check-reset-known-netlist check-reset-known-selftest \
        check-hold-area check-hold-area-selftest check-clock-gating check-clock-gating-selftest \
        check-floorplan-final check-floorplan-final-selftest check-sram-slew check-sram-slew-selftest

checks: check-scan-shift check-reset-known check-reset-known-netlist check-hold-area \
        check-clock-gating check-floorplan-final check-sram-slew

checks-selftest: check-scan-shift-selftest check-reset-known-selftest check-hold-area-selftest \
                 check-clock-gating-selftest check-floorplan-final-selftest check-sram-slew-selftest

# ------------------------------------------------------------------------------
# Result lines
# ------------------------------------------------------------------------------

# $(1) check, $(2) log, $(3) command. A check passes on exit 0 with its PASS
# line and no FAIL line. A run that ends without a result line has failed.
define run_check
mkdir -p $(dir $(2)); \
status=0; { $(3); } > $(2) 2>&1 || status=$$?; \
result=$$(grep -E '^(PASS|FAIL) $(1):' $(2) | tail -1); \
test -n "$$result" || result="FAIL $(1): no result (exit $$status), see $(2)"; \
echo "$$result"; \
test $$status -eq 0 && ! grep -q '^FAIL $(1):' $(2) && test "$${result%% *}" = PASS
endef

# $(1) check, $(2) log, $(3) command, $(4) text that its FAIL line must hold
define expect_failure
mkdir -p $(dir $(2)); \
status=0; { $(3); } > $(2) 2>&1 || status=$$?; \
result=$$(grep -E '^FAIL $(1):' $(2) | tail -1); \
if [ $$status -eq 0 ] || [ -z "$$result" ]; then \
  echo "selftest: $(1) did not fail on $(2)"; exit 1; \
fi; \
case "$$result" in *"$(4)"*) ;; *) echo "selftest: $(1) failed for another reason: $$result"; exit 1 ;; esac; \
echo "selftest: $(1) fails: $$result"
endef

# ------------------------------------------------------------------------------
# Run-time views
# ------------------------------------------------------------------------------

# The SRAM model prints every access unless told not to
$(SIM_SRAM): $(SIM_SRAM_KIT)
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@.part
	grep -q 'parameter VERBOSE = 0 ;' $@.part
	mv $@.part $@

# Netlist of any stage kept as DEF, as for the placed layout
$(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.def scripts/write_netlist.tcl
	NETLIST_DEF=$< NETLIST_LEFS="$(LAYOUT_LEFS)" NETLIST_FILE=$@ \
	  $(OPENROAD_RUN) scripts/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Broken copies of the final layout for the self-tests
$(CHECKS_CASES)/cases.log: $(FINAL_DEF) scripts/checks_cases.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	CASES_DEF=$< CASES_LEFS="$(LAYOUT_LEFS)" CASES_DIR=$(@D) \
	  $(OPENROAD_RUN) scripts/checks_cases.tcl > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@

$(CHECKS_CASES)/%.v: $(CHECKS_CASES)/cases.log scripts/write_netlist.tcl
	NETLIST_DEF=$(CHECKS_CASES)/$*.def NETLIST_LEFS="$(LAYOUT_LEFS)" NETLIST_FILE=$@ \
	  $(OPENROAD_RUN) scripts/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

SCAN_CHAIN_FILE := $(CHECKS_RUN)/scan/chains.txt
SCAN_FILES       = $(SIM_SRAM) $(SIM_CELLS) $(1) tests/scan/scan_shift_tb.sv
SCAN_PLUSARGS   := +chains=$(SCAN_CHAIN_FILE) +pattern=tests/cases/scan_shift.txt

$(SCAN_CHAIN_FILE): $(FINAL_DEF) scripts/scan_chains.tcl
	@$(call run_check,scan-chains,$@.log,\
	  CHAINS_DEF=$< CHAINS_LEFS="$(LAYOUT_LEFS)" CHAINS_FILE=$@ CHAINS_COUNT=$(SCAN_CHAIN_COUNT) \
	  $(OPENROAD_RUN) scripts/scan_chains.tcl)

check-scan-shift: $(FINAL_NETLIST) $(SCAN_CHAIN_FILE) $(SIM_SRAM) tests/scan/scan_shift_tb.sv
	@$(call run_check,scan-shift,$(CHECKS_RUN)/scan/shift.log,\
	  $(call simulate_netlist,scan_shift_tb,$(call SCAN_FILES,$(FINAL_NETLIST)),$(SCAN_PLUSARGS)))

# Chain 3 expected one cycle late, a netlist with one scan link open, an
# unparsed chain file and no layout
check-scan-shift-selftest: $(FINAL_NETLIST) $(SCAN_CHAIN_FILE) $(SIM_SRAM) $(CHECKS_CASES)/scan_cut.v
	@$(call expect_failure,scan-shift,$(CHECKS_CASES)/scan_late.log,\
	  $(call simulate_netlist,scan_shift_tb,$(call SCAN_FILES,$(FINAL_NETLIST)),$(SCAN_PLUSARGS) +late_chain=3),\
	  chain 3:)
	@$(call expect_failure,scan-shift,$(CHECKS_CASES)/scan_cut.log,\
	  $(call simulate_netlist,scan_shift_tb,$(call SCAN_FILES,$(CHECKS_CASES)/scan_cut.v),$(SCAN_PLUSARGS)),\
	  bits wrong)
	@printf 'chain 0 12 0\nchain one\n' > $(CHECKS_CASES)/chains_unparsed.txt
	@$(call expect_failure,scan-shift,$(CHECKS_CASES)/scan_unparsed.log,\
	  $(call simulate_netlist,scan_shift_tb,$(call SCAN_FILES,$(FINAL_NETLIST)),\
	    +chains=$(CHECKS_CASES)/chains_unparsed.txt +pattern=tests/cases/scan_shift.txt),\
	  unparsed line)
	@$(call expect_failure,scan-chains,$(CHECKS_CASES)/chains_missing.log,\
	  CHAINS_DEF=$(CHECKS_CASES)/missing.def CHAINS_LEFS="$(LAYOUT_LEFS)" \
	  CHAINS_FILE=$(CHECKS_CASES)/missing.txt CHAINS_COUNT=$(SCAN_CHAIN_COUNT) $(OPENROAD_RUN) scripts/scan_chains.tcl,\
	  missing)

# ------------------------------------------------------------------------------
# Control outputs after reset
# ------------------------------------------------------------------------------

RESET_FILES     = $(SIM_SRAM) $(SIM_CELLS) $(1) tests/reset/reset_known_tb.sv
RESET_PLUSARGS := +schedule=tests/cases/reset_known.txt

check-reset-known: $(DESIGN_FILES) $(SIM_SRAM) tests/reset/reset_known_tb.sv tests/cases/reset_known.txt
	@$(call run_check,reset-known,$(CHECKS_DIR)/reset/rtl.log,\
	  $(call simulate_rtl,reset_known_tb,$(call RESET_FILES,$(DESIGN_FILES)),$(RESET_PLUSARGS)))

check-reset-known-netlist: $(FINAL_NETLIST) $(SIM_SRAM) tests/reset/reset_known_tb.sv tests/cases/reset_known.txt
	@$(call run_check,reset-known,$(CHECKS_RUN)/reset/netlist.log,\
	  $(call simulate_netlist,reset_known_tb,$(call RESET_FILES,$(FINAL_NETLIST)),$(RESET_PLUSARGS)))

# An unknown cand_in_valid in one cycle, runs with resets left out, and an
# unparsed schedule
check-reset-known-selftest: $(DESIGN_FILES) $(FINAL_NETLIST) $(SIM_SRAM) tests/reset/reset_known_tb.sv
	@$(call expect_failure,reset-known,$(CHECKS_DIR)/reset/unknown_input.log,\
	  $(call simulate_rtl,reset_known_tb,$(call RESET_FILES,$(DESIGN_FILES)),$(RESET_PLUSARGS) +unknown_valid_cycle=100),\
	  unknown control outputs)
	@$(call expect_failure,reset-known,$(CHECKS_DIR)/reset/no_reset.log,\
	  $(call simulate_rtl,reset_known_tb,$(call RESET_FILES,$(DESIGN_FILES)),$(RESET_PLUSARGS) +core_reset_ns=0 +ring_reset_ns=0),\
	  unknown control outputs)
	@$(call expect_failure,reset-known,$(CHECKS_RUN)/reset/no_ring_reset.log,\
	  $(call simulate_netlist,reset_known_tb,$(call RESET_FILES,$(FINAL_NETLIST)),$(RESET_PLUSARGS) +ring_reset_ns=0),\
	  unknown control outputs)
	@printf 'traffic 10 50 50 bursts\n' > $(CHECKS_DIR)/reset/schedule_unparsed.txt
	@$(call expect_failure,reset-known,$(CHECKS_DIR)/reset/unparsed.log,\
	  $(call simulate_rtl,reset_known_tb,$(call RESET_FILES,$(DESIGN_FILES)),+schedule=$(CHECKS_DIR)/reset/schedule_unparsed.txt),\
	  unparsed line)

# ------------------------------------------------------------------------------
# Hold buffer area
# ------------------------------------------------------------------------------

CHECK_HOLD = HOLD_DEF=$(1) HOLD_LEFS="$(LAYOUT_LEFS)" HOLD_MAX_PCT=$(HOLD_MAX_PCT) \
             HOLD_PREFIX=$(HOLD_PREFIX) $(OPENROAD_RUN) scripts/check_hold_area.tcl

check-hold-area: $(FINAL_DEF)
	@$(call run_check,hold-area,$(CHECKS_RUN)/hold_area.log,$(call CHECK_HOLD,$(FINAL_DEF)))

# Hold buffers added to 8.3% of the cell area, and no layout
check-hold-area-selftest: $(CHECKS_CASES)/cases.log
	@$(call expect_failure,hold-area,$(CHECKS_CASES)/hold_over.log,$(call CHECK_HOLD,$(CHECKS_CASES)/hold_over.def),\
	  limit under)
	@$(call expect_failure,hold-area,$(CHECKS_CASES)/hold_missing.log,$(call CHECK_HOLD,$(CHECKS_CASES)/missing.def),\
	  missing)

# ------------------------------------------------------------------------------
# Clock gating
# ------------------------------------------------------------------------------

CHECK_GATING = GATING_DEF=$(1) GATING_LEFS="$(LAYOUT_LEFS)" GATING_MIN_PCT=$(GATING_MIN_PCT) \
               $(OPENROAD_RUN) scripts/check_clock_gating.tcl

check-clock-gating: $(FINAL_DEF)
	@$(call run_check,clock-gating,$(CHECKS_RUN)/clock_gating.log,$(call CHECK_GATING,$(FINAL_DEF)))

# Lane gates bypassed, one flop clocked through an AND gate, and no layout
check-clock-gating-selftest: $(CHECKS_CASES)/cases.log
	@$(call expect_failure,clock-gating,$(CHECKS_CASES)/gates_bypassed.log,\
	  $(call CHECK_GATING,$(CHECKS_CASES)/gates_bypassed.def),under $(GATING_MIN_PCT)%)
	@$(call expect_failure,clock-gating,$(CHECKS_CASES)/clock_through_and.log,\
	  $(call CHECK_GATING,$(CHECKS_CASES)/clock_through_and.def),behind cells that are no buffer)
	@$(call expect_failure,clock-gating,$(CHECKS_CASES)/gating_missing.log,\
	  $(call CHECK_GATING,$(CHECKS_CASES)/missing.def),missing)

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The clock tree stage writes the plan of every spare cell and its site. The
# check runs on the layout behind the tree, where the spares first stand, and
# on the final layout, unless SPARES_DEFS names others.
SPARES_PLAN     ?= $(LAYOUT_DIR)/spare_plan.tsv
SPARES_DEFS     ?= $(LAYOUT_DIR)/cts.def $(LAYOUT_DIR)/final.def
SPARES_REACH_UM := 150
SPARES_CASES     = $(CHECKS_DIR)/spares_cases
SPARES_CASE_LIST = moved_cell:groups unfixed_cell:groups untied_input:ties loaded_output:loads \
                   missing_group:groups

# $(1) layout, $(2) plan, $(3) reach bound if not the usual
CHECK_SPARES = SPARES_DEF=$(1) SPARES_LEFS="$(LAYOUT_LEFS)" SPARES_PLAN=$(2) \
               SPARES_REACH_UM=$(or $(3),$(SPARES_REACH_UM)) $(OPENROAD_RUN) scripts/check_spares.tcl

.PHONY: check-spares check-spares-selftest

check-spares: $(SPARES_DEFS)
	@mkdir -p $(CHECKS_DIR); status=0; for def in $(SPARES_DEFS); do \
	  log=$(CHECKS_DIR)/spares_$$(basename $$def .def).log; \
	  $(call run_check,spares,$$log,$(call CHECK_SPARES,$$def,$(SPARES_PLAN))) || status=1; \
	  grep -E '^(PASS|FAIL) reach:|REPORT area:' $$log | sed "s|^|  $$(basename $$def): |"; \
	done; exit $$status

# A cell moved by a site, a cell no longer fixed, an input off its tie, an
# output driving a working cell, a whole group taken out, a reach bound that
# registers break, an unparsed plan and a missing layout, each made from the
# layout behind the tree
check-spares-selftest: $(LAYOUT_DIR)/cts.def
	@rm -rf $(SPARES_CASES)
	@mkdir -p $(SPARES_CASES)
	@CASES_DEF=$< CASES_LEFS="$(LAYOUT_LEFS)" CASES_DIR=$(SPARES_CASES) \
	  $(OPENROAD_RUN) scripts/check_spares_cases.tcl > $(SPARES_CASES)/cases.log 2>&1 || \
	  { tail -20 $(SPARES_CASES)/cases.log; exit 1; }
	@$(foreach case,$(SPARES_CASE_LIST),\
	  $(call expect_failure,$(word 2,$(subst :, ,$(case))),$(SPARES_CASES)/$(word 1,$(subst :, ,$(case))).log,\
	    $(call CHECK_SPARES,$(SPARES_CASES)/$(word 1,$(subst :, ,$(case))).def,$(SPARES_PLAN)),) &&) true
	@$(call expect_failure,reach,$(SPARES_CASES)/reach.log,\
	  $(call CHECK_SPARES,$<,$(SPARES_PLAN),100),limit 100 um)
	@sed '3s/\t[0-9]*\t/\tx\t/' $(SPARES_PLAN) > $(SPARES_CASES)/unparsed_plan.tsv
	@$(call expect_failure,inputs,$(SPARES_CASES)/unparsed_plan.log,\
	  $(call CHECK_SPARES,$<,$(SPARES_CASES)/unparsed_plan.tsv),unparsed line)
	@$(call expect_failure,inputs,$(SPARES_CASES)/missing.log,\
	  $(call CHECK_SPARES,$(SPARES_CASES)/missing.def,$(SPARES_PLAN)),missing)

# ------------------------------------------------------------------------------
# Floorplan and scan targets on the final layout
# ------------------------------------------------------------------------------

check-floorplan-final: $(FINAL_DEF) $(LAYOUT_DIR)/settings.txt
	@mkdir -p $(CHECKS_RUN)
	@status=0; $(call CHECK_FLOORPLAN,$(FINAL_DEF)) > $(CHECKS_RUN)/floorplan.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) ' $(CHECKS_RUN)/floorplan.log; \
	tail -1 $(CHECKS_RUN)/floorplan.log | grep -q '^check_floorplan: all passed$$' && test $$status -eq 0 \
	  || { echo "FAIL floorplan: see $(CHECKS_RUN)/floorplan.log"; exit 1; }

# The broken copies of the placed layout's self-test, made from this one
check-floorplan-final-selftest: $(FINAL_DEF) $(LAYOUT_DIR)/settings.txt
	@rm -rf $(CHECKS_RUN)/floorplan_cases
	@mkdir -p $(CHECKS_RUN)/floorplan_cases
	@CHECK_DEF=$(FINAL_DEF) CHECK_LEFS="$(LAYOUT_LEFS)" SELFTEST_DIR=$(CHECKS_RUN)/floorplan_cases \
	  $(OPENROAD_RUN) scripts/check_floorplan_cases.tcl > $(CHECKS_RUN)/floorplan_cases/cases.log 2>&1
	@for expect in $(CHECKS_RUN)/floorplan_cases/*.expect; do \
	  name=$$(basename $$expect .expect); \
	  log=$(CHECKS_RUN)/floorplan_cases/$$name.log; \
	  if $(call CHECK_FLOORPLAN,$(CHECKS_RUN)/floorplan_cases/$$name.def) > $$log 2>&1; then \
	    echo "selftest: floorplan passed $$name but must fail"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$(cat $$expect):" $$log || { echo "selftest: $$name failed without a FAIL $$(cat $$expect) line"; exit 1; }; \
	  echo "selftest: floorplan fails $$name: $$(grep -m1 '^FAIL' $$log)"; \
	done

# ------------------------------------------------------------------------------
# SRAM input slew
# ------------------------------------------------------------------------------

# The SRAM inputs keep the 0.5 ns limit of the specification on the extracted
# wires at ss, which sign-off does not hold them to.
FINAL_SPEF_SLOW ?= $(basename $(FINAL_DEF))_slow.spef
SLEW_LIBS        = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                   $(CELLS_DIR)/$(LAYOUT_SRAM)_TT_1p8V_25C.lib
CHECK_SRAM_SLEW  = SLEW_DEF=$(1) SLEW_LEFS="$(LAYOUT_LEFS)" SLEW_LIBS="$(SLEW_LIBS)" \
                   SLEW_SPEF=$(FINAL_SPEF_SLOW) SLEW_SDC=constraints/func.sdc \
                   SLEW_MASTER=$(LAYOUT_SRAM) SLEW_LIMIT=$(SRAM_SLEW_LIMIT) \
                   $(OPENROAD_RUN) scripts/check_sram_slew.tcl

# SRAM clock pin arrivals and slews against their lanes' flops, at ss and ff,
# as a report for the run records
FINAL_SPEF_FAST ?= $(basename $(FINAL_DEF))_fast.spef
FAST_LIBS        = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                   $(CELLS_DIR)/$(LAYOUT_SRAM)_TT_1p8V_25C.lib
SRAM_CLOCK_REPORT = REPORT_DEF=$(FINAL_DEF) REPORT_LEFS="$(LAYOUT_LEFS)" REPORT_LIBS="$(1)" \
                    REPORT_SPEF=$(2) REPORT_SDC=constraints/func.sdc REPORT_MASTER=$(LAYOUT_SRAM) \
                    REPORT_CORNER=$(3) $(OPENROAD_RUN) scripts/sram_clock_report.tcl

.PHONY: sram-clock-report
sram-clock-report: $(FINAL_DEF)
	@mkdir -p $(LAYOUT_DIR)/reports
	@$(call SRAM_CLOCK_REPORT,$(SLEW_LIBS),$(FINAL_SPEF_SLOW),slow) > $(LAYOUT_DIR)/reports/sram_clock_slow.log 2>&1 || \
	  { tail -3 $(LAYOUT_DIR)/reports/sram_clock_slow.log; exit 1; }
	@$(call SRAM_CLOCK_REPORT,$(FAST_LIBS),$(FINAL_SPEF_FAST),fast) > $(LAYOUT_DIR)/reports/sram_clock_fast.log 2>&1 || \
	  { tail -3 $(LAYOUT_DIR)/reports/sram_clock_fast.log; exit 1; }
	@grep -hE '^(Lane|[0-3] |sram-clock)' $(LAYOUT_DIR)/reports/sram_clock_slow.log $(LAYOUT_DIR)/reports/sram_clock_fast.log

check-sram-slew: $(FINAL_DEF)
	@$(call run_check,sram-slew,$(CHECKS_RUN)/sram_slew.log,$(call CHECK_SRAM_SLEW,$(FINAL_DEF)))

# An SRAM data input driven by buf_1, and no layout
check-sram-slew-selftest: $(CHECKS_CASES)/cases.log
	@$(call expect_failure,sram-slew,$(CHECKS_CASES)/sram_weak.log,\
	  $(call CHECK_SRAM_SLEW,$(CHECKS_CASES)/sram_weak_driver.def),over $(SRAM_SLEW_LIMIT) ns)
	@$(call expect_failure,sram-slew,$(CHECKS_CASES)/sram_missing.log,\
	  $(call CHECK_SRAM_SLEW,$(CHECKS_CASES)/missing.def),missing)


# ------------------------------------------------------------------------------
# Paths by class
# ------------------------------------------------------------------------------

# The worst setup path of each timing class at ss and the worst hold path at
# ff, on the parasitics of a sign-off run, as a report for the run records
CLASS_RUN    ?= build/signoff/senna_spm-100
CLASS_SDC    ?= constraints/func_100.sdc
CLASS_REPORT ?= $(LAYOUT_DIR)/reports/class_paths_$(notdir $(CLASS_RUN)).txt
CLASS_PATHS   = PATHS_DEF=$(FINAL_DEF) PATHS_LEFS="$(LAYOUT_LEFS)" PATHS_LIBS="$(1)" PATHS_SPEF=$(2) \
                PATHS_SDC=$(CLASS_SDC) PATHS_DELAY=$(3) $(OPENROAD_RUN) scripts/class_paths.tcl

.PHONY: class-paths
class-paths: $(FINAL_DEF)
	@mkdir -p $(dir $(CLASS_REPORT))
	@set -o pipefail; { echo "Setup at ss, $(CLASS_SDC), parasitics of $(CLASS_RUN)"; \
	   $(call CLASS_PATHS,$(SLEW_LIBS),$(CLASS_RUN)/parasitics/ss_100C_1v60.spef,max) | grep -v '^\[' && \
	   echo "Hold at ff" && \
	   $(call CLASS_PATHS,$(FAST_LIBS),$(CLASS_RUN)/parasitics/ff_n40C_1v95.spef,min) | grep -v '^\['; \
	 } > $(CLASS_REPORT).part 2>&1 || { tail -3 $(CLASS_REPORT).part; exit 1; }
	@mv $(CLASS_REPORT).part $(CLASS_REPORT)
	@cat $(CLASS_REPORT)

# ------------------------------------------------------------------------------
# Ports against release 1.2
# ------------------------------------------------------------------------------

# Release 1.2's RTL, from the commit that merged it into the sources, with
# every module renamed, runs beside the current RTL on one random stimulus
# of traffic, settings, resets and mode changes. Every output must agree in
# every cycle. The package is shared, so it must not have changed.
LOCKSTEP_COMMIT  = ad896ba
LOCKSTEP_DIR     = build/lockstep
LOCKSTEP_SEEDS  ?= 1 2 3
LOCKSTEP_CYCLES ?= 200000
LOCKSTEP_FILES   = $(SIM_SRAM) $(SIM_CELLS) $(1) $(LOCKSTEP_DIR)/release.sv tests/lockstep/lockstep_tb.sv

.PHONY: check-lockstep check-lockstep-selftest

# A shallow clone or a release archive lacks the commit, so the check names
# it and stops.
$(LOCKSTEP_DIR)/release.sv:
	@git cat-file -e $(LOCKSTEP_COMMIT)^{commit} 2>/dev/null || \
	  { echo "FAIL lockstep: commit $(LOCKSTEP_COMMIT), which holds release 1.2's RTL, is not in the history"; exit 1; }
	rm -rf $(LOCKSTEP_DIR)/release
	mkdir -p $(LOCKSTEP_DIR)/release
	git diff --quiet $(LOCKSTEP_COMMIT) -- rtl/senna_pkg.sv
	git archive $(LOCKSTEP_COMMIT) rtl | tar -x -C $(LOCKSTEP_DIR)/release
	rm $(LOCKSTEP_DIR)/release/rtl/senna_pkg.sv
	modules=$$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' $(LOCKSTEP_DIR)/release/rtl/*.sv); \
	test -n "$$modules"; \
	rename=$$(for module in $$modules; do printf 's/\\b%s\\b/release_%s/g;' $$module $$module; done); \
	cat $(LOCKSTEP_DIR)/release/rtl/*.sv | sed -E "$$rename" > $@.part
	grep -q '^module release_senna_spm' $@.part
	mv $@.part $@

# $(1) RTL files, $(2) seed
LOCKSTEP_RUN = $(call simulate_rtl,lockstep_tb,$(call LOCKSTEP_FILES,$(1)),+seed=$(2) \
               +cycles=$(LOCKSTEP_CYCLES) +mode_changes=$$(( $(2) % 2 )))

check-lockstep: $(DESIGN_FILES) $(SIM_SRAM) $(LOCKSTEP_DIR)/release.sv tests/lockstep/lockstep_tb.sv
	@$(foreach seed,$(LOCKSTEP_SEEDS),$(call run_check,lockstep,$(LOCKSTEP_DIR)/seed$(seed).log,\
	  $(call LOCKSTEP_RUN,$(DESIGN_FILES),$(seed))) &&) true

# Release 1.1's rule for late candidates, planted in a copy of the current
# RTL, must fail
check-lockstep-selftest: $(DESIGN_FILES) $(SIM_SRAM) $(LOCKSTEP_DIR)/release.sv tests/lockstep/lockstep_tb.sv
	@rm -rf $(LOCKSTEP_DIR)/fault
	@mkdir -p $(LOCKSTEP_DIR)/fault
	@cp -r rtl $(LOCKSTEP_DIR)/fault/
	@patch -s -d $(LOCKSTEP_DIR)/fault -p1 < tests/faults/late_term_removed.patch
	@$(call expect_failure,lockstep,$(LOCKSTEP_DIR)/fault.log,\
	  $(call LOCKSTEP_RUN,$(addprefix $(LOCKSTEP_DIR)/fault/,$(DESIGN_FILES)),1),differ from release 1.2)

# ------------------------------------------------------------------------------
# Window count
# ------------------------------------------------------------------------------

# The comparator's count of shared layers against every threshold, for every
# set of shared layers
WINDOW_COUNT_FILES = rtl/window_compare.sv tests/window/window_count_tb.sv

.PHONY: check-window-count check-window-count-selftest

check-window-count: $(WINDOW_COUNT_FILES)
	@$(call run_check,window-count,$(LOCKSTEP_DIR)/window_count.log,\
	  $(call simulate_rtl,window_count_tb,$(WINDOW_COUNT_FILES)))

# One compare-exchange of the sorting network turned round must fail
check-window-count-selftest: $(WINDOW_COUNT_FILES)
	@mkdir -p $(LOCKSTEP_DIR)
	@sed 's/{sorted\[6\] | sorted\[5\], sorted\[6\] & sorted\[5\]};/{sorted[6] \& sorted[5], sorted[6] | sorted[5]};/' \
	  rtl/window_compare.sv > $(LOCKSTEP_DIR)/window_compare_fault.sv
	@! cmp -s rtl/window_compare.sv $(LOCKSTEP_DIR)/window_compare_fault.sv
	@$(call expect_failure,window-count,$(LOCKSTEP_DIR)/window_count_fault.log,\
	  $(call simulate_rtl,window_count_tb,$(LOCKSTEP_DIR)/window_compare_fault.sv tests/window/window_count_tb.sv),cases wrong)
