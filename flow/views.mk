# ==============================================================================
# views.mk    Hand-off views of the final layout
# ==============================================================================

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF_COPIES = .gds .def .v _slow.spef _fast.spef
HANDOFF_VIEWS  = $(addprefix $(HANDOFF_DIR)/$(HANDOFF_NAME),$(HANDOFF_COPIES) .sdc _shift.sdc \
                   .lef _slow.lib _fast.lib)

views: $(HANDOFF_VIEWS)

$(LAYOUT_DIR)/views.stamp: $(FINISH_OUTPUTS) FORCE
	$(call stage_stamp,$@,$(FINISH_OUTPUTS) flow/views.tcl $(STAGE_FILES),$(STAGE_SETTINGS))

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
