# ==============================================================================
# senna_spm_rehearsal.toml    Sign-off of the metal-only rehearsal
# ==============================================================================

include = ["signoff/senna_spm.limits.toml", "signoff/senna_spm.layout.toml"]
name    = "senna_spm-rehearsal"
design  = "design_100.json"

# The rehearsal is finished in a folder of its own (flow/metal_eco.mk). No
# function changes, so the final netlist is proved against the release's
# synthesized netlist and the RTL.
[vars]
layout = "build/rehearsal/layout"

[files]
synth = "build/synth/senna_spm.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------------------------

# The release's final layout, built in the same run. Only pins of existing
# cells are reconnected, so every cell and filler stays where it was, and the
# block's pins and outline too.
[frozen]
start = "build/layout/final.def"
keep  = ["base_layers", "pins", "outline"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# Timed at 10.0 ns only: the port budgets are absolute delays, so the 75 MHz
# grade's setup follows from it, and hold does not depend on the period.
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

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The nets that eco/rehearsal.txt touches, counted from it before the run:
# for each of the three gates its input nets, its old output net, the
# spare's new output net and the spare group's tie net, 5 + 6 + 5 in all.
# Sign-off counts the metal fill as one net more, which the finish stage
# draws again around the new wires. make check-rehearsal-ceiling holds the
# ceiling to the list's count and one.
[[goal]]
figure = "nets_rerouted"
max    = 17

[[goal]]
figure = "cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 62.7
