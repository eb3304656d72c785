# ==============================================================================
# metal_eco.mk    Metal-only change on the final layout, and its rehearsal
# ==============================================================================

# A change starts from the final layout of build/layout and is finished in a
# folder of its own. The edit list holds pin reconnections only.
METAL_ECO_BASE    ?= $(LAYOUT_DIR)
METAL_ECO_EDITS   ?= eco/rehearsal.txt
METAL_ECO_BUILD   ?= build/rehearsal
METAL_ECO_LAYOUT   = $(METAL_ECO_BUILD)/layout
METAL_ECO_CONFIG  ?= signoff/senna_spm_rehearsal.toml
METAL_ECO_SIGNOFF  = build/signoff/$(shell awk '/^\[/ { exit } /^name *=/ { gsub(/"/, "", $$3); print $$3 }' \
                     $(METAL_ECO_CONFIG))

METAL_ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(METAL_ECO_LAYOUT) \
                 HANDOFF_DIR=$(METAL_ECO_BUILD)/handoff CHECKS_DIR=$(METAL_ECO_BUILD)/checks \
                 -o $(METAL_ECO_LAYOUT)/eco.def

METAL_ECO_FILES = $(METAL_ECO_BASE)/final.def $(METAL_ECO_EDITS) flow/metal_eco.tcl flow/metal_eco_route.tcl \
                  flow/def_splice.tcl flow/global_route.tcl $(STAGE_FILES)

.PHONY: metal-eco metal-eco-edit eco-rehearsal eco-rehearsal-checks eco-rehearsal-signoff eco-rehearsal-slacks \
        plan-rehearsal

# ------------------------------------------------------------------------------
# Edit and route
# ------------------------------------------------------------------------------

metal-eco: $(METAL_ECO_LAYOUT)/metal_eco.def

$(METAL_ECO_LAYOUT)/metal_eco.stamp: $(METAL_ECO_BASE)/final.def FORCE
	$(call stage_stamp,$@,$(METAL_ECO_FILES),$(STAGE_SETTINGS) OR_SEED,$(ECO_ROUTE_TOOL_ARGS) $(ECO_CHECK_TOOL_ARGS))

# The finish stage reads the result as the folder's eco.def and draws the
# metal fill, the GDS, the netlist and the parasitics.
$(METAL_ECO_LAYOUT)/metal_eco.def: $(METAL_ECO_LAYOUT)/metal_eco.stamp
	find $(METAL_ECO_LAYOUT) -mindepth 1 -maxdepth 1 ! -name metal_eco.stamp -exec rm -rf {} +
	$(METAL_ECO_MAKE) metal-eco-edit METAL_ECO_START=$(abspath $(METAL_ECO_BASE))/final.def
	cp $(METAL_ECO_LAYOUT)/5_eco.def $(METAL_ECO_LAYOUT)/eco.def
	$(METAL_ECO_MAKE) finish
	cp $(METAL_ECO_LAYOUT)/5_eco.def $@

# The edit and the checks run on the flow's database. The touched nets are
# routed in a scratch session that holds every other wire, and their wiring
# is spliced into the edited layout.
METAL_ECO_ENV = ECO_EDITS=$(abspath $(METAL_ECO_EDITS)) ECO_REPORT=$(abspath $(LAYOUT_DIR))/metal_eco.rpt \
                ECO_RECORD=$(abspath $(LAYOUT_DIR))/metal_eco_start.txt \
                ECO_NETS=$(abspath $(LAYOUT_DIR))/metal_eco_nets.txt \
                ECO_EDIT_DEF=$(abspath $(LAYOUT_DIR))/5_eco_edit.def \
                ECO_ROUTED_DEF=$(abspath $(LAYOUT_DIR))/5_eco_routed.def \
                ECO_DRC_REPORT=$(abspath $(LAYOUT_DIR))/metal_eco_drc.rpt \
                ECO_ROUTE_DRC_REPORT=$(abspath $(LAYOUT_DIR))/metal_eco_route_drc.rpt \
                ECO_ANTENNA_REPORT=$(abspath $(LAYOUT_DIR))/metal_eco_antennas.rpt

metal-eco-edit:
	$(call stage_from_def,$(METAL_ECO_START),5_eco_start,1)
	$(METAL_ECO_ENV) ECO_STEP=edit \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/metal_eco.tcl) RUN_LOG_NAME_STEM=5_eco_metal_edit \
	  || { grep -m1 '^FAIL' $(LAYOUT_DIR)/metal_eco.rpt; exit 1; }
	$(METAL_ECO_ENV) \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/metal_eco_route.tcl) RUN_LOG_NAME_STEM=5_eco_metal_route
	tclsh flow/def_splice.tcl $(LAYOUT_DIR)/5_eco_edit.def $(LAYOUT_DIR)/5_eco_routed.def \
	  $(LAYOUT_DIR)/metal_eco_nets.txt $(LAYOUT_DIR)/5_eco_spliced.def
	$(call stage_from_def,$(LAYOUT_DIR)/5_eco_spliced.def,5_eco_check,1)
	$(METAL_ECO_ENV) ECO_STEP=check \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/metal_eco.tcl) RUN_LOG_NAME_STEM=5_eco_metal_check \
	  || { grep -m1 '^FAIL' $(LAYOUT_DIR)/metal_eco.rpt; exit 1; }
	test -f $(LAYOUT_RESULTS)/5_eco.odb
	$(call write_stage_defs,5_eco)
	cat $(LAYOUT_DIR)/metal_eco.rpt

# ------------------------------------------------------------------------------
# Rehearsal
# ------------------------------------------------------------------------------

# Three working cells on real paths, in a lane, the window and the ring
# node, are replaced by the nearest spares of the same function, so that no
# function changes. The list is generated from a release's final layout and
# the parasitics of its 100 MHz sign-off, and committed with the count of
# the nets that it touches.
PLAN_MARGIN = 1.0

plan-rehearsal: $(LAYOUT_DIR)/final.def
	PLAN_DEF=$(LAYOUT_DIR)/final.def PLAN_LEFS="$(LAYOUT_LEFS)" PLAN_LIBS="$(SLEW_LIBS)" \
	PLAN_SPEF=build/signoff/senna_spm-100/parasitics/ss_100C_1v60.spef PLAN_SDC=constraints/func_100.sdc \
	PLAN_MARGIN=$(PLAN_MARGIN) PLAN_FILE=$(METAL_ECO_EDITS) \
	  $(OPENROAD_RUN) scripts/plan_rehearsal.tcl | grep -v '^\['

eco-rehearsal: metal-eco

# The rehearsal's ceiling on rerouted nets must be the count of the nets
# that its edit list names, before and after, each once, and one for the
# metal fill, which sign-off counts as one net and the finish stage draws
# again.
# $(1) edit list, $(2) configuration
define rehearsal_ceiling
test -f $(1) && test -f $(2); \
listed=$$(awk '!/^ *#/ && NF == 3 { if ($$2 != "-") print $$2; print $$3 }' $(1) | sort -u | wc -l); \
ceiling=$$(awk '/figure *= *"nets_rerouted"/ { found = 1 } found && /^max/ { print $$3; exit }' $(2)); \
if [ -z "$$ceiling" ] || [ "$$((listed + 1))" -ne "$$ceiling" ]; then \
  echo "FAIL rehearsal-ceiling: $(1) names $$listed nets and the fill, $(2) allows $${ceiling:-no count of} rerouted nets"; exit 1; \
fi; \
echo "PASS rehearsal-ceiling: $(1) names $$listed nets and the fill, the ceiling of $(2)"
endef

.PHONY: check-rehearsal-ceiling check-rehearsal-ceiling-selftest

check-rehearsal-ceiling:
	@$(call rehearsal_ceiling,$(METAL_ECO_EDITS),$(METAL_ECO_CONFIG))

# A ceiling one short must fail
check-rehearsal-ceiling-selftest:
	@work=$$(mktemp -d); trap 'rm -rf $$work' EXIT; \
	awk '/figure *= *"nets_rerouted"/ { found = 1 } found && /^max/ && !done { $$3 = $$3 - 1; done = 1 } { print }' \
	  $(METAL_ECO_CONFIG) > $$work/short.toml; \
	if ( $(call rehearsal_ceiling,$(METAL_ECO_EDITS),$$work/short.toml) ) > $$work/short.log 2>&1; then \
	  echo "selftest: rehearsal-ceiling passed a ceiling one short"; exit 1; fi; \
	echo "selftest: rehearsal-ceiling fails: $$(cat $$work/short.log)"

# The own checks of the final layout, on the rehearsal's layout: scan shift,
# resets, hold area, clock gating, floorplan and chains, SRAM slew and the
# approved cells
eco-rehearsal-checks: eco-rehearsal
	$(METAL_ECO_MAKE) checks check-approved

# Sign-off of the rehearsal, at 10.0 ns, against the final layout
eco-rehearsal-signoff: eco-rehearsal
	signoff run $(METAL_ECO_CONFIG) -v $(SIGNOFF_ARGS) > build/signoff_$(notdir $(METAL_ECO_SIGNOFF)).log 2>&1; \
	  status=$$?; tail -1 build/signoff_$(notdir $(METAL_ECO_SIGNOFF)).log; exit $$status

# Slack through each replaced cell's output before, and through its spare's
# output after, on the parasitics of each sign-off run
REHEARSAL_SLACKS = $(METAL_ECO_BUILD)/slacks.txt

# $(1) DEF, $(2) sign-off run, $(3) libraries, $(4) corner, $(5) delay, $(6) SDC
REHEARSAL_PATHS = PATHS_DEF=$(1) PATHS_LEFS="$(LAYOUT_LEFS)" PATHS_LIBS="$(3)" \
                  PATHS_SPEF=$(2)/parasitics/$(4).spef PATHS_SDC=$(6) PATHS_DELAY=$(5) \
                  PATHS_EDITS=$(METAL_ECO_EDITS) $(OPENROAD_RUN) scripts/rehearsal_slacks.tcl | grep -v '^\['

# $(1) libraries, $(2) corner, $(3) delay
define rehearsal_slacks
for sdc in constraints/func_100.sdc constraints/shift.sdc; do \
  echo "before, $(METAL_ECO_BASE)/final.def"; \
  $(call REHEARSAL_PATHS,$(METAL_ECO_BASE)/final.def,build/signoff/senna_spm-100,$(1),$(2),$(3),$$sdc); \
  echo "after, $(METAL_ECO_LAYOUT)/final.def"; \
  $(call REHEARSAL_PATHS,$(METAL_ECO_LAYOUT)/final.def,$(METAL_ECO_SIGNOFF),$(1),$(2),$(3),$$sdc); \
done
endef

eco-rehearsal-slacks:
	@mkdir -p $(METAL_ECO_BUILD)
	@set -o pipefail; { \
	  echo "Setup at ss"; $(call rehearsal_slacks,$(SLEW_LIBS),ss_100C_1v60,max); \
	  echo "Hold at ff"; $(call rehearsal_slacks,$(FAST_LIBS),ff_n40C_1v95,min); \
	} > $(REHEARSAL_SLACKS).part 2>&1 || { tail -3 $(REHEARSAL_SLACKS).part; exit 1; }
	@mv $(REHEARSAL_SLACKS).part $(REHEARSAL_SLACKS)
	@cat $(REHEARSAL_SLACKS)
