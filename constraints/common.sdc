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

# The cells' own limit at ss. The SRAM view limits address and mask slew to
# 0.04 ns, which no cell meets, and the flow reads a copy in which every SRAM
# input is held to 0.5 ns instead, the default that the view sets for its
# data and select pins. The timer takes a slew limit in the SDC only for the
# whole design, and 0.5 ns there had repair buffer 7,000 nets for nothing but
# that limit, so the SRAM inputs keep theirs in the view alone.
set_max_transition 1.5 [current_design]
