# ==============================================================================
# senna_spm.limits.toml    Specification limits of the Senna-SPM block
# ==============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 68000                     # ceiling: twice the planned 34,000 cells

[limits]
ir_drop_pct = 3.0

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0    # estimate, no power model

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.4]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["pt*_in_*"]
modes     = ["func"]
input_ns  = [0.0, 5.3]

[[timing.port]]
name      = ["cand_in_*"]
modes     = ["func"]
input_ns  = [0.0, 6.7]

[[timing.port]]
name      = ["pt*_out_*", "cand_out_*"]
modes     = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name      = ["*"]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# ------------------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_point_rate_mps"
min    = 300.0

[[goal]]
figure = "bench_candidate_rate_mps"
min    = 75.0

[[goal]]
figure = "bench_max_point_latency_cycles"
max    = 7

[[goal]]
figure = "candidate_latency_over_depth"
value  = "bench_max_candidate_latency_cycles - bench_window_depth"
max    = 6

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Fixed at RTL freeze: cells, taps and SRAMs of 2.942 mm2 at 45% give a core of
# 3.616 x 1.808 mm, and the SRAM port-0 channels outside it a die of about
# 3.70 x 1.90 mm (7.02 mm2)
[[goal]]
figure = "die_area_um2"
min    = 6.95e6
max    = 7.20e6
