=======================================
Run record: repair-buffer power
=======================================

The buffers and inverters on data nets drew 15.15 mW of release 1.0's
53.40 mW (run S3, runs/power/s3.rst), in 6,610 cells. Of that, 13.51 mW was
switching power of the nets that they drive and 1.64 mW their own internal
power. Timing repair during global placement had added 3,534 of them
(10.85 mW), the SRAM channel buffers were 357 (1.06 mW), the port buffers
684 (1.38 mW) and the repair behind the clock tree 1,197 (0.96 mW).

1 Nets
======

The power follows the length of the nets, as listed below for run S3 (half
perimeter of each buffer's net).

===========  =======  ======  ============
Length, um   Buffers  mW      Share
===========  =======  ======  ============
under 50         835   0.30    2.0%
50 to 200      2,258   2.38   15.7%
200 to 500     1,848   3.46   22.9%
500 to 1000    1,230   5.23   34.6%
over 1000        438   3.76   24.9%
===========  =======  ======  ============

The nets of more than 500 um carry 59% of it. The largest groups by source
are the point outputs of lanes 0 to 2 (``p5_data``) on their way to the
output registers at the east edge, 2.76 mW, the window's compare data
(1.36 mW) and the point and candidate inputs of lanes 2 and 3 and the window
from the west edge (2.42 mW). Lane 0's ``p5_data[3]``, for example, leaves
its register at x = 734 um and reaches ``u_output.data_out[3]`` at 3636 um
through four inverters. These crossings follow from the pin plan, which puts
every input on the west edge and every output on the east edge, so that each
lane's data crosses the street once whatever the lane's place. The same
holds for a lane placed between its two SRAMs: its write data still runs to
both SRAM rows, 970 um apart, so the wire that switches is the same. The
buffers' own share is their internal power and input capacitance, a few mW
at most.

2 Attempts
==========

Two changes in the flow were tried at their cause, each on release 1.0's
placed layout and signed off in the groups power, slack, clocks and
electrical (runs/clock_power.rst). Their figures against the run they
changed are listed below.

=====================================  ========  ===========  ===========  =========
Run                                    Cell, mW  Data bufs,   Flip-flops,  Hold bufs
                                                 mW           mW
=====================================  ========  ===========  ===========  =========
E5, own tree (reference of E6)         48.99     14.98        15.62        3,280
E6, flops at drive 1 from the tree     49.08     16.20        14.53        3,317
E8, builder's tree (reference of E12)  47.03     15.08        15.55        2,524
E12, placement keeps no repair         49.78     16.85        15.07        7,075
buffers
=====================================  ========  ===========  ===========  =========

In run E6 the 439 flops of drive 2 and 4 took drive 1 at the clock tree
stage and kept it. Their clock-pin energy fell by 1.09 mW, but the buffers
that repair put behind them took 1.2 mW more. In run E12 the timing-driven
global placement kept none of its repair (27 buffers in place of 3,937), so
the later repairs added slew buffers on the long nets and 7,075 hold
buffers, 2.75 mW more in all. Neither was kept.

The SRAM channel buffers are now kept from repair at every stage, so that
the SRAM input slew margin is designed. In run E14 the 440 buffers took
1.43 mW, 0.37 mW more than the 357 that repair left in run S3. The repair
behind the builder's tree needed fewer buffers than behind the own tree
(855 cells and 0.43 mW against 1,197 and 0.96 mW), and the data buffers came
to 15.03 mW in run E14.

3 Open
======

The largest share, the wire of the long crossings, was not reduced: the pin
plan fixes it, and RTL that holds the SRAM write data still between writes
was not tried, since the RTL is frozen and no power report yet ties a share
to that data alone.
