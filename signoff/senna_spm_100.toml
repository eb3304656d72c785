# ==============================================================================
# senna_spm_100.toml    Sign-off configuration of the 100 MHz grade
# ==============================================================================

include = ["signoff/senna_spm.limits.toml", "signoff/senna_spm.layout.toml"]
name    = "senna_spm-100"
design  = "design_100.json"

# The layout paths follow flow/flow.mk, which keeps each stage's DEF in
# build/layout and the flow's results below it
[vars]
layout = "build/layout"

[files]
synth = "build/synth/senna_spm.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_100.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 10.0

# From the bench runs at a 10.0 ns clock
[[goal]]
figure = "bench_point_rate_mps"
min    = 400.0

[[goal]]
figure = "bench_candidate_rate_mps"
min    = 100.0

# The 75 MHz grade's 47.0 mW scaled by 100/75, the same energy per item
[[goal]]
figure = "cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 62.7
