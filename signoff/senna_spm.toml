# ==============================================================================
# senna_spm.toml    Sign-off configuration of the 75 MHz grade
# ==============================================================================

include = ["signoff/senna_spm.limits.toml", "signoff/senna_spm.layout.toml"]
design  = "design.json"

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
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Power of the block's own cells on the sign-off workload, 12% below release
# 1.0's 53.4 mW
[[goal]]
figure = "cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 47.0
