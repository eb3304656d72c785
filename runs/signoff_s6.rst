===================================================
Run S6: whole sign-off of release 2.0, both grades
===================================================

1 Run
=====

Run S6 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 0c723fe, with an empty build folder, at 8 threads: synthesis,
floorplan, placement and scan stitching, the clock tree, routing, the ECO
stage, fill, GDS, extraction and the hand-off views of one layout, then the
whole sign-off run of each grade, the project's own checks, the read-back of
the views, the RTL checks and the reports of the paths by class. It took 40
minutes, and ``make signoff`` exited 0. The two sign-off runs ended::

    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS senna_spm: 30 passed; not applicable: frozen, rebuilt, levels, record

    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS senna_spm-100: 30 passed; not applicable: frozen, rebuilt, levels, record

The final DEF is the same file as that of run G3 (SHA-256 69fb997a...), since
the flow repeats exactly at its fixed thread count. runs/signoff.csv holds the
figures that this run recorded for both configurations.

2 Figures
=========

The timing figures of run S6 are listed below by grade, mode and corner, in
ns. Hold and mode shift do not depend on the grade.

=======  ======  ===========  ===========  ===========  ===========  ===========  ===========
Grade    Mode    Setup ss     Setup tt     Setup ff     Hold ss      Hold tt      Hold ff
=======  ======  ===========  ===========  ===========  ===========  ===========  ===========
100 MHz  func    +0.275       +1.487       +1.948       +0.412       +0.176       +0.075
75 MHz   func    +3.608       +4.812       +5.162       +0.412       +0.176       +0.075
both     shift   +5.661       +12.321      +15.025      +0.321       +0.130       +0.068
=======  ======  ===========  ===========  ===========  ===========  ===========  ===========

The clock figures were a mean arrival of 4.05 ns at ss, 2.26 ns at typical
and 1.51 ns at ff, a skew of 0.55 ns, a port skew of 0.264 ns and a worst
clock-pin slew of 134.7 ps at typical. The static IR drop was 0.039%
(0.70 mV). Power on each grade's workload at typical is listed below, in
mW, with the SRAMs at the specification's 8 mW each.

=======  ======  ==========  ===========  ==============  ==========  ======  =========
Grade    Clock   Sequential  Combin-      Cell power      Goal        SRAMs   Block
                             ational
=======  ======  ==========  ===========  ==============  ==========  ======  =========
75 MHz   11.091  16.000      19.238       46.329          at most     64.21   110.54
                                                          47.0
100 MHz  14.447  20.614      24.595       59.657          at most     64.23   123.88
                                                          62.7
=======  ======  ==========  ===========  ==============  ==========  ======  =========

The power breakdowns by ``make power-breakdown`` are runs/power/s6_75.rst
and runs/power/s6_100.rst. The bench gave 300 M points/s and 75 M
candidates/s at 13.333 ns, 400 M and 100 M at 10.0 ns, with latencies of 7
and 37 cycles at both. The layout has 38,777 placed cells and 519,077 um2 of
cells (29,321 cells synthesized).

The own checks passed::

    PASS hold-area: 1.14% of 519077 um2 of cells in 1451 hold buffers (5898 um2), limit under 8%
    PASS clock-gating: 95.80% of 11183 flops behind a clock gate, 470 on a free clock, bar 95%
    PASS output-registers: 0 of 395 stream outputs beyond 200.0 um of their register, worst 136.15 um
    PASS chains: 11183 scan flops in 8 chains of 1398 1398 1398 1398 1398 1398 1398 1397
    PASS scan-shift: 8 chains of 1397 to 1398 flops, 33561 bits compared over 5593 cycles
    PASS reset-known: control outputs known in all 615 clk and 164 ring cycles after reset (125 duplicates, 84 drops, 37 read replies)
    PASS sram-slew: 472 SRAM input pins, worst 0.461 ns at g_lane[2].u_lane.u_store.u_way0.u_macro/din0[26], limit 0.5 ns
    PASS views-readback: slow corner, 1731 port times within 20 ps of the block's
    PASS views-readback: fast corner, 1731 port times within 20 ps of the block's
    PASS views-readback: GDS outline 3700 x 1893.12 um and 873 pins (1003 shapes, supplies VDD VSS) match the LEF
    PASS lockstep: seed 1, 200000 cycles equal to release 1.2 at the ports (689447 points, 24297 duplicates, 19489 candidates dropped, 76 core resets)
    PASS lockstep: seed 2, 200000 cycles equal to release 1.2 at the ports (689460 points, 25295 duplicates, 21576 candidates dropped, 68 core resets)
    PASS lockstep: seed 3, 200000 cycles equal to release 1.2 at the ports (688181 points, 24580 duplicates, 21270 candidates dropped, 81 core resets)
    PASS window-count: 4288 cases, every set of shared layers against thresholds 0 to 15

with every self-test failing as it must. The read-back compares one port time
fewer than in run S4, because the views' functional mode cuts the setup of
``scan_en`` (design review, section 7, H3).

3 Paths by class
================

The worst setup path of each class of the timing plan (specification,
section 6.3) at ss and the worst hold path of mode func at ff are listed
below for the 100 MHz grade, from ``make class-paths`` on the parasitics of
its sign-off run. The script was corrected after run S6 to read the
parasitics before the constraints, as sign-off does, so that the port
budgets count from the same mean arrival; the lines below are from the
corrected script (commit of this record) on run S6's build folder. Times
include the clock latency at the launch::

    Setup at ss, constraints/func_100.sdc, parasitics of build/signoff/senna_spm-100
    window compare      slack +1.146 ns, 15 cells, launch at 5.277 ns, data at 12.261 ns, required 13.407 ns
        from u_window.compare_data[104]$_DFF_P_/Q to u_window.decide_match[7]$_DFF_PP0_/D
        slowest: _28251_ (or4_4) 1.361, rebuffer268 (buf_1) 0.821, rebuffer3708 (buf_6) 0.711
    settings to lanes   slack +0.703 ns, 20 cells, launch at 4.856 ns, data at 12.363 ns, required 13.066 ns
        from g_lane[3].u_lane.p0_data[18]$_DFF_P_/Q to g_lane[3].u_lane.u_store.p1_flag$_DFF_P_/D
        slowest: _35247_ (or3_1) 1.082, _18892_ (and2b_4) 0.681, _35236_ (nand4_1) 0.609
    SRAM read enable    slack +1.506 ns, 18 cells, launch at 4.944 ns, data at 11.933 ns, required 13.439 ns
        from g_lane[0].u_lane.p0_data[17]$_DFF_P_/Q to g_lane[0].u_lane.u_store.u_way1.u_macro/csb1
        slowest: _20597_ (or4_4) 0.997, _20596_ (or3_4) 0.783, _20329_ (and4_1) 0.578
    flag-group gates    slack +1.133 ns, 18 cells, launch at 5.001 ns, data at 11.368 ns, required 12.502 ns
        from g_lane[1].u_lane.u_store.p2_from_newer$_DFF_P_/Q to g_lane[1].u_lane.u_store.g_flag_group[9].u_gate.u_cell/GATE
        slowest: rebuffer4706 (buf_1) 0.670, rebuffer5329 (buf_2) 0.661, _19243_ (nand2_8) 0.502
    window input gates  slack +0.275 ns, 3 cells, launch at 10.953 ns, data at 11.651 ns, required 11.926 ns
        from cand_in_valid to u_window.g_input[7].u_gate.u_cell/GATE
        slowest: input786 (buf_12) 0.281, remap1080 (nand2_8) 0.168, rebuffer330 (inv_4) 0.126
    counter banks       slack +1.221 ns, 17 cells, launch at 4.993 ns, data at 11.803 ns, required 13.024 ns
        from u_ring.u_counters.increment[12]$_DFF_PP0_/Q to u_ring.u_counters.g_bank[4].bank_count[31]$_DFF_PP0_/D
        slowest: _22268_ (and4_1) 0.488, _22256_ (and3_1) 0.463, _22236_ (and3_1) 0.463
    window output data  slack +1.138 ns, 8 cells, launch at 5.423 ns, data at 11.728 ns, required 12.867 ns
        from u_window.write_slot[6]$_DFF_PP0_/Q to u_window.out_data[14]$_DFF_P_/D
        slowest: _23470_ (or4_2) 2.179, rebuffer2511 (buf_2) 1.032, rebuffer2507 (buf_2) 0.695
    Hold at ff
    whole design        slack +0.075 ns, 0 cells, launch at 1.617 ns, data at 1.617 ns, required 1.543 ns
        from u_window.compare_data[8]$_DFF_P_/Q to u_window.decide_data[8]$_DFF_P_/D
        slowest: none, a wire from register to register

At 13.333 ns the same paths have 3.333 ns more slack, since the port
budgets are absolute delays::

    window compare      slack +4.479 ns, 15 cells, launch at 5.277 ns, data at 12.261 ns, required 16.740 ns
    settings to lanes   slack +4.036 ns, 20 cells, launch at 4.856 ns, data at 12.363 ns, required 16.399 ns
    SRAM read enable    slack +4.839 ns, 18 cells, launch at 4.944 ns, data at 11.933 ns, required 16.772 ns
    flag-group gates    slack +4.466 ns, 18 cells, launch at 5.001 ns, data at 11.368 ns, required 15.835 ns
    window input gates  slack +3.608 ns, 3 cells, launch at 10.953 ns, data at 11.651 ns, required 15.259 ns
    counter banks       slack +4.554 ns, 17 cells, launch at 4.993 ns, data at 11.803 ns, required 16.357 ns
    window output data  slack +4.471 ns, 8 cells, launch at 5.423 ns, data at 11.728 ns, required 16.200 ns
    whole design        slack +0.075 ns, 0 cells, launch at 1.617 ns, data at 1.617 ns, required 1.543 ns

The worst path of the whole design at 10.0 ns is the candidate valid into
an input gate, whose clock pin sees the clock 1.5 ns before the mean of the
port registers (section 6.3 of the specification, design review H2). The
window compare's worst stages are now the or4 of the cluster equality and
two rebuffers, not the count. The hold of mode shift at ff (+0.068 ns) is
sign-off's figure.

4 Release runs
==============

``signoff run ... --release`` on run S6's build folder, each configuration
in its own output folder after runs/signoff.csv of run S6 was committed
(commit faa3f78), took about 16 minutes each and ended::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 36 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS senna_spm: 31 passed; not applicable: frozen, rebuilt, levels

    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 34 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS senna_spm-100: 31 passed; not applicable: frozen, rebuilt, levels

The goals of the 100 MHz configuration were::

    pass period_ns: 10 (at most 10)
    pass bench_point_rate_mps: 400 (at least 400)
    pass bench_candidate_rate_mps: 100 (at least 100)
    pass cell_power_mw: 59.657 (at most 62.7)

and those of the locked limits (rates, latencies, die area) passed at both
grades. This database is release 2.0.

5 SRAM clock pins and what was not checked
===========================================

``make sram-clock-report``'s script, run by hand on the final layout after
the run, gave the SRAM clock pins between 0.10 ns before and 0.19 ns after
the mean of their lane's flops at ss. Two pins are later than every flop of
their lane, by up to 0.06 ns (lane 1, way 1, ``clk1``), which the slack
group's SRAM paths include. It judges nothing. The powered netlist was not
checked by LVS on its own; sign-off's LVS passed on the final netlist.
