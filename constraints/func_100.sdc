# ==============================================================================
# func_100.sdc    Functional mode of the 100 MHz grade
# ==============================================================================

# The port budgets are absolute delays of the same parts at both grades, so
# only the core period and the crossing bound that follows it change.
set ::core_period 10.0

set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir func.sdc]]} {
    set constraints_dir [file normalize constraints]
}
source [file join $constraints_dir func.sdc]
