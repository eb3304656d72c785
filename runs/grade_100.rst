=====================================================
The 100 MHz grade: runs G0 to G3
=====================================================

1 Runs
======

Runs G0 to G3 built the layout at 10.0 ns from synthesis on, each from an
empty layout folder at 8 threads, and judged it at placement, the clock
tree and global route before going further. Placement and clock tree
figures come from a report of mode func at 10.0 ns with ``scan_en`` at 0
on estimated wires (ideal clocks at placement). Routed figures come from
the sign-off groups slack, electrical, clocks and power, run with
``--only`` on the finished layout at both grades. The runs are listed below.

=====  ==========================================  ==================================  ======================================
Run    Sources                                     Reached                             Result
=====  ==========================================  ==================================  ======================================
G0     Release 1.2's RTL, constraints at 10.0 ns,  global route, stopped by the flow   -0.05 ns at placement, -0.08 ns at the
       ``scan_en`` free in the layout              (setup -1.714 ns below the floor)   tree (mode func), -1.714 ns in the
                                                                                       flow's own timing at global route
G1     The RTL changes of the timing plan, with    routed, stopped in the ECO stage    175 pins over their limits, all on the
       the read of the leaving slot one cycle      (RSZ-3017)                          scan-enable tree, and the ECO stopped
       ahead; ``scan_en`` at 0 in the layout
G2     G1 with ``scan_en`` free in the layout and  finished, sign-off groups at both   +0.082 ns at 10.0 ns, hold +0.094 ns;
       its setup cut                               grades                              cell power 61.407 mW at 100 MHz and
                                                                                       47.667 mW at 75 MHz (goal 47.0)
G3     G2 without the read ahead                   finished, sign-off groups at both   +0.275 ns at 10.0 ns, +3.608 ns at
                                                   grades                              13.333 ns, hold +0.068 ns; cell power
                                                                                       59.657 and 46.329 mW
=====  ==========================================  ==================================  ======================================

2 Run G0: release 1.2 at 10.0 ns
================================

Synthesis at 10.0 ns gave 28,397 cells and 11,142 flops. At placement only
the window compare missed, by 0.05 ns, and the path shows why. The newcomer's
cluster bit reaches the first XNOR after 2.0 ns of clock-to-output and
fanout buffering, and the shared-layer count then takes 4.45 ns of the 8.94::

    u_window.compare_data[78]/Q (sdfxtp_1)     0.70    0.70
    _26216_/Y (inv_4), fanout 21               0.44    1.26
    rebuffer3990/X (buf_2), fanout 13          0.79    2.04
    _27023_/Y (xnor2_1)                        0.42    2.46
    _27026_/Y, _27027_/Y (nand4_1, nor4_1)     1.26    3.72
    _27065_/SUM (fa_1)                         1.19    5.68
    _27124_/COUT, _27125_/COUT (fa_2)          1.51    7.19
    _27126_/SUM (fa_1)                         1.06    8.25
    and3, o21ai, a211oi to decide_match[5]/D   0.69    8.94   slack -0.05

With the tree built, every class but one met on estimated wires: window
compare +0.15 ns, settings into the lanes +0.15 ns, SRAM read enable
+0.73 ns, flag-group gates +0.78 ns, counter banks +0.73 ns, window output
data +0.53 ns. The window input gate missed by 0.08 ns. Its clock pin saw
the clock at 2.55 ns against a mean of 4.19 ns at the port registers,
because the gate drove its own subtree for 128 flops, while the candidate
valid arrives 6.7 ns after the mean::

    clock network delay (propagated)           4.19
    input external delay                       6.70   10.89
    cand_in_valid, and2_4 (with core_ready)    0.94   11.83
    gate clock at 10 + 2.55, less 0.40 and setup 0.40   11.75   slack -0.08

The counter banks, which missed at 75 MHz synthesis by up to 1.1 ns at
10.0 ns, met once synthesis ran at 10.0 ns. The flow's own timing at global
route, with ``scan_en`` free in mode func, read -1.714 ns and stopped
before detailed routing: ``scan_en`` has a 5.3 ns budget into every scan
flop, which binds at 10.0 ns but belongs to no mode of sign-off (func holds
it at 0, and shift times it at 40 ns).

3 Run G1: the RTL changes, ``scan_en`` at 0
===========================================

The RTL changes of the timing plan (specification, section 6.3) came in,
with one more, since dropped: the data of the slot that leaves next read a
cycle ahead into a register beside the slots. The layout constraints held
``scan_en`` at 0 in mode func. The flow's timing at global route was
-0.04 ns, and routing finished, but the ECO stage found 175 pins over their
slew or capacitance limits, every one on the scan-enable tree, and stopped
on a pin that it could not buffer (RSZ-3017). With ``scan_en`` constant in
every mode that the flow repairs, repair had taken the tree's buffers down
to inv_1 and buf_2 (design review, section 7, H1).

4 Run G2: ``scan_en`` free, its setup cut
=========================================

The layout constraints leave ``scan_en`` free and cut only its setup, which
the shift scenes time. The flow's timing at global route was +0.109 ns, the
ECO stage found no miss, and the layout finished. At 10.0 ns the sign-off
groups slack, electrical and clocks passed, with setup +0.082 ns on an input
gate, hold +0.094 ns, a mean latency of 4.33 ns at ss and a skew of
0.71 ns. The input gate still saw the clock 1.5 ns before the mean:
splitting the gate left the tree builder's two cells below each gate.

Power missed at 75 MHz. The block's own cells drew 47.667 mW against the
47.0 mW goal (clock 11.947, sequential 16.432, combinational 19.288 mW).
Against release 1.1's run S4 the flip-flops drew 0.88 mW more and the clock
0.42 mW more, mostly in the window (its registers 4.90 against 4.33 mW, its
clock 3.61 against 3.13 mW). The read ahead adds 128 flops that load in
every cycle of the workload, and a gate, and the window's output data had
met at 10.0 ns without it in run G0, so it was taken out.

5 Run G3: without the read ahead
================================

Run G3 is G2 without the read ahead, which is the RTL of release 2.0. The
flow's timing at global route was +0.282 ns. Sign-off groups at both grades
passed:

==================  ===============  ===============
Figure              10.0 ns          13.333 ns
==================  ===============  ===============
Setup, func, ss     +0.275 ns        +3.608 ns
Hold, ff            +0.068 ns        +0.068 ns
Cell power          59.657 mW        46.329 mW
Goal                at most 62.7     at most 47.0
==================  ===============  ===============

The worst path of each class at 10.0 ns, from ``make class-paths`` on the
parasitics of the 10.0 ns run (figures of the project's report, which read
the input gate 0.1 ns worse than sign-off), is listed below::

    window compare      +1.146 ns  compare_data[104] to decide_match[7], or4_4 1.36 ns
    settings to lanes   +0.703 ns  g_lane[3] p0_data[18] to p1_flag
    SRAM read enable    +1.506 ns  g_lane[0] p0_data[17] to u_way1 csb1
    flag-group gates    +1.133 ns  g_lane[1] p2_from_newer to g_flag_group[9] gate
    window input gates  +0.174 ns  cand_in_valid to g_input[7] gate, 3 cells
    counter banks       +1.221 ns  increment[12] to g_bank[4] bank_count[31]
    window output data  +1.138 ns  write_slot[6] to out_data[14], or4_2 2.18 ns
    hold at ff          +0.075 ns  compare_data[8] to decide_data[8], no cell

The shared-layer count no longer shows among the slowest stages of the
window compare: its worst stages are the or4 of the equality and two
rebuffers. The settings path now starts at the lane's own input register.
The clock tree is up to 13 stages deep with a mean latency of 4.05 ns at ss
and a skew of 0.55 ns, so the tree was not rebuilt.

6 Not checked in these runs
===========================

DRC, LVS, antennas, IR drop, equivalence, gate-level simulation and the
own checks were not run on G0 to G3. The release run (runs/signoff_s6.rst)
runs them all on the rebuilt layout.
