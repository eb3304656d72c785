=====================================================================
Runs S8R and S9: the rehearsal of release 2.2 and its release run
=====================================================================

1 Run S8R
=========

Run S8's ``make signoff`` ended before its last step (runs/signoff_s8.rst):
its build folder held the rehearsal's layout, since the rehearsal stage had
finished, but the rehearsal's sign-off was still running. Run S8R is the
rehearsal's sign-off, ``make eco-rehearsal-signoff SIGNOFF_ARGS=--record``,
on run S8's build folder in a clean checkout of commit 9cffdf9. Make found
every stage up to date and ran only the sign-off, which took 49 minutes and
ended::

    PASS  frozen       3 of 3 items passed
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass outline: 0 changes
    PASS  goals        13 of 13 items passed
            pass cells_added: 0 (at most 0)
            pass cells_removed: 0 (at most 0)
            pass cells_resized: 0 (at most 0)
            pass cells_moved: 0 (at most 0)
            pass nets_rerouted: 17 (at most 17)
            pass cell_power_mw: 59.618 (at most 62.7)
    SIGNOFF PASS senna_spm-rehearsal: 31 passed; not applicable: rebuilt, levels, record

Its record group wrote the rehearsal's rows of runs/signoff.csv (commit
6082ec9), which until then held run S7's rows of release 2.1's layout. Run
S8R did not run the own checks on the rehearsal's layout or its slack
record; run S9 ran both.

2 Run S9
========

Run S9 is ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of
commit 6082ec9, with an empty build folder, at 8 threads. Commit 6082ec9
differs from release 2.2's build commit 9cffdf9 only in documents and in
runs/signoff.csv, so the run builds release 2.2's layout. Every sign-off run
in it, of both grades and of the rehearsal, ran against the release bars,
with nothing open, and its record group compared the run's figures with
runs/signoff.csv: the grades' rows of run S8 and the rehearsal's of run
S8R.

It took 184 minutes, and ``make signoff`` exited 0. By the times of its
files, the layout took 10 minutes, each grade's sign-off 43 (most of it in
LVS and DRC), the own checks, the read-back, the RTL checks and the paths by
class 33, the rehearsal's stage 3, its sign-off 43, and the own checks on
its layout and its slack record 9. The three sign-off runs ended::

    PASS  goals        7 of 7 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS senna_spm: 31 passed; not applicable: frozen, rebuilt, levels

    PASS  goals        10 of 10 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS senna_spm-100: 31 passed; not applicable: frozen, rebuilt, levels

    PASS  frozen       3 of 3 items passed
    PASS  goals        13 of 13 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS senna_spm-rehearsal: 32 passed; not applicable: rebuilt, levels

The final DEF is the same file as run S8's (SHA-256 daa95c8b...), and the
rehearsal's final DEF the same as run S8R's (SHA-256 50a0e2c0...), since
the flow repeats exactly at its fixed thread count. Each figure that the
record groups compared equalled its recorded value, so the figures of run S8
(runs/signoff_s8.rst, sections 2 and 4) are run S9's too: setup in mode func
at ss +3.603 ns at 13.333 ns and +0.270 ns at 10.0 ns, hold +0.081 ns at ff,
cell power 46.30 mW and 59.62 mW against goals of 47.0 and 62.7 mW. The
own checks, the spare check, the read-back of the views (1,731 port times in
mode func and 1,734 in mode shift, each within 20 ps), every self-test, the
RTL checks (3 x 200,000 cycles equal to release 1.2 at the ports, and the
window's count over 4,288 cases) and the paths by class passed, with the
figures of run S8.

3 Rehearsal on release 2.2's layout
===================================

The rehearsal's sign-off of run S9 found 0 cells added, removed, resized or
moved, 17 nets rerouted against a ceiling of 17 (the 16 listed nets and
the fill), no change to the base layers, pins or outline, and setup at ss
of +0.270 ns at 10.0 ns in mode func and +5.437 ns in mode shift, hold
+0.081 ns at ff, and cell power 59.618 mW. The own checks on the
rehearsal's layout passed::

    PASS scan-chains: 8 chains traced in final.def, 144 spare flops outside them
    PASS scan-shift: 8 chains of 1397 to 1398 flops, 33561 bits compared over 5593 cycles
    PASS reset-known: control outputs known in all 615 clk and 164 ring cycles after reset (125 duplicates, 84 drops, 37 read replies)
    PASS hold-area: 1.10% of 535336 um2 of cells (17837 um2 of spares among them) in 1452 hold buffers (5912 um2), limit under 8%
    PASS clock-gating: 95.80% of 11183 flops behind a clock gate, 470 on a free clock, 144 spare flops with a tied clock left out, bar 95%
    PASS chains: 11183 scan flops in 8 chains of 1398 1398 1398 1398 1398 1398 1398 1397, 144 spare flops outside them
    PASS sram-slew: 472 SRAM input pins, worst 0.445 ns at g_lane[2].u_lane.u_store.u_way0.u_macro/din0[21], limit 0.5 ns

with the rest of the floorplan check and the approved cells in every
netlist of the rehearsal. The slack record (``make eco-rehearsal-slacks``)
is listed in runs/rehearsal.rst, section 3.
