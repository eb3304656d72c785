# ==============================================================================
# senna_spm_eco.toml    Sign-off of the late-candidate ECO on release 1.1
# ==============================================================================

include = "signoff/senna_spm.limits.toml"
name    = "senna_spm-eco"

# The patched copy of the sources, as eco/eco.mk writes it: the design file
# names the patched RTL, testbench and model
design  = "build/eco/design.json"

# The ECO layout is finished in a folder of its own, and synthesis of the
# patched RTL gives the netlist that the final one is proved against
[vars]
layout = "build/eco/layout"

[files]
synth = "build/eco/synth/senna_spm.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------------------------

# Release 1.1's final layout, built in the same run. The edit adds one gate
# and rewires one register input, so nothing that the integration or the
# clock tree sees may change, and no start cell may move. Filler cells are
# not compared.
[frozen]
start = "build/layout/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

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
# SRAM
# ------------------------------------------------------------------------------

# Run-time copies of the kit's views, written by scripts/sram_views.tcl: the
# LEF has a gate area on every input pin, so that antenna repair protects the
# macro inputs, and the Liberty leaves out the view's per-edge internal power,
# since the limits' 8 mW for each SRAM is the specification's estimate of the
# whole macro
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/cells/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib  = "build/cells/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_signoff.lib"

[[timing.macro_pin]]
name   = ["g_lane*.u_lane.u_store.u_way*.u_macro/addr0*",
          "g_lane*.u_lane.u_store.u_way*.u_macro/addr1*",
          "g_lane*.u_lane.u_store.u_way*.u_macro/wmask0*"]
reason = "the view limits these pins to 0.04 ns, which no cell meets; sign-off holds them to the SDC's design-wide 1.5 ns, the flow buffers every SRAM input off the street edge at its channel's mouth, and the own check sram-slew holds every SRAM input to 0.5 ns, the view's default for its other inputs, on extracted wires at ss"

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous core reset, released through the two stages of u_core_reset"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "asynchronous ring reset, released through the two stages of u_ring_reset"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, and the tester drives the resets on clk"

# ------------------------------------------------------------------------------
# Handshakes between clk and ring_clk
# ------------------------------------------------------------------------------

# The apply, snapshot, reload and ready handshakes each enter the other clock
# through a sync_2ff
[[crossing]]
scheme = "synchroniser"
from   = ["*"]
to     = ["*.stage1"]
reason = "four-phase handshake signals into the first stage of a sync_2ff"

# The staging bank holds still from its load until the apply handshake has
# closed, and the working registers load on the synchronized request
[[crossing]]
scheme   = "qualified"
from     = ["u_ring.staging_*"]
to       = ["u_ring.u_settings.phi_band*", "u_ring.u_settings.z_band*", "u_ring.u_settings.phi_window*",
            "u_ring.u_settings.z_window*", "u_ring.u_settings.threshold*", "u_ring.u_settings.lane_enable*"]
gated_by = ["u_ring.u_settings.u_apply_sync.stage2"]
reason   = "held settings, loaded in the clk domain on the synchronized apply request"

# The snapshot bank changes only by a copy, and the ring side samples it only
# while no transfer is open and the core is ready, as its synchronizers show
[[crossing]]
scheme   = "qualified"
from     = ["u_ring.u_counters.snapshot*"]
to       = ["u_ring.ring_out_data*"]
gated_by = ["u_ring.u_ready_sync.stage2", "u_ring.u_apply_ack_sync.stage2", "u_ring.u_snapshot_ack_sync.stage2"]
reason   = "held counter snapshot, read on the ring side only between transfers"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Power of the block's own cells on the sign-off workload, as for release 1.1
[[goal]]
figure = "cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 47.0

# The edit is one nor2b gate on three nets: the old input_active net, the age
# test and the new net into compare_active/D. Antenna diodes are physical
# cells, which the figures leave out. All metal fill counts as one net, and
# the finish stage draws it again around the new wires.
[[goal]]
figure = "cells_added"
max    = 1

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 4

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# The late candidate compared again, as in release 1.1. The patch goes to
# the patched copy of the sources, which the bench of this configuration reads.
[[fault]]
name  = "late_term_removed"
build = "patch -d build/eco/src -p1 < eco/faults/late_term_removed.patch"
fails = "bench"
