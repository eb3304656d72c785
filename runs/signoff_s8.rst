===================================================
Run S8: sign-off of release 2.2, both grades
===================================================

1 Run
=====

Run S8 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 9cffdf9, with an empty build folder, at 8 threads: synthesis,
floorplan, placement and scan stitching, the clock tree with the spare
cells and the port buffers, routing, the ECO stage, fill, GDS, extraction
and the hand-off views of one layout, then the whole sign-off run of each
grade, the project's own checks with the spare check, the read-back of the
views, the RTL checks, the paths by class, and last the metal-only
rehearsal, its sign-off, the own checks on its layout and its slack record.
The layout took 17 minutes. Each grade's sign-off took about 73 minutes,
most of it in DRC (the kit's deck on two threads), and the two grades ended::

    SIGNOFF PASS senna_spm: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS senna_spm-100: 30 passed; not applicable: frozen, rebuilt, levels, record

The own checks, the spare check, the read-back of the views and their
self-tests followed and passed, and so did the RTL checks against release
1.2 and the paths by class. Of the last step, the metal-only rehearsal, the
stage finished, but its sign-off was still running when the run was ended,
so run S8 does not show ``make signoff`` exiting 0. The rehearsal's sign-off
on this build folder is run S8R, and the whole release run of release 2.2
is run S9 (runs/signoff_s9.rst).

The record group of each wrote its figures to runs/signoff.csv. The final
DEF is the same file as that of run Q3 (SHA-256 daa95c8b...), since the flow
repeats exactly at its fixed thread count.

2 Figures
=========

The timing figures of run S8 are listed below by grade, mode and corner, in
ns. Hold and mode shift do not depend on the grade. Mode shift now times
``scan_en`` (runs/scan_en_timing.rst).

=======  ======  ===========  ===========  ===========  ===========  ===========  ===========
Grade    Mode    Setup ss     Setup tt     Setup ff     Hold ss      Hold tt      Hold ff
=======  ======  ===========  ===========  ===========  ===========  ===========  ===========
100 MHz  func    +0.270       +1.462       +1.938       +0.401       +0.188       +0.081
75 MHz   func    +3.603       +4.795       +5.172       +0.401       +0.188       +0.081
both     shift   +5.443       +12.096      +14.870      +0.374       +0.184       +0.081
=======  ======  ===========  ===========  ===========  ===========  ===========  ===========

The clock figures were a mean arrival of 4.06 ns at ss, 2.27 ns at typical
and 1.52 ns at ff, a skew of 0.55 ns, a port skew of 0.268 ns in mode func
and 0.301 ns in mode shift, where all 11,183 registers are port registers
through ``scan_en`` (limit 1.2 ns), and a worst clock-pin slew of 136.3 ps
at typical. The static IR drop was 0.039% (0.70 mV). Power on each grade's
workload at typical is listed below, in mW, with the SRAMs at the
specification's 8 mW each.

=======  ======  ==========  ===========  ==============  ==========  ======  =========
Grade    Clock   Sequential  Combin-      Cell power      Goal        SRAMs   Block
                             ational
=======  ======  ==========  ===========  ==============  ==========  ======  =========
75 MHz   11.142  15.957      19.202       46.300          at most     64.20   110.50
                                                          47.0
100 MHz  14.514  20.558      24.545       59.617          at most     64.21   123.83
                                                          62.7
=======  ======  ==========  ===========  ==============  ==========  ======  =========

The bench gave 300 M points/s and 75 M candidates/s at 13.333 ns, 400 M and
100 M at 10.0 ns, with latencies of 7 and 37 cycles at both. The layout has
40,892 placed cells and 535,336 um2 of cells, of which 2,160 cells and
17,837 um2 are spares (29,321 cells synthesized), and 1,452 hold buffers
(1,541 in run S7).

The own checks passed::

    PASS spares: every group whole, tied, unloaded and in reach
      cts.def: PASS reach: 11183 flip-flops, nearest whole group median 87.0 um, 99th percentile 133.8 um,
        worst 145.6 um (g_lane[2].u_lane.u_store.g_flag_group[12].group_flags[25]), limit 150 um
      final.def: REPORT area: 2160 spare cells of 17837.1 um2, 3.33% of 535335.9 um2 of standard cells
    PASS hold-area: 1.10% of 535336 um2 of cells (17837 um2 of spares among them) in 1452 hold buffers (5912 um2), limit under 8%
    PASS clock-gating: 95.80% of 11183 flops behind a clock gate, 470 on a free clock, 144 spare flops with a tied clock left out, bar 95%
    PASS output-registers: 0 of 395 stream outputs beyond 200.0 um of their register, worst 136.15 um
    PASS chains: 11183 scan flops in 8 chains of 1398 1398 1398 1398 1398 1398 1398 1397, 144 spare flops outside them
    PASS scan-shift: 8 chains of 1397 to 1398 flops, 33561 bits compared over 5593 cycles
    PASS reset-known: control outputs known in all 615 clk and 164 ring cycles after reset (125 duplicates, 84 drops, 37 read replies)
    PASS sram-slew: 472 SRAM input pins, worst 0.445 ns at g_lane[2].u_lane.u_store.u_way0.u_macro/din0[21], limit 0.5 ns
    PASS views-readback: mode func, slow corner, 1731 port times within 20 ps of the block's
    PASS views-readback: mode func, fast corner, 1731 port times within 20 ps of the block's
    PASS views-readback: mode shift, slow corner, 1734 port times within 20 ps of the block's
    PASS views-readback: mode shift, fast corner, 1734 port times within 20 ps of the block's
    PASS views-readback: GDS outline 3700 x 1893.12 um and 873 pins (1003 shapes, supplies VDD VSS) match the LEF
    PASS views-readback: powered netlist, 93645 cells and 154162 signal pins as in the layout, 269074 supply pins on VDD and VSS, 433025 fill cells left out

and the self-tests of the checks, the approved cells, the floorplan check,
the spare check and the read-back passed, each failing on its broken inputs
as it must. The largest read-back differences
were -10.2 ps (setup of ``pt1_in_data[48]`` at ss) in both modes, +8.7 ps of
hold and within 4.9 ps on the outputs; ``rst_n`` is left out in mode shift
(integration notes, section 6.3). The models of mode shift give ``scan_en``
a setup of 2.58 ns at ss and 0.88 ns at ff and a hold of 2.06 and 0.80 ns,
which the block's own timing matches within 1.1 ps.

3 Rehearsal
===========

The edit list ``eco/rehearsal.txt`` names the same pins and nets in this
layout as in release 2.1's, which was checked pin by pin on the final DEF
before the run, and the three replaced gates drive the same loads. Run S8
ended during the rehearsal's sign-off, before the own checks on the
rehearsal's layout and its slack record. Runs S8R and S9 finished them
(runs/signoff_s9.rst, runs/rehearsal.rst).

4 Paths by class
================

The worst setup path of each class of the timing plan (specification,
section 6.3) at ss and the worst hold path of mode func at ff are listed
below for the 100 MHz grade, from ``make class-paths`` on the parasitics of
its sign-off run. Times include the clock latency at the launch::

    Setup at ss, constraints/func_100.sdc, parasitics of build/signoff/senna_spm-100
    window compare      slack +0.665 ns, 15 cells, launch at 5.064 ns, data at 12.692 ns, required 13.357 ns
    settings to lanes   slack +0.497 ns, 20 cells, launch at 4.801 ns, data at 12.758 ns, required 13.254 ns
        slowest: _18955_ (or4_1) 1.328, _19348_ (or2_2) 0.798, rebuffer5300 (buf_1) 0.554
    SRAM read enable    slack +1.523 ns, 18 cells, launch at 4.993 ns, data at 11.980 ns, required 13.504 ns
    flag-group gates    slack +1.234 ns, 19 cells, launch at 5.009 ns, data at 11.423 ns, required 12.657 ns
    window input gates  slack +0.270 ns, 3 cells, launch at 10.964 ns, data at 11.806 ns, required 12.076 ns
        from cand_in_valid to u_window.g_input[7].u_gate.u_cell/GATE
    counter banks       slack +0.952 ns, 19 cells, launch at 4.996 ns, data at 12.027 ns, required 12.979 ns
    window output data  slack +1.023 ns, 9 cells, launch at 5.350 ns, data at 11.827 ns, required 12.851 ns
    Hold at ff
    whole design        slack +0.081 ns, 0 cells, launch at 1.626 ns, data at 1.627 ns, required 1.546 ns

The worst path at 10.0 ns is still the candidate valid into an input gate
(design review, H2). Against run S7 the new repair moved the classes inside
the street: settings to lanes lost 0.21 ns (+0.497 ns, the only class but
the input gates under 0.5 ns), the window compare 0.13 ns and the window
output data 0.28 ns, while the flag-group gates gained 0.70 ns and the SRAM
read enable 0.19 ns. At 13.333 ns every class has 3.333 ns more.
