# ==============================================================================
# senna_spm.layout.toml    Macros, crossings and scan of every configuration
# ==============================================================================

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
# Planted faults
# ------------------------------------------------------------------------------

# A late candidate compared again, as in release 1.1
[[fault]]
patch = "tests/faults/late_term_removed.patch"
fails = "bench"
