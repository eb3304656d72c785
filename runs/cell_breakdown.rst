================================================
Run record: cell growth from synthesis to layout
================================================

Run F1 is the first full run on the frozen outline. Synthesis at depth 32
gave 29,099 cells of 372,823 um2, and the routed layout of F1 holds 49,236
cells of 612,270 um2, so the cell area grew by 64%. Taps, fill and the SRAMs
are left out of both figures. ``make cell-breakdown``
(scripts/cell_breakdown.py) follows every instance from the synthesized
netlist through the DEF of each stage. It classes each added cell by the name that its step gives it and by
the stage where it first appears, and it counts a changed master as a scan
swap or a resizing. The rows add up exactly to the routed layout, and no cell
of F1 was left unclassified.

1. Growth in run F1
===================

The main rows of the breakdown of F1 are listed below. The share is that of
the growth of 239,447 um2.

=============================  ===================  =======  =========  ======
Kind                           Stage                Cells    Area, um2  Share
=============================  ===================  =======  =========  ======
Design repair                  global placement      14,844    104,142   43.5%
Scan flop swap                 floorplan             11,142     69,747   29.1%
Clock tree                     clock tree             1,916     35,876   15.0%
Timing repair                  clock tree             4,251     29,377   12.3%
Design repair                  placement repair       1,545     12,931    5.4%
Hold buffers                   clock tree, routing    2,016      8,146    3.4%
Resizing of synthesis cells    all                    6,882      7,041    2.9%
Scan enable tree and stitch    global placement         526      4,309    1.8%
Port buffers, ties, antennas   all                      648      4,051    1.7%
Removed cells                  all                   -5,966    -39,442  -16.5%
=============================  ===================  =======  =========  ======

The rows left out (timing repair at the floorplan, resizing of added cells
and static-net drivers) add 3,270 um2. The removed cells are mostly buffers
that timing repair took out behind the clock tree (4,243 cells, 27,202 um2),
among them 406 of the 518 buffers of the scan enable tree. The scan swap is
the price of full scan. Of the cells in the routed layout, 12,600 of
94,637 um2 (15.5% of the cell area) are design-repair buffers.

2. Cause
========

The largest share comes from the repair of slew, capacitance and fanout that
timing-driven global placement runs and keeps::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 107631.979 um^2 (+24.06%)

The 14,844 buffers sit on 6,968 nets. No single net dominates. By the first
register behind each net, 28% of their area serves the track window, 28% the
bucket stores, 14% the point and candidate inputs, 13% the rest of the lanes
and 10% the output stage. The window registers whose bits fan out to the 32
slots (compare_data, decide_data, input_data) and the slot selects
(write_slot) take only 910 of the buffers and 6,300 um2. Over half of the
area lies on nets longer than 800 um, which cross the street from the west
inputs to the lanes, from the SRAM columns and on to the east outputs.

These nets are repaired against a slew limit of 0.5 ns. The constraints set
that limit on the whole design because the timer takes no limit on a single
pin, and it was meant only for the SRAM address and mask pins, whose view
holds 0.04 ns. The standard cells' own limit in the kit's Liberty at the
slow corner is 1.5 ns. Trials at placement from the same floorplan show that
the limit drives the repair. The table gives the repair area that global
placement kept and the placed cell area without taps and SRAMs.

=================================================  =================  =================
Change at placement                                Repair kept, um2   Placed cells, um2
=================================================  =================  =================
None (F1)                                                    106,884            569,235
Placer repair not kept (GPL_KEEP_OVERFLOW = 0)                     0            526,807
No timing-driven placement                                         0            521,891
Target density 0.65                                          100,290            562,233
Slew limit 0.75 ns                                            63,206            514,664
Slew limit 1.0 ns                                             40,571            490,466
Slew limit 1.5 ns, SRAM inputs 0.5 ns (T1)                    32,723            484,107
=================================================  =================  =================

Without the repair in global placement, repair_design on the final placement
still found the violations (``Found 4010 slew violations``, ``Found 1583
capacitance violations``, ``Inserted 7576 buffers in 4510 nets``), and the
routed layout of that trial came out at 621,481 um2 with 0.33 ns of setup
slack after global routing, larger and slower than F1. Two settings that
trade area against slack in the repair changed the placed area by under
0.1%.

3. Fix
======

The slew limit keeps its scope: 0.5 ns at the SRAM inputs and the Liberty's
1.5 ns elsewhere. The run-time copy of the SRAM view gives every input pin a
limit of 0.5 ns in place of the kit's 0.04 ns on the address and mask pins,
and the constraints set the design-wide limit to 1.5 ns. Trial T1 took this
change from the floorplan of F1 through detailed routing in a folder of its
own, with the flow scripts of commit e170ac3. Its figures are compared with
F1 below. Slacks are the flow's own after global routing.

=========================================  ==================  ==================
Figure                                     F1                  T1
=========================================  ==================  ==================
Routed cells                               49,236              39,819
Routed cell area                           612,270 um2         530,111 um2
Growth over synthesis                      64%                 42%
Design repair, routed layout               12,600, 94,637 um2  4,604, 32,140 um2
Timing repair, routed layout               4,398, 30,247 um2   956, 7,042 um2
Clock tree                                 1,916, 35,876 um2   1,597, 28,779 um2
Hold buffers (of cell area)                1.3%                2.4%
Setup slack, func, slow                    +1.056 ns           +0.359 ns
Hold slack, func, fast                     +0.101 ns           +0.107 ns
Setup slack, shift, slow                   +6.381 ns           +3.406 ns
Router violations                          0                   0
Wire length, vias                          4.02 m, 402,215     3.94 m, 367,694
Worst SRAM address slew (estimated wires)  0.31 ns             0.33 ns
=========================================  ==================  ==================

No SRAM input in T1 exceeds 0.5 ns on estimated wires. A first trial that
raised the design-wide limit alone left SRAM select and data pins at up to
0.93 ns, because a library's default limit applies to outputs only, so every
SRAM input needs its own limit in the view.

4. Result in the flow
=====================

The fix went into the constraints and the run-time SRAM view (commit
0f550e7), and run F7 (commit 2f3f335, from synthesis to the final
layout) took it together with the own clock tree, the SRAM channel buffers
and the ECO stage. Synthesis itself now gives 28,119 cells of 364,978 um2,
since it reads the same limit. The main rows of run F7 are compared with
those of run F1 below.

=============================  ===================  ==================  ==================
Kind                           Stage                F1, um2             F7, um2
=============================  ===================  ==================  ==================
Design repair                  global placement     104,142             34,651
Scan flop swap                 floorplan            69,743              69,743
Clock tree                     clock tree           35,876              38,742
Timing repair                  clock tree           29,377              4,035
Design repair                  placement repair     12,931              6,551
Hold buffers                   tree, routing        8,146               7,674
SRAM channel buffers           detailed placement   none                12,112
Routed cells                                        49,236              38,986
Routed cell area                                    612,270             532,125
Growth over synthesis                               64%                 46%
=============================  ===================  ==================  ==================

The whole sign-off run S1 (commit 2241d2f), with the channel buffers
inserted after the floorplan, came to 38,891 cells of 537,687 um2 (47%
growth), of which all 440 channel buffers remained (runs/signoff_s1.rst).
In run F7, the scan swap is now the largest share (42% of the growth), and it is the
price of full scan. The clock tree follows (23%), then the repair in global
placement (21%). Of the 440 SRAM channel buffers, timing repair after the
tree removed 169 whose nets met their limits without them. The own check
``sram-slew`` passed on run F7 (worst 0.458 ns at an SRAM input).

5. Not checked
==============

Trial T1 was not extracted and not signed off. Sign-off holds the SRAM
address and mask pins to the constraints' limit, now 1.5 ns, and reads no
limit of their own for the other SRAM inputs. The own check ``sram-slew``
holds every SRAM input to 0.5 ns on OpenROAD's extraction at ss, and the
ECO stage lists and repairs the SRAM inputs over it. The repair on the
constant ``scan_mode`` network and the loss of most of the planned scan
enable tree to timing repair were seen but not pursued. A multicycle of 3 on
the ``scan_en`` paths in the flow's constraints saved a further 4,700 um2 in
one trial, while the paths from ``scan_en`` to the ring node stayed bound by
the crossing limit.
