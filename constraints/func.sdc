# ==============================================================================
# func.sdc    Functional mode, core and ring clocks
# ==============================================================================

# A copy of this file, as the flow keeps among its results, finds the sibling
# files from the project's root
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir common.sdc]]} {
    set constraints_dir [file normalize constraints]
}
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# The 75 MHz grade unless a grade's file sets the core period first
if {![info exists ::core_period]} {
    set ::core_period 13.333
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period $::core_period [get_ports clk]
create_clock -name ring_clk -period 50.0   [get_ports ring_clk]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: the ring node runs on ring_clk and both resets pass their synchronizers
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: clk is cut where it enters the ring clock mux, because the
# timer's clock checks ignore case values and would see both clocks there
set_disable_timing -from A1 -to X [get_cells u_ring_clock_mux*u_cell]

# Functional mode: flops take functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir common.sdc]

# ------------------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set points [get_ports {pt*_in_*}]
set_input_delay {*}$core -min 0.0 $points
set_input_delay {*}$core -max 5.3 $points

set candidates [get_ports {cand_in_*}]
set_input_delay {*}$core -min 0.0 $candidates
set_input_delay {*}$core -max 6.7 $candidates

set streams_out [get_ports {pt*_out_* cand_out_*}]
set_output_delay {*}$core -min 0.0 $streams_out
set_output_delay {*}$core -max 6.0 $streams_out

set scan_inputs [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$core -min 0.0 $scan_inputs
set_input_delay {*}$core -max 5.3 $scan_inputs

set scan_outputs [get_ports {scan_out*}]
set_output_delay {*}$core -min 0.0 $scan_outputs
set_output_delay {*}$core -max 6.0 $scan_outputs

# ------------------------------------------------------------------------------
# Ring clock interfaces
# ------------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_data*}]
set_input_delay {*}$ring -min 0.0  $ring_inputs
set_input_delay {*}$ring -max 25.0 $ring_inputs

set ring_outputs [get_ports {ring_out_data*}]
set_output_delay {*}$ring -min 0.0  $ring_outputs
set_output_delay {*}$ring -max 25.0 $ring_outputs

# ------------------------------------------------------------------------------
# Crossings and asynchronous resets
# ------------------------------------------------------------------------------

# clk and ring_clk are asynchronous. Each crossing enters a two-stage
# synchronizer or is held data whose load follows one, so its delay is bounded
# by the shorter period and it has no hold relation.
set crossing_bound $::core_period

# Asynchronous clocks: requests and the staging bank reach clk within one core period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous clocks: no hold relation from ring_clk to clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous clocks: acknowledges and the snapshot bank reach ring_clk within one core period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous clocks: no hold relation from clk to ring_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# rst_n and ring_rst_n assert asynchronously and reach only the two stages of
# their reset synchronizers, which release them on their own clock. They have
# no input delay; each is bounded from its port instead.
set resets [get_ports {rst_n ring_rst_n}]

# Asynchronous resets: the release reaches both synchronizer stages within one core period
set_max_delay -ignore_clock_latency $crossing_bound -from $resets
# Asynchronous resets: no hold relation to either clock
set_false_path -hold -from $resets
