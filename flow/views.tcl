# ==============================================================================
# views.tcl    Abstract, constraints and timing views of the block
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] modes.tcl]

set name $::env(DESIGN_NAME)
set out  $::env(HANDOFF_DIR)

# ------------------------------------------------------------------------------
# Abstract and constraints, with both corners loaded
# ------------------------------------------------------------------------------

if {$::env(VIEW_STEP) eq "abstract"} {
  load_design 6_final.odb 6_final.sdc
  read_modes
  write_sdc -mode func -no_timestamp [file join $out $name.sdc]
  write_sdc -mode shift -no_timestamp [file join $out ${name}_shift.sdc]
  write_abstract_lef -bloat_occupied_layers [file join $out $name.lef]

  # The driving cells name the slow library, and a timing model would count
  # them into every arc, so the views are written from a copy without them.
  set source [open [file join $out $name.sdc]]
  set copy [open [file join $::env(RESULTS_DIR) 6_views.sdc] w]
  foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}

# ------------------------------------------------------------------------------
# Timing view, one corner to a session
# ------------------------------------------------------------------------------

# With several corners loaded the fast view takes the slow clock-to-output.
if {$::env(VIEW_STEP) eq "timing"} {
  set corner $::env(CORNERS)
  load_design 6_final.odb 6_views.sdc
  read_spef [file join $out ${name}_$corner.spef]
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner -library_name ${name}_$corner [file join $out ${name}_$corner.lib]
}
