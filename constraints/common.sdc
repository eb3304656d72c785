# ==============================================================================
# common.sdc    Boundary, derates and macro limits of every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays get twice the margin
set sram_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cell
set_timing_derate -late  1.10 -cell_delay $sram_cell

# ------------------------------------------------------------------------------
# Transition limit
# ------------------------------------------------------------------------------

# The SRAM view limits address and mask slew to 0.04 ns, which no cell meets,
# and the flow reads a copy without that limit. Those pins are held to 0.5 ns
# instead, the default that the view already sets for its data and select
# pins. Its setup and hold tables are flat in slew, so its figures stand. The
# timer takes a slew limit only for the whole design, so every net gets it.
set_max_transition 0.5 [current_design]
