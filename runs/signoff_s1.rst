======================================
Run S1: whole sign-off, frozen outline
======================================

1 Run
=====

Run S1 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 2241d2f, with an empty build folder: synthesis, floorplan with the
SRAM channel buffers, placement and scan stitching, the own clock tree,
routing, the ECO stage, fill, GDS, extraction and the hand-off views, then the
whole sign-off run and the project's own checks. The flow took about 12
minutes on 8 threads and the sign-off run 61 minutes, most of it DRC. Both
ECO rounds found no pin over its limit, so the ECO stage passed the routed
layout unchanged. The sign-off run ended::

    PASS  electrical   19 of 19 items passed, 474 s
    PASS  slack        48 of 48 items passed, 476 s
    PASS  clocks       13 of 13 items passed, 814 s
    PASS  lvs          10 of 10 items passed, 2009 s
    PASS  drc          3 of 3 items passed, 3638 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS senna_spm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock group compares the project with the locked limits outside the
checkout, which a separate clone does not have; ``signoff lock`` in the
project's own checkout showed the limits equal. runs/signoff.csv holds the
figures that this run recorded.

2 Figures
=========

The timing figures of run S1 are listed below by mode and corner, in ns.

======  ===========  ===========  ===========  ===========
Mode    Setup ss     Setup ff     Hold ss      Hold ff
======  ===========  ===========  ===========  ===========
func    +1.204       +4.856       +0.452       +0.078
shift   +5.344       +14.889      +0.388       +0.078
======  ===========  ===========  ===========  ===========

At the typical corner setup is +4.086 ns (func) and +12.139 ns (shift), and
hold +0.181 ns in both. The other main figures are listed below, with those
of run R2 on the trial outline.

=================================  ======================  ======================
Figure                             Run R2                  Run S1
=================================  ======================  ======================
Die                                4020 x 1700 um          3700 x 1893.12 um
Die area                           6.834 mm2               7.005 mm2
Core                               3935.76 x 1610.24 um    3616.06 x 1803.36 um
Utilization                        46.4%                   44.2%
Cells, synthesis                   29,148                  28,119
Cells, placed                      48,730                  38,891
Cell area                          608,161 um2             537,687 um2
Clock latency, ss                  4.22 ns                 4.02 ns
Clock skew, ss                     0.35 ns                 0.76 ns
Port skew                          0.18 ns                 0.49 ns
Clock-pin slew, typical            not recorded            139.6 ps
Clock power                        not recorded            16.6 mW
Power on the workload, typical     151 mW                  148 mW
Static IR drop                     0.06%                   0.059% (1.06 mV)
Slew misses                        4                       0
Hold buffers (own check)           1.64%                   2.02%
Clock gating (own check)           96.15%                  96.15%
=================================  ======================  ======================

The port skew of 0.49 ns stands within the sign-off window of 3% of the
period or 0.5 ns, with little left: the own tree's wider spread (runs/
clock_tree.rst) is its price.

3 Own checks
============

``make signoff`` then ran the project's own checks on the same layout, each
with its self-test. Their result lines read::

    PASS scan-shift: 8 chains of 1392 to 1393 flops, 33442 bits compared over 5573 cycles
    PASS reset-known: control outputs known in all 615 clk and 164 ring cycles after reset (125 duplicates, 84 drops, 37 read replies)
    PASS hold-area: 2.02% of 537687 um2 of cells in 2634 hold buffers (10864 um2), limit under 8%
    PASS clock-gating: 96.15% of 11142 flops behind a clock gate, 429 on a free clock, bar 95%
    PASS core-size: 3616.06 x 1803.36 um, frozen 3616.0 x 1808.0 +- 0.5% (+0.00%, -0.26%)
    PASS aspect: core width over height 2.005, target 2.0 +- 5.0%
    PASS utilization: 44.2% of the core, target 45.0 +- 5.0%
    PASS chains: 11142 scan flops in 8 chains of 1393 1393 1393 1392 1393 1393 1393 1392
    PASS sram-slew: 472 SRAM input pins, worst 0.422 ns at g_lane[1].u_lane.u_store.u_way0.u_macro/din0[26], limit 0.5 ns
    check_approved: PASS build/layout/final.v (38666 instances)

The read-back of the hand-off views (``make views-readback``) passed at ff
and on the GDS, and failed at ss on one port time, so ``make signoff``
exited non-zero after the sign-off run::

    FAIL views-readback: slow corner, 1 port times beyond 20 ps or unmatched, first: pt0_out_data[29] early differs by -21.4 ps (model 6.1927, block 6.2141 ns)
    PASS views-readback: fast corner, 1732 port times within 20 ps of the block's
    PASS views-readback: GDS outline 3700 x 1893.12 um and 873 pins (1003 shapes, supplies VDD VSS) match the LEF

The output's 88 fF of own wire puts the 20 fF of the budgets between the
coarse load points of the model's table. The miss stays listed in the
integration notes (section 12), and the tolerance was left as it was.
The read-back's self-test, which ``make signoff`` did not reach after that
failure, was run on the same views: its planted late setup arc was then
reported behind this miss, so the comparison now names the largest
difference first, and the self-test passed with every broken view failing::

    selftest: views-readback fails: FAIL views-readback: slow corner, 2 port times beyond 20 ps or unmatched, largest: pt1_in_data[7] setup differs by +94.1 ps (model -2.0067, block -2.1008 ns)
    views-readback-selftest: PASS

The release run, ``signoff run signoff/senna_spm.toml --release`` on the
same database, ended::

    PASS  drc          3 of 3 items passed, 4121 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS senna_spm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

4 Cells
=======

``make cell-breakdown`` on the layout of run S1 gave the growth from
synthesis below (the main rows; runs/cell_breakdown.rst gives the cause).

=============================  ===================  =======  ==========  ======
Kind                           Stage                Cells    Area, um2   Share
=============================  ===================  =======  ==========  ======
Scan flop swap                 floorplan            11,142   69,743      40.4%
Clock tree                     clock tree           2,149    43,599      25.2%
Design repair                  global placement     3,952    23,183      13.4%
SRAM channel buffers           floorplan            440      12,112      7.0%
Hold buffers                   tree, routing        2,634    10,627      6.2%
Timing repair                  clock tree           899      6,075       3.5%
Scan enable tree and stitch    global placement     526      4,309       2.5%
Port buffers                   global placement     472      3,193       1.8%
=============================  ===================  =======  ==========  ======

Synthesis gave 28,119 cells of 364,978 um2 and the final layout holds 38,891
cells of 537,687 um2, so the area grew by 47%.

5 Not checked
=============

The lock group was not applicable in the clone (see above). The SRAM figures
rest on the macros' typical-only view and an assumed 8 mW each. The powered
netlist of the hand-off was not run through LVS on its own. The aim of about
8 levels and 3 ns for the clock tree was not reached (runs/clock_tree.rst).
