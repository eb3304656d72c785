==================================
Run record: own clock tree
==================================

The stock tree builder gave the placed layout of the frozen outline 11 to 13
stages from the pin to a register and a mean arrival of 3.99 ns at ss (run
C1). The floorplan's aim was about 8 stages and 3 ns. The tree was therefore
built by flow/clock_tree.tcl from the same placed layout: clock gates moved
to the centroid of their registers, leaf, middle and gate levels below each
gate, a trunk gathered level by level up to a root below the pin, and pad
buffers to balance it. The tree builder was left only the ring clock. Each
run started from the same placed.def, with ``make cts`` and the global route
stage of the flow in a layout folder of its own. The runs are listed below.

=====  ==========================================  =============================
Run    Tree                                        Result
=====  ==========================================  =============================
C1     stock builder, -max_skew 0.3                reference
C2     own tree, balanced at ss                    timing repair removed the
                                                   trunk, middle and leaf
                                                   inverters: 6.75 ns, 12,010
                                                   hold buffers
C3     as C2, tree cells dont-touch                0.28 ns spread at ss and
                                                   0.20 ns at ff, 1,551 + 4,032
                                                   hold buffers
C4     balanced at ff, clkinv_16 middles           1,234 hold buffers, 16.2 mW
                                                   of clock power
C5     as C4, clkinv_8 middles, clkinv_4 leaves    0.32 ns clock-pin slew at ss
C6     as C4, clkinv_8 middles                     kept
=====  ==========================================  =============================

In C2 and C3, gates whose registers spread over 400 um also joined the trunk
two levels higher, which shortened their way but widened the spread at ff,
so C4 dropped it. Two causes decided the final form. Timing repair treats cells that a script
placed as its own to resize and remove, and in C2 it took out every
inverter pair of the tree, so the cells are now marked dont-touch once the
tree is built. Balanced at ss, the tree spread twice as wide at ff, where
cell delays shrink and wire delays do not, and the direct register-to-register
and scan paths then needed four times the hold buffers of C1. Balancing at
ff (pads of about 0.08 ns there) cut the hold buffers below those of C1. The
C1 tree was not rebuilt in these runs: its figures are those of the flow's
own run on the same placed layout. The balance log of C6 reads::

    [INFO FLW-0953] balance round 1: slow 2.819 to 4.105 ns, fast 1.050 to 1.508 ns, 65 pads
    [INFO FLW-0953] balance round 10: slow 3.948 to 4.289 ns, fast 1.448 to 1.536 ns, 0 pads

and its clock latency report after the repair::

    3.48         network latency g_lane[0].u_lane.u_store.u_way1.u_macro/clk0
            4.29 network latency g_lane[2].u_lane.u_store.g_flag_group[5].group_flags[1]$_DFF_PP0_/CLK
    3.48    4.29 latency
            0.81 skew

against 3.68 to 4.36 ns (0.68 ns) for C1. Both reports take the early
arrival of the earliest pin against the late arrival of the latest, with
derates and SRAM pins.

The figures of C1 and C6 after the repair that follows the tree, and after
the repair of the global route stage, are listed below. Arrivals are the
mean of early and late arrival on estimated wires (global routes at the
route stage), and spread is that of all 11,052 registers on ``clk``. Clock
power uses the timer's default activity. Slack is the worst of each scene.

========================================  ===============  ===============
Figure                                    C1 stock         C6 own
========================================  ===============  ===============
Cells from pin to register                11 to 13         10 to 15
Mean arrival ss, tree / route, ns         3.99 / 4.09      3.94 / 4.05
Mean arrival ff, tree / route, ns         1.59 / 1.63      1.56 / 1.60
Spread ss, tree / route, ns               0.19 / 0.35      0.30 / 0.45
Spread ff, tree / route, ns               0.10 / 0.17      0.10 / 0.18
Port registers from the mean ss, ns       0.10 / 0.17      0.15 / 0.17
Clock-pin slew typical, tree / route, ns  0.128 / 0.162    0.133 / 0.138
Clock buffers and inverters               1,916            1,902
Clock power ss, tree / route, mW          14.6 / 15.2      15.7 / 16.2
Total power ss, tree / route, mW          92.4 / 95.4      89.8 / 92.6
Setup, func ss, tree / route, ns          +1.069 / +1.056  +0.875 / +0.730
Hold, func ff, tree / route, ns           +0.100 / +0.101  +0.100 / +0.098
Setup, shift ss, tree / route, ns         +6.393 / +6.381  +8.681 / +8.529
Hold, shift ff, tree / route, ns          +0.100 / +0.101  +0.100 / +0.098
TNS, setup and hold                       0                0
Hold buffers, tree + route                253 + 1,763      233 + 1,080
Ring node in shift from the mean ss, ns   -0.02            -0.25
========================================  ===============  ===============

The mean arrival of each unit at ss after the tree, with its range, is listed
below. The SRAM clock pins are the means of the four pins of each lane.

==========================  ======================  ======================
Unit                        C1 stock, ns            C6 own, ns
==========================  ======================  ======================
Input registers             3.99 (3.89 to 4.03)     3.93 (3.85 to 4.06)
Lane 0                      3.98 (3.89 to 4.06)     3.92 (3.81 to 4.07)
Lane 1                      4.00 (3.89 to 4.07)     3.94 (3.84 to 4.05)
Lane 2                      3.99 (3.94 to 4.07)     3.98 (3.86 to 4.09)
Lane 3                      4.00 (3.95 to 4.07)     3.95 (3.84 to 4.03)
Track window                3.98 (3.88 to 4.07)     3.92 (3.80 to 4.08)
Counters and ring node      3.98 (3.93 to 4.05)     3.96 (3.83 to 4.06)
Output stage                3.97 (3.94 to 4.07)     3.92 (3.79 to 4.03)
SRAM clock pins, lanes 0-3  4.05, 3.93, 3.95, 3.93  3.73, 3.80, 3.73, 3.80
==========================  ======================  ======================

C6 needs 35% fewer hold buffers than C1 and keeps every clock pin under
150 ps at typical, where C1 has three clock pins over after global routing
(the worst an SRAM ``clk0`` at 0.162 ns). It does not reach the aim: about 3.9 ns and up to 15 stages. Each
stage costs 0.3 to 0.5 ns at ss, the pin reaches the root through 460 um of
gap wire, and one window slot spreads its registers over 900 um, so the
unbalanced tree already lies at about 3.6 ns, and the pads (589 of the 1,902
cells) bring its early branches up to the latest. It also leaves 0.33 ns
less setup slack after global routing. The worst paths are the scan enable
into the ring node (+0.73 ns against +1.06 ns), which mode func holds
constant at sign-off, and the window's compare-to-decide paths (+0.75 ns,
where C1 has more than +2 ns, because the stock builder shifts clocks in
favour of the data paths). It takes 7% more clock power, while the total
power is 3% lower. By the plan's rule the own tree replaces
the stock one only if it measures better, and that choice stayed open until
the routed comparison of release 1.1 (last paragraph).

Not run or not checked: detailed routing, extraction and sign-off of either
tree; the clocks item of sign-off (port skew at every corner), which these
estimates only approach; power from the sustained-workload activity; the
ring node in mode shift on a routed layout; a tree balanced against the
data paths.

Routed, run F7 (commit 2f3f335) passed the sign-off groups slack and
electrical with the own tree, and failed the clocks group by one leaf::

    fail slew/func/tt_025C_1v80: 154.81 ps (at most 150), u_window.g_slot[31].stored_data[41]$_DFF_P_/CLK; 8 of 11142 pins over

That leaf drove eight registers of window slot 31, spread over 250 um, from
a clkinv_8, and the next worst leaf was at 130 ps. A clkinv_8 now takes
clusters of up to four registers only (``CLOCK_TREE_CLUSTER_SMALL``). The
routed figures of run F7 at sign-off were a clock latency of 4.03 ns at ss,
a skew of 0.58 ns and a port skew of 0.34 ns (at most 0.40 ns).

On the routed layout of the whole sign-off run S1 (commit 2241d2f), with the
leaves so changed, the clocks group passed 13 of 13 items. The mean clock
arrival was 4.02 ns at ss, 2.23 ns at typical and 1.50 ns at ff, the skew
0.76 ns, the port skew 0.49 ns (within 0.5 ns), the worst clock-pin slew at
typical 139.6 ps and the clock power 16.6 mW. The tree held 2,149 cells of
43,599 um2. The timing models of that run give the tree's insertion delay
from a sharp edge at the pin as 3.11 to 3.77 ns at ss and 1.20 to 1.41 ns at
ff.

With the output registers at the east edge (runs/output_bands.rst) one
window leaf reached 152.5 ps of clock-pin slew at typical (run P-A), so the
leaves now hold their registers within 200 um in place of 250 um, and the
flip-flops are held in place while the tree and its repair are legalized,
so that the scan chains keep their order. On the routed layout of the whole
sign-off run S3 (commit 76420af) the clocks group passed 13 of 13 items. The
mean clock arrival was 4.44 ns at ss, 2.47 ns at typical and 1.65 ns at ff,
the skew 0.59 ns, the port skew 0.26 ns, the worst clock-pin slew at typical
116.3 ps and the clock power 18.8 mW. The tree held 2,551 cells, 11 to 17
from the pin to a register counted through every buffer, inverter, gate and
the mux (11 to 15 in run S1 counted alike). The timing models give its
insertion delay from a sharp edge at the pin as 3.43 to 4.21 ns at ss and
1.32 to 1.56 ns at ff.

For release 1.1 the tree was rebuilt for power, and the own tree and the
tree builder were compared on release 1.0's placed layout with routed and
extracted figures (runs/clock_power.rst). The builder's tree, with the clock
gates placed at their registers' centroid and leaves of up to 50 clock pins
within 200 um, took 3.5 mW less cell power than the own tree in its best
form, so the flow builds the clock with the builder from commit ffd9c23 on.
This closes the choice that this record left open.
