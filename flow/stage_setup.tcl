# ==============================================================================
# stage_setup.tcl    Settings that a stage's database does not carry
# ==============================================================================

# The stages start from DEF, which keeps no padding and no tool settings.
source [file join [file dirname [info script]] padding.tcl]

# The stock detailed routing step bars no cells, and its antenna repair would
# take any.
set_dont_use $::env(DONT_USE_CELLS)

if {[info exists ::env(LAYOUT_TOOL_TCL)] && $::env(LAYOUT_TOOL_TCL) ne ""} {
  source $::env(LAYOUT_TOOL_TCL)
}
