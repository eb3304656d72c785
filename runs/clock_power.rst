======================================
Run record: clock tree for power
======================================

Release 1.0 (run S3) drew 53.40 mW in the block's own cells on the sign-off
workload at typical: 18.85 mW clock, 15.47 mW sequential and 19.08 mW
combinational power. The own clock tree took 18.2 mW of it in 2,553 cells
(runs/power/s3.rst). Its largest item was 835 clkbuf_8 balance pads at
5.24 mW, more than its leaves (4.80 mW). The balance padded every branch up
to the latest one, the window's compare gate, whose registers spread over
the whole street. The first balance round of run S3 reads::

    [INFO FLW-0953] balance round 1: slow 3.086 to 4.639 ns, fast 1.153 to 1.722 ns, 30 pads

and the median branch arrived at 1.444 ns at ff, so every register got 3
to 9 pads. A pad cost about 6.3 uW and a hold buffer about 0.18 uW, so
skew that setup allows is cheaper absorbed by hold buffers than removed by
pads.

1 Runs
======

Every run started from run S3's placed layout (same netlist, floorplan,
placement and scan chains), built the clock tree stage and all later stages
of the flow, and ran the sign-off groups power, slack, clocks and electrical
on the extracted layout. The flow was that of commit 35415a6 with the
changes of the run, which commits e39c6ea (own tree) and ffd9c23 (tree
builder) hold. Runs E1 to E6 used 4 threads a stage and the rest 8, like the
release run. From run E4 on, the SRAM channel buffers were kept from repair.
The runs are listed below. Cell power is clock, sequential and combinational
power; setup is the worst at ss and hold the worst at ff, both modes; slew
is the worst clock pin at tt against 150 ps.

=====  ===================================  ========  =========  ======  ======  =======  ======  =====  =====  ==========
Run    Tree                                 Cell, mW  Clock, mW  Setup   Hold    Latency  Port    Slew,  Hold   Clocks
                                                                 ns      ns      ss, ns   skew    ps     bufs   group
=====  ===================================  ========  =========  ======  ======  =======  ======  =====  =====  ==========
S3     own, aim at the latest branch,       53.40     18.85      +1.180  +0.064  4.44     0.26    116.3  2,946  pass
       clkbuf_8 pads (release 1.0)
E1     own, aim at the median, clkbuf_4     49.92     15.62      +1.963  +0.088  3.65     0.31    116.1  2,130  pass
       pads
E2     own, aim at 75%, clkbuf_4 pads       50.84     15.84      +2.158  +0.078  3.74     0.27    114.8  3,489  pass
E3     builder, stock settings, flops free  48.35     13.11      +1.900  +0.081  4.38     0.18    115.0  3,415  pass
E4     builder, leaves of 40 in 150 um,     47.37     12.58      +1.499  +0.078  4.70     0.32    108.5  4,599  pass
       flops held
E5     own, aim at 25%, clkinv_8 leaves     48.99     14.33      +1.265  +0.086  3.56     0.49    136.2  3,280  pass
       up to 16 registers
E6     E5, flops at drive 1 from the tree   49.08     14.31      +1.574  +0.093  3.48     0.50    135.2  3,317  pass
E7     builder, leaves of 60 in 200 um,     46.08     11.38      +1.228  +0.088  4.52     0.28    160.9  3,845  FAIL slew
       gates at their registers
E8     E7 with leaves of 40 in 150 um       47.03     12.27      +1.345  +0.095  4.61     0.33    134.4  2,524  pass
E9     leaves of 60 in 175 um               45.74     11.10      +2.481  +0.089  4.22     0.35    178.7  1,729  FAIL slew
E10    leaves of 40 in 175 um               46.84     12.31      +1.951  +0.094  4.40     0.27    108.1  3,501  pass
E11    leaves of 60 in 160 um               46.20     11.34      +2.258  +0.090  4.38     0.38    165.9  3,344  FAIL slew
E12    E8, placement keeps no repair        49.78     12.92      +2.175  +0.081  4.92     0.29    135.3  7,075  pass
       buffers
E13    leaves of 40 in 250 um               47.09     12.49      +1.287  +0.089  4.42     0.29    104.4  3,019  pass
E14    leaves of 50 in 200 um               46.39     11.53      +1.327  +0.090  4.35     0.27    134.9  3,308  pass
E15    leaves of 45 in 200 um               46.61     12.14      +1.280  +0.087  4.32     0.28    124.6  2,628  pass
=====  ===================================  ========  =========  ======  ======  =======  ======  =====  =====  ==========

Runs E7 to E15 place each clock gate at its registers' centroid before the
builder runs. Every run passed the slack, electrical and power groups. In
runs E7, E9 and E11 the clocks group failed on clock-pin slew alone::

    fail slew/func/tt_025C_1v80: 160.94 ps (at most 150), g_lane[2].u_lane.u_store.g_flag_group[12].group_flags[21]$_DFF_PP0_/CLK; 586 of 11142 pins over

Runs E10, E13, E14 and E15 have different leaf settings, and their cell power
spreads over 0.5 mW (46.39 to 46.84). That spread comes from the settings,
not from run-to-run noise: a repeat of release 1.1's make signoff from a
clean checkout of commit 7341bbf at 8 threads gave every figure of run S4
exactly, cell power 46.394 mW included, and the flow repeats exactly at a
fixed thread count. The chosen tree keeps 0.6 mW to the goal on this
placement. A change of placement, tree settings or thread count moves the
figure by an amount that only a run shows.

Studies at the clock tree stage only, judged by the timer's power at ff with
its default activity, were not routed. They are listed below, with the
clock power against that of run D1, the own tree of release 1.0.

=====  ==============================================  ===========
Run    Tree                                            Clock power
=====  ==============================================  ===========
D1     own, aim at the latest branch (run S3's tree)   100%
D2     own, aim at 90%                                 97%
D3     own, aim at 75%                                 93%
D4     own, aim at 90%, clkbuf_4 pads                  90%
D5     own, aim at 75%, clkbuf_4 pads                  89%
D6     D5 and repair for power after the tree          89%
D7     builder, flops held                             78%
D8     builder, inverters only                         89%
D9     builder, no clkbuf_16 below the root            84%
D10    builder, leaves of 30 within 100 um             79%
D11    builder, leaves of 20 within 60 um              87%
D12    builder, a longer buffer distance               80%
D13    builder given the clock nets to build           not kept
D14    own, clkinv_8 leaves up to 16 registers         83%
D15    builder, leaves of 60 within 200 um             stopped
D16    E4 with flops at drive 1                        stopped
=====  ==============================================  ===========

Run D15 stopped when the disk was full and was run again as E7, and run D16
was stopped as a repeat of E6's change on the builder's tree. Repair for power after the tree
(``repair_timing -recover_power``) saved 0.7% of combinational power and
took 0.8 ns of setup slack, so it was dropped. The builder with inverters
alone, or without clkbuf_16 below the root, took 13% and 8% more clock power
than with the approved list. Given the clock nets to build, the builder left
gated branches unbalanced, and the repair behind it added 10,169 hold
buffers. The builder reports that its options for clock-net repair and for
sink clustering change nothing, since it always does both.

2 Decision
==========

The routed and extracted figures of both trees are listed below, the own
tree in its best form (run E1) and the builder's tree as released (run E14),
against release 1.0.

==============================  ============  ============  ============
Figure                          S3, own       E1, own       E14, builder
==============================  ============  ============  ============
Cell power, mW                  53.40         49.92         46.39
Clock power, mW                 18.85         15.62         11.53
Tree cells                      2,553         1,961         1,823
Tree power, mW                  18.18         14.94         10.84
Stages from pin to register     11 to 17      8 to 12       12 to 15
Mean latency at ss, ns          4.44          3.65          4.35
Skew, ns                        0.59          0.87          0.51
Port skew, ns                   0.26          0.31          0.27
Clock-pin slew at tt, ps        116.3         116.1         134.9
Hold buffers                    2,946         2,130         3,308
Setup at ss, ns                 +1.180        +1.963        +1.327
Hold at ff, ns                  +0.064        +0.088        +0.090
==============================  ============  ============  ============

The builder's tree takes 3.5 mW less than the best own tree, mostly in its
leaves and upper levels (runs/power/e1.rst and runs/power/e14.rst), and its
extra hold buffers cost about 0.2 mW. The flow therefore builds the clock
with the tree builder (ffd9c23): flow/clock_builder.tcl places each clock
gate at its registers' centroid and holds the flip-flops where the scan
chains were stitched, and the builder makes leaves of up to 50 clock pins
within 200 um. This closes the choice between the own tree and the stock
builder that the record of the own tree (runs/clock_tree.rst) left open.
Neither tree reaches the aim of about 8 stages and 3 ns. The own tree's
median aim came nearest, with 8 to 12 stages and 3.65 ns.

3 Not run or not checked
========================

The SRAM clock pins are reported against their lanes' flops by ``make
sram-clock-report``, which judges nothing. The own tree was not rebuilt on
commit ffd9c23, where it left the flow. The clock trees were compared on
one placed layout, so the comparison holds for this placement only.
