===================================================
Run S4: whole sign-off of release 1.1
===================================================

1 Run
=====

Run S4 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 35850c3, with an empty build folder: synthesis, floorplan, placement
and scan stitching, the tree builder's clock tree with the clock gates
placed at their registers and the flip-flops held, routing, the ECO stage,
fill, GDS, extraction and the hand-off views, then the whole sign-off run,
the project's own checks and the read-back of the views. It took 77 minutes
on 8 threads, about 46 of them in the sign-off run. ``make signoff`` exited 0. Its
placed layout and clock tree stage are the same files as those of run S3
and run E14 (runs/clock_power.rst). The sign-off run ended::

    PASS  electrical   19 of 19 items passed, 386 s
    PASS  slack        48 of 48 items passed, 391 s
    PASS  power        4 of 4 items passed, 501 s
    PASS  clocks       13 of 13 items passed, 707 s
    PASS  lvs          10 of 10 items passed, 1534 s
    PASS  drc          3 of 3 items passed, 2691 s
    PASS  goals        7 of 7 items passed, 0 s
            pass cell_power_mw: 46.394 (at most 47)
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS senna_spm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock group compares the project with the locked limits outside the
checkout, which a separate clone does not have; ``signoff lock`` in the
project's own checkout showed the limits and the testbench equal.
runs/signoff.csv holds the figures that this run recorded.

2 Figures
=========

The timing figures of run S4 are listed below by mode and corner, in ns.

======  ===========  ===========  ===========  ===========  ===========  ===========
Mode    Setup ss     Setup tt     Setup ff     Hold ss      Hold tt      Hold ff
======  ===========  ===========  ===========  ===========  ===========  ===========
func    +1.327       +3.848       +4.687       +0.381       +0.188       +0.091
shift   +5.032       +11.905      +14.715      +0.386       +0.165       +0.090
======  ===========  ===========  ===========  ===========  ===========  ===========

The clock figures were a mean arrival of 4.35 ns at ss, 2.40 ns at typical
and 1.60 ns at ff, a skew of 0.51 ns, a port skew of 0.27 ns and a worst
clock-pin slew of 134.9 ps at typical. Power on the workload at typical was
110.60 mW: 46.39 mW in the block's own cells (clock 11.53, sequential 15.55,
combinational 19.32) and 64.21 mW in the SRAMs at the specification's 8 mW
each. The static IR drop was 0.039% (0.70 mV). The power breakdown of the
run is runs/power/s4.rst.

The own checks passed::

    PASS hold-area: 2.69% of 525381 um2 of cells in 3308 hold buffers (14157 um2), limit under 8%
    PASS clock-gating: 96.15% of 11142 flops behind a clock gate, 429 on a free clock, bar 95%
    PASS output-registers: 0 of 395 stream outputs beyond 200.0 um of their register, worst 141.13 um
    PASS chains: 11142 scan flops in 8 chains of 1393 1393 1393 1392 1393 1393 1393 1392
    PASS sram-slew: 472 SRAM input pins, worst 0.460 ns at g_lane[2].u_lane.u_store.u_way0.u_macro/din0[20], limit 0.5 ns
    PASS views-readback: slow corner, 1732 port times within 20 ps of the block's
    PASS views-readback: fast corner, 1732 port times within 20 ps of the block's

with every self-test failing as it must. All 440 SRAM channel buffers stood
in the final layout, and the worst SRAM input slew fell from 0.493 ns (run
S3) to 0.460 ns.

3 SRAM clock pins
=================

``make sram-clock-report`` on the final layout gave the arrivals below,
in ns, each SRAM clock pin against the clock pins of its lane's flops. The
columns are the latest and earliest SRAM pin of the lane, and the lane's
flops.

=====  ======  =========================  =========================
Lane   Corner  SRAM pins, earliest to     Flops, min / mean / max
               latest
=====  ======  =========================  =========================
0      ss      4.191 to 4.363             2.935 / 4.469 / 4.681
1      ss      4.239 to 4.675             3.308 / 4.488 / 4.593
2      ss      4.387 to 4.713             3.263 / 4.586 / 4.705
3      ss      4.417 to 4.709             3.117 / 4.470 / 4.654
0      ff      1.416 to 1.474             1.004 / 1.504 / 1.574
1      ff      1.425 to 1.554             1.124 / 1.508 / 1.556
2      ff      1.461 to 1.577             1.082 / 1.523 / 1.575
3      ff      1.477 to 1.555             1.026 / 1.484 / 1.563
=====  ======  =========================  =========================

The SRAM pins lie between 0.28 ns before and 0.19 ns after their lane's mean
at ss. Three pins are later than every flop of their lane, by up to 0.08 ns
at ss (lane 1, way 1, ``clk1``), which the slack group's SRAM paths
include. Their slews were at most 0.265 ns at ss and 0.115 ns at ff. The
report judges nothing, so this stays an open item.

4 Release run
=============

``signoff run signoff/senna_spm.toml --release`` on the database of run S4,
in its own output folder, took 56 minutes and ended::

    PASS  drc          3 of 3 items passed, 3350 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS senna_spm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

This database is release 1.1.
