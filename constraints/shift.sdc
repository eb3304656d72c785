# ==============================================================================
# shift.sdc    Scan mode, shift and capture, one clock
# ==============================================================================

# A copy of this file finds the sibling files from the project's root
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir common.sdc]]} {
    set constraints_dir [file normalize constraints]
}
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: clk clocks the ring node, and both resets bypass their synchronizers
set_case_analysis 1 [get_ports scan_mode]
# scan_en has no case value: the tester changes it between shift (1) and
# capture (0) on clk, so its change is timed as data against the 20 ns budget
# of every input below, into each scan flop's enable and each clock gate's
# test enable. The scan flops' data pins are timed whatever its value.

source [file join $constraints_dir common.sdc]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

# The tester drives every input, the resets included, and samples every output
# on clk. ring_clk reaches nothing in this mode.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -min 0.0  $inputs
set_input_delay {*}$core -max 20.0 $inputs

set outputs [all_outputs]
set_output_delay {*}$core -min 0.0  $outputs
set_output_delay {*}$core -max 20.0 $outputs
