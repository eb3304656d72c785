====================================================================
Run S7: whole sign-off of release 2.1, both grades and the rehearsal
====================================================================

1 Run
=====

Run S7 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit ab8cfe8, with an empty build folder, at 8 threads: synthesis,
floorplan, placement and scan stitching, the clock tree with the spare
cells, routing, the ECO stage, fill, GDS, extraction and the hand-off views
of one layout, then the whole sign-off run of each grade, the project's own
checks with the spare check, the read-back of the views, the RTL checks, the
paths by class, and last the metal-only rehearsal, its sign-off, the own
checks on its layout and its slack record. It took 67 minutes, and ``make
signoff`` exited 0. The three sign-off runs ended::

    SIGNOFF PASS senna_spm: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS senna_spm-100: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS senna_spm-rehearsal: 31 passed; not applicable: rebuilt, levels, record

The record group of each wrote its figures to runs/signoff.csv, which commit
433682f holds. The final DEF is the same file as that of run M2 (SHA-256
f225edd9...), since the flow repeats exactly at its fixed thread count.

2 Figures
=========

The timing figures of run S7 are listed below by grade, mode and corner, in
ns. Hold and mode shift do not depend on the grade.

=======  ======  ===========  ===========  ===========  ===========  ===========  ===========
Grade    Mode    Setup ss     Setup tt     Setup ff     Hold ss      Hold tt      Hold ff
=======  ======  ===========  ===========  ===========  ===========  ===========  ===========
100 MHz  func    +0.263       +1.477       +1.949       +0.415       +0.190       +0.081
75 MHz   func    +3.596       +4.810       +5.189       +0.415       +0.190       +0.081
both     shift   +5.338       +12.165      +14.937      +0.324       +0.171       +0.081
=======  ======  ===========  ===========  ===========  ===========  ===========  ===========

The clock figures were a mean arrival of 4.02 ns at ss, 2.24 ns at typical
and 1.50 ns at ff, a skew of 0.54 ns, a port skew of 0.272 ns and a worst
clock-pin slew of 135.4 ps at typical. The static IR drop was 0.039%
(0.70 mV). Power on each grade's workload at typical is listed below, in
mW, with the SRAMs at the specification's 8 mW each.

=======  ======  ==========  ===========  ==============  ==========  ======  =========
Grade    Clock   Sequential  Combin-      Cell power      Goal        SRAMs   Block
                             ational
=======  ======  ==========  ===========  ==============  ==========  ======  =========
75 MHz   11.105  15.967      19.223       46.295          at most     64.21   110.50
                                                          47.0
100 MHz  14.466  20.571      24.571       59.607          at most     64.23   123.83
                                                          62.7
=======  ======  ==========  ===========  ==============  ==========  ======  =========

The power breakdowns by ``make power-breakdown`` are runs/power/s7_75.rst
and runs/power/s7_100.rst. The bench gave 300 M points/s and 75 M
candidates/s at 13.333 ns, 400 M and 100 M at 10.0 ns, with latencies of 7
and 37 cycles at both. The layout has 41,100 placed cells and 535,652 um2 of
cells, of which 2,160 cells and 17,837 um2 are spares (29,321 cells
synthesized).

The own checks passed::

    PASS spares: every group whole, tied, unloaded and in reach
      cts.def: PASS reach: 11183 flip-flops, nearest whole group median 87.0 um, 99th percentile 133.8 um,
        worst 145.6 um (g_lane[2].u_lane.u_store.g_flag_group[12].group_flags[25]), limit 150 um
      final.def: REPORT area: 2160 spare cells of 17837.1 um2, 3.33% of 535652.5 um2 of standard cells
    PASS hold-area: 1.18% of 535652 um2 of cells (17837 um2 of spares among them) in 1541 hold buffers (6311 um2), limit under 8%
    PASS clock-gating: 95.80% of 11183 flops behind a clock gate, 470 on a free clock, 144 spare flops with a tied clock left out, bar 95%
    PASS output-registers: 0 of 395 stream outputs beyond 200.0 um of their register, worst 136.15 um
    PASS chains: 11183 scan flops in 8 chains of 1398 1398 1398 1398 1398 1398 1398 1397, 144 spare flops outside them
    PASS scan-shift: 8 chains of 1397 to 1398 flops, 33561 bits compared over 5593 cycles
    PASS reset-known: control outputs known in all 615 clk and 164 ring cycles after reset (125 duplicates, 84 drops, 37 read replies)
    PASS sram-slew: 472 SRAM input pins, worst 0.463 ns at g_lane[2].u_lane.u_store.u_way0.u_macro/din0[21], limit 0.5 ns
    PASS views-readback: mode func, slow corner, 1731 port times within 20 ps of the block's
    PASS views-readback: mode func, fast corner, 1731 port times within 20 ps of the block's
    PASS views-readback: mode shift, slow corner, 1732 port times within 20 ps of the block's
    PASS views-readback: mode shift, fast corner, 1732 port times within 20 ps of the block's
    PASS views-readback: GDS outline 3700 x 1893.12 um and 873 pins (1003 shapes, supplies VDD VSS) match the LEF
    PASS views-readback: powered netlist, 93853 cells and 154542 signal pins as in the layout, 269906 supply pins on VDD and VSS, 433019 fill cells left out
    PASS lockstep: seed 1, 200000 cycles equal to release 1.2 at the ports (689447 points, 24297 duplicates, 19489 candidates dropped, 76 core resets)
    PASS window-count: 4288 cases, every set of shared layers against thresholds 0 to 15
    PASS rehearsal-ceiling: eco/rehearsal.txt names 16 nets and the fill, the ceiling of signoff/senna_spm_rehearsal.toml

with the other two lockstep seeds passing and every self-test failing as it
must (69 cases). The largest read-back differences were -15.3 ps (setup of
``pt1_in_data[37]`` at ss) in both modes, +7.9 ps of hold and within 3.4 ps
on the outputs; ``rst_n`` is left out in mode shift (integration notes,
section 6.3).

3 Rehearsal
===========

The rehearsal replaced three gates on real paths by spares (runs/rehearsal.rst)
and its sign-off passed every group, the frozen base layers, pins and
outline among them, with these goals::

    pass cells_added: 0 (at most 0)
    pass cells_removed: 0 (at most 0)
    pass cells_resized: 0 (at most 0)
    pass cells_moved: 0 (at most 0)
    pass nets_rerouted: 17 (at most 17)
    pass cell_power_mw: 59.608 (at most 62.7)

The 17 rerouted nets are the 16 of the edit list and the metal fill. The
own checks on the rehearsal's layout passed as on the release's, and its
slack record is runs/rehearsal.rst, section 3, which run S7 repeated to the
picosecond.

4 Paths by class
================

The worst setup path of each class of the timing plan (specification,
section 6.3) at ss and the worst hold path of mode func at ff are listed
below for the 100 MHz grade, from ``make class-paths`` on the parasitics of
its sign-off run. Times include the clock latency at the launch::

    Setup at ss, constraints/func_100.sdc, parasitics of build/signoff/senna_spm-100
    window compare      slack +0.792 ns, 15 cells, launch at 4.837 ns, data at 12.674 ns, required 13.466 ns
        slowest: _31959_ (or4_1) 1.838, rebuffer270 (buf_2) 0.811, _31973_ (or3_1) 0.753
    settings to lanes   slack +0.710 ns, 19 cells, launch at 5.054 ns, data at 12.364 ns, required 13.075 ns
        slowest: _19991_ (maj3_1) 0.781, _35873_ (nand4_1) 0.774, _35889_ (nor4_1) 0.725
    SRAM read enable    slack +1.333 ns, 18 cells, launch at 4.935 ns, data at 12.121 ns, required 13.453 ns
    flag-group gates    slack +0.537 ns, 16 cells, launch at 4.778 ns, data at 11.813 ns, required 12.351 ns
    window input gates  slack +0.263 ns, 3 cells, launch at 10.925 ns, data at 11.653 ns, required 11.917 ns
        from cand_in_valid to u_window.g_input[7].u_gate.u_cell/GATE
    counter banks       slack +0.981 ns, 19 cells, launch at 4.946 ns, data at 11.966 ns, required 12.947 ns
    window output data  slack +1.299 ns, 9 cells, launch at 5.321 ns, data at 11.522 ns, required 12.821 ns
        slowest: _23470_ (or4_2) 2.139, _23460_ (a211o_2) 0.916, rebuffer6205 (buf_4) 0.582
    Hold at ff
    whole design        slack +0.081 ns, 0 cells, launch at 1.604 ns, data at 1.605 ns, required 1.523 ns

The worst path at 10.0 ns is still the candidate valid into an input gate
(design review, H2). The legalization that moved cells aside for the spares
changed the paths inside the street: the window compare lost 0.35 ns and
the flag-group gates 0.60 ns against run S6, the window output data gained
0.16 ns, and every class keeps at least 0.5 ns but the input gates. At
13.333 ns every class has 3.333 ns more.

5 Release runs
==============

``signoff run ... --release`` on run S7's build folder, each grade in its own
output folder after runs/signoff.csv of run S7 was committed (commit
433682f), took about 14 minutes each and ended::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS senna_spm: 31 passed; not applicable: frozen, rebuilt, levels

    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS senna_spm-100: 31 passed; not applicable: frozen, rebuilt, levels

Between the two, a make call in the build folder rebuilt the layout from the
clock tree stage, since its clock tree stamp read changed inputs; it was
stopped before the routing stage. The cts.def it wrote is the same file as
run M2's, and the final layout, GDS and netlist that the release runs read
were not touched.
