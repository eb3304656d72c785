===============================
Run F1: the frozen outline
===============================

1 Change
========

Runs P1 to R2 used the trial outline, a core of 3935.76 x 1610.24 um that kept
the street at the planned 777 um. The outline was fixed at RTL freeze from
the areas of run R2 (Senna-SPM specification, section 5.1): a core of
3.616 x 1.808 mm at 45%. Run F1 (commit 48cfd80, RTL b0771a7) is the first
layout on it, with the flow of run R2 otherwise unchanged. It went from the
RTL to the hand-off views with ``make signoff-layout`` in 5 minutes 9 seconds
on 8 threads.

The core was laid on the site and row grid from (40.02, 46.24) um. Of the
heights near 1808 um, only 663 rows keep both SRAM tops within 0.4 to 1.6 um
above a 6.9 um global routing line (0.48 um south, 0.40 um north), against
3.12 and 5.84 um for 664 and 665 rows. The outlines are compared below.

=========================  ====================  ====================
Item                       Trial (run R2)        Frozen (run F1)
=========================  ====================  ====================
Die, um                    4020 x 1700           3700 x 1893.12
Die area, mm2              6.834                 7.005
Core, um                   3935.76 x 1610.24     3616.06 x 1803.36
Core aspect ratio          2.444                 2.005
Street height, um          777.16                970.28
Column ends, um            481.7                 321.8
Utilization, placed        46.4%                 44.6%
Utilization, routed        46.4%                 45%
=========================  ====================  ====================

The die area lies inside the locked goal of 6.95 to 7.20 mm2, which the trial
die missed. The floorplan check now reads the core from the rows and holds it
to 3616 x 1808 um within 0.5% and to an aspect ratio of 2.0 within 5%. Its
self-test lays the trial outline's rows on the placed layout, and the check
fails it::

    FAIL core-size: 3935.76 x 1610.24 um, frozen 3616.0 x 1808.0 +- 0.5% (+8.84%, -10.94%)

On the run F1 layout it passes::

    PASS core-size: 3616.06 x 1803.36 um, frozen 3616.0 x 1808.0 +- 0.5% (+0.00%, -0.26%)
    PASS aspect: core width over height 2.005, target 2.0 +- 5.0%
    PASS utilization: 44.6% of the core, target 45.0 +- 5.0%

2 Sign-off groups
=================

The groups parasitics, slack, electrical and clocks were run on the routed
layout of run F1 (``signoff run --only``). Parasitics, slack and clocks
passed. Electrical failed on five pins, the worst two being the port
``ring_in_data[14]`` and the buffer behind it::

    fail slew/func/ss_100C_1v60: 5 pins over; worst rebuffer8034/A 0.609 ns (at most 0.5),
         ring_in_data[14] 0.6087 ns (at most 0.5)

The slack figures of run F1 are listed below, with those of run R2.

=========================  ==========  ==========
Figure, ns                 Run R2      Run F1
=========================  ==========  ==========
Setup, func, ss            +2.02       +2.14
Setup, shift, ss           +5.35       +6.79
Hold, ff                   +0.10       +0.091
Clock latency, ss          4.22        4.14
Clock skew, ss             0.35        0.41
Port skew                  0.18        0.21
=========================  ==========  ==========

The slew misses are the subject of runs/slew_eco.rst.

3 Placement against the floorplan
=================================

The placed layout of run F1 was drawn with each unit's registers in a colour
of its own (``scripts/layout_thumbnail.py --units``). The floorplan places
the input registers at the west end, each lane's logic between its two
SRAMs, the track window in the middle and the output registers at the east
end (Senna-SPM specification, section 5.2). The placement departs from it in
three ways.

- Each lane stands under its own column, but along the north SRAM row
  only, and not between its two SRAMs, while the track window's 4,417 flops
  fill the middle of the street along the south row. Each lane reads and
  writes both of its SRAMs, but the window's wide compare logic takes the
  south half first, and the placer then had little pull towards the south
  row for the lanes.
- The input registers (stage P0 of each lane and the candidate input
  register) stand beside their lanes and the window, not at the west end.
  Each P0 register has one wire to its port and 64 or more to stage P1, and
  no constraint holds it at the edge, so the wire-length placer draws it to
  its fan-out. The port budget allows this (7.6 ns for a point input, 6.2 ns
  for a candidate, Senna-SPM specification, section 6.1), so the input nets
  are long but met timing.
- The west and east ends of the street hold mostly repair buffers, and the
  output stage spreads from the middle of the street to the east end.

No placement regions were added for these units, because the flat netlist
names only its registers and the timing met. The long input and output
nets are part of the repair buffering counted in runs/cell_breakdown.rst.
