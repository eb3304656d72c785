=================================================
Run S3: whole sign-off with the output registers
=================================================

1 Run
=====

Run S3 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 76420af, with an empty build folder: synthesis, floorplan with the
SRAM channel buffers and the output register bands, placement and scan
stitching, the own clock tree with the flip-flops held in place, routing,
the ECO stage, fill, GDS, extraction and the hand-off views, then the whole
sign-off run, the project's own checks and the read-back of the views. It
took 74 minutes on 8 threads, 46 of them in the sign-off run. Both ECO
rounds found no pin over its limit. ``make signoff`` exited 0. The sign-off
run ended::

    PASS  electrical   19 of 19 items passed, 350 s
    PASS  slack        48 of 48 items passed, 356 s
    PASS  clocks       13 of 13 items passed, 668 s
    PASS  lvs          10 of 10 items passed, 1581 s
    PASS  drc          3 of 3 items passed, 2781 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS senna_spm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock group compares the project with the locked limits outside the
checkout, which a separate clone does not have; ``signoff lock`` in the
project's own checkout showed the limits equal. runs/signoff.csv holds the
figures that this run recorded. Its final layout is the same file as that
of run P-A3 (runs/output_bands.rst), which the same commit built in another
folder.

2 Figures
=========

The timing figures of run S3 are listed below by mode and corner, in ns.

======  ===========  ===========  ===========  ===========
Mode    Setup ss     Setup ff     Hold ss      Hold ff
======  ===========  ===========  ===========  ===========
func    +1.180       +4.747       +0.464       +0.091
shift   +5.177       +14.818      +0.421       +0.064
======  ===========  ===========  ===========  ===========

At the typical corner setup is +3.934 ns (func) and +12.042 ns (shift), and
hold +0.192 ns (func) and +0.172 ns (shift). The other main figures are
listed below, with those of run S1.

=================================  ======================  ======================
Figure                             Run S1                  Run S3
=================================  ======================  ======================
Utilization                        44.2%                   44.3%
Cells, synthesis                   28,119                  28,119
Cells, placed                      38,891                  39,921
Cell area                          537,687 um2             546,829 um2
Clock latency, ss                  4.02 ns                 4.44 ns
Clock latency, tt / ff             2.23 / 1.50 ns          2.47 / 1.65 ns
Clock skew, ss                     0.76 ns                 0.59 ns
Port skew                          0.49 ns                 0.26 ns
Clock-pin slew, typical            139.6 ps                116.3 ps
Clock cells (clock_*, clkbuf_*)    2,149                   2,551
Clock power                        16.6 mW                 18.8 mW
Power on the workload, typical     148 mW                  150.7 mW
Static IR drop                     0.059% (1.06 mV)        0.059% (1.06 mV)
Slew misses                        0                       0
Hold buffers (own check)           2.02%                   2.21%
SRAM input slew (own check)        0.422 ns                0.493 ns
Clock gating (own check)           96.15%                  96.15%
Stream outputs, register to pin    up to 3015 um           up to 141 um
=================================  ======================  ======================

The output registers now stand at the east edge, so their wire moved inside
the block; the clock tree reaches the die's corners for them and is 0.42 ns
longer at ss, with a lower skew and port skew (runs/output_bands.rst).

3 Own checks and read-back
==========================

``make signoff`` then ran the project's own checks on the same layout, each
with its self-test. Their result lines read::

    PASS scan-shift: 8 chains of 1392 to 1393 flops, 33442 bits compared over 5573 cycles
    PASS reset-known: control outputs known in all 615 clk and 164 ring cycles after reset (125 duplicates, 84 drops, 37 read replies)
    PASS hold-area: 2.21% of 546829 um2 of cells in 2946 hold buffers (12092 um2), limit under 8%
    PASS clock-gating: 96.15% of 11142 flops behind a clock gate, 429 on a free clock, bar 95%
    PASS core-size: 3616.06 x 1803.36 um, frozen 3616.0 x 1808.0 +- 0.5% (+0.00%, -0.26%)
    PASS aspect: core width over height 2.005, target 2.0 +- 5.0%
    PASS utilization: 44.3% of the core, target 45.0 +- 5.0%
    PASS output-registers: 0 of 395 stream outputs beyond 200.0 um of their register, worst 141.13 um
    PASS chains: 11142 scan flops in 8 chains of 1393 1393 1393 1392 1393 1393 1393 1392
    PASS sram-slew: 472 SRAM input pins, worst 0.493 ns at g_lane[2].u_lane.u_store.u_way0.u_macro/din0[20], limit 0.5 ns
    check_approved: PASS build/layout/final.v (39690 instances)
    PASS views-readback: slow corner, 1732 port times within 20 ps of the block's
    PASS views-readback: fast corner, 1732 port times within 20 ps of the block's
    PASS views-readback: GDS outline 3700 x 1893.12 um and 873 pins (1003 shapes, supplies VDD VSS) match the LEF
    views-readback-selftest: PASS

The largest differences of the read-back, in ps:

======  =========  =========  ===============  ===============
Corner  Setup      Hold       Latest output    Earliest output
======  =========  =========  ===============  ===============
ss      -13.4      +12.9      +5.9             -5.9
ff      -2.3       +3.8       -2.1             -2.0
======  =========  =========  ===============  ===============

The worst SRAM input slew, 0.493 ns against the own limit of 0.5 ns, has
little left (0.422 ns in run S1). Timing repair took out 83 of the 440 SRAM
channel buffers in this run (45 in run S1), as it may where a net does
not need its buffer; the own check is what holds these pins to 0.5 ns.

The hand-off views of this run were overwritten once in its build folder by
a ``make datasheet-figures`` call from another checkout that named this
folder as its HANDOFF_DIR; they were then rebuilt from the run's own layout
(``make views views-readback`` in the run's checkout), the read-back passed
again with the differences above, and ``make datasheet-figures`` on them
printed the tables of the integration notes.

4 Release
=========

The release run, ``signoff run signoff/senna_spm.toml --release`` on the
same database with runs/signoff.csv of run S3, ended::

    PASS  lvs          10 of 10 items passed, 1478 s
    PASS  drc          3 of 3 items passed, 2837 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS senna_spm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

5 Not checked
=============

The lock group was not applicable in the clone (see above). The SRAM figures
rest on the macros' typical-only view and an assumed 8 mW each. The powered
netlist of the hand-off was not run through LVS on its own. The aim of about
8 levels and 3 ns for the clock tree was not reached (11 to 17 cells from
pin to register, 4.44 ns at ss). ``make cell-breakdown`` was not run on this
layout; runs/cell_breakdown.rst holds the breakdown of run S1.
