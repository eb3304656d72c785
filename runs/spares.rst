============================================
Spare cells: placement trials, runs M0 to M2
============================================

Release 2.1 adds 15-cell spare groups on a diamond lattice over the rows
(Senna-SPM specification, section 5.5). The plan placed them before global
placement. Runs M0 and M1 did so, and both broke the 47.0 mW goal at 75 MHz
through a later clock tree and the hold buffers that its skew asked for.
Run M2 places the spares behind the tree and gives release 2.0's
placement and tree back. Every run used 8 threads and the RTL of release
2.0, and the working tree of commit 0b20314 with the changes named below.

1 Runs
======

The runs are listed below. Tree latency is the tree builder's own report
after the tree stage (placement wires, tt view of the cells), and sign-off
figures come from the sign-off groups slack, power and clocks on the
finished layout.

=====  ==========================================  ===============  ============  ===========  ============  ===========
Run    Spares                                      Tree latency,    Hold buffers  Setup ss,    Cell power    Clock
                                                   ns               (tree + GRT)  ns           75 MHz, mW    latency ss
=====  ==========================================  ===============  ============  ===========  ============  ===========
S6     none (release 2.0)                          3.64 to 3.93     337 + 1,123   +3.608       46.33         4.05 ns
M0     142 groups of 14 cells, before global       4.63 to 5.00     1,200 +       +0.175 at    62.11 at      5.12 ns
       placement, in the port bands too                             4,455         10.0 ns      100 MHz
M1     as M0 with a diode, out of the port bands,  4.52 to 4.82     1,146 +       +3.384       48.46         not taken
       tree built without data paths                                4,585
M2     144 groups of 15 cells, behind the tree     3.64 to 3.93     338 + 1,189   +3.596,      46.29         not taken
                                                                                  +0.263 at
                                                                                  10.0 ns
=====  ==========================================  ===============  ============  ===========  ============  ===========

Run M0's cell power is from its rehearsal's sign-off at 10.0 ns (run V0),
against 59.66 mW in run S6 at that period, and run M0 stopped there. Run
M1's power breaks down (make power-breakdown) into 12.42 mW of clock cells
(S6: 11.09), 15.65 mW of flops (16.00) and 20.38 mW of combinational cells
(19.24), of which 1.26 mW is its 5,731 hold buffers (0.40 mW for 1,451 in
S6). Most of those buffers serve the scan links: 1,713 SCD pins and 2,753
buffers behind other hold buffers, against 197 and 403 in S6, because the
deeper tree spreads the registers of neighbouring links further apart.

2 Tree trials
=============

To find the cause, the tree stage alone was run on placed layouts with
parts of the spares taken out or the tree built otherwise. The builder's
latency range is listed below for each trial.

==========================================================  ===============
Placed layout, tree                                         Latency, ns
==========================================================  ===============
Release 2.0 (run S6), no spares                             3.64 to 3.93
Run M0, spares taken out                                    4.21 to 4.53
Run M0, tree built without data paths                       4.00 to 4.36
Release 2.0's global placement, spares before legalization  4.50 to 4.74
  the same, spare flops taken out                           3.81 to 4.14
  the same, spare gates taken out                           3.65 to 3.95
  the same, tree built without data paths                   3.74 to 4.14
Run M1, tree built with data paths                          4.54 to 4.83
Run M1, spares not fixed                                    4.54 to 4.80
Run M1, spares within 150 um of the east edge taken out     4.79 to 5.09
==========================================================  ===============

The builder's result moves by up to 1.4 ns with changes that small, and it
came out 0.4 to 0.9 ns later with the spares in place than without them in
every pair of trials. Keeping the spares out of the port bands, fixing them
or not, and building the tree without the data paths gave no steady gain.
The spares therefore go in behind the tree. The floorplan and placement are
then release 2.0's to the byte, so the tree is too, and only the
legalization behind the tree moves cells aside for the groups.

3 Run M2
========

Behind the tree the flip-flops are held in place, so a group must find a
free segment around them. With the reach of run M0 (100 um) four lattice
points near the channel mouths found none and a register lay 189.8 um from
its nearest group. A reach of 150 um places 144 groups, and the check
passes on the layout behind the tree and on the final layout:

::

    PASS spares: every group whole, tied, unloaded and in reach
      final.def: PASS reach: 11183 flip-flops, nearest whole group median 87.0 um,
        99th percentile 133.8 um, worst 145.6 um (g_lane[2]...group_flags[25]), limit 150 um
      final.def: REPORT area: 2160 spare cells of 17837.1 um2, 3.33% of 535652.5 um2
        of standard cells (fill and taps aside)

Its sign-off groups at both grades gave setup +3.596 ns at 13.333 ns and
+0.263 ns at 10.0 ns, hold +0.081 ns at ff, and block power 110.50 mW at
75 MHz and 123.83 mW at 100 MHz (110.54 and 123.88 in run S6). Not run on
M2: the whole sign-off, which the release run S7 covers.

The picture below shows the layout behind the tree of run S7, the same as
M2's, drawn by scripts/layout_picture.tcl from its cts.def. The spare groups
are the short bars on the lattice, over the street, the end rows and the
port register bands.

.. image:: spares.png
