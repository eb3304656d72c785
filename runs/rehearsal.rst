======================================================
Metal-only rehearsal: runs V0, V1, S7, S8R and S9
======================================================

The metal-only stage (Senna-SPM specification, section 5.6) is rehearsed on
each release by replacing three working gates on real paths with the
nearest spares of the same function, so that no function changes. The
rehearsal is signed off at 10.0 ns against the release's final layout with
the base layers, pins and outline frozen, no cell added, removed, resized
or moved, and a ceiling on rerouted nets counted from the edit list.

1 Runs
======

The runs are listed below.

=====  ========  ================================  ==========  =======  ===========  ===========  =========================
Run    Layout    Stage                             Nets        Nets     Setup ss at  Cell power   Verdict
                                                   listed      changed  10.0 ns      10.0 ns
=====  ========  ================================  ==========  =======  ===========  ===========  =========================
V0     M0        routed in the layout's session    15          17       +0.175 ns    62.11 mW     FAIL: goals (17 rerouted,
                                                                                                  at most 15), record
V1     M2        routed with every other wire      16          16       +0.263 ns    59.61 mW     FAIL: goals (17 rerouted,
                 held, spliced back                                                               at most 16), record
S7     S7        as V1                             16          16       +0.263 ns    59.61 mW     PASS (17 rerouted,
                                                                                                  at most 17)
S8R    S8        as V1 (the stage of run S8)       16          16       +0.270 ns    59.62 mW     PASS (17 rerouted,
                                                                                                  at most 17)
S9     S9        as V1                             16          16       +0.270 ns    59.62 mW     PASS with the release
                                                                                                  bars (17 rerouted,
                                                                                                  at most 17)
=====  ========  ================================  ==========  =======  ===========  ===========  =========================

In run V0 the router moved two nets that the list does not name
(``u_window.decide_match[3]`` and ``net6521``, beside spare group 68) to
make way, as the review of the stage found (design review, W1). From run V1
on, the touched nets are routed in a scratch session in which every other
net is a special net with its wires fixed, and only their wiring is spliced
into the edited layout. The stage's own check then found exactly the 16
listed nets changed, and so did a comparison of the DEF net sections. Sign-off
counted 17, because it counts the metal fill as one net, and the finish
stage draws the fill again around the new wires (908,390 fill shapes against
908,388). The ceiling is therefore the list's count and one, and ``make
check-rehearsal-ceiling`` holds it so. Both trial runs had no row in
runs/signoff.csv, so their record group could not pass. Every other group
passed in both, the frozen base layers, pins and outline among them. Run
S7, the rehearsal inside the release's ``make signoff``, ended in ``SIGNOFF
PASS senna_spm-rehearsal: 31 passed`` with 0 cells added, removed, resized
or moved and 17 nets rerouted against a ceiling of 17, and the own checks on
its layout passed. On release 2.2's layout the same edit list gave the same
counts: run S8R signed off the rehearsal's layout of run S8 with --record,
and run S9, release 2.2's release run, built it again (the same final DEF)
and signed it off with the release bars, ``SIGNOFF PASS
senna_spm-rehearsal: 32 passed``, with the own checks on its layout passing
(runs/signoff_s9.rst).

2 Edits
=======

The edit list of runs V1 to S9 (eco/rehearsal.txt, from ``make
plan-rehearsal`` on run M2's layout, which is run S7's) replaces the gates
listed below. Release 2.2's layout has the same gates, pins and nets, and
the three gates drive the same loads.

=======  ===========================  ====================  =======  ===============================================
Unit     Working gate                 Spare                 Apart    Path through it
=======  ===========================  ====================  =======  ===============================================
Lane 1   ``_20939_`` (nand2_1)        spare_g056_nand2_0    3.2 um   to a flag-group clock gate of lane 1
Window   ``_34812_`` (a21oi_2)        spare_g068_a21oi_0    3.2 um   to ``u_window.out_keep``
Ring     ``_26133_`` (nand2_1)        spare_g052_nand2_0    12.4 um  to ``u_ring.u_settings.phi_window[4]``
=======  ===========================  ====================  =======  ===============================================

Each spare takes its gate's input nets, its output drives a new net, the
gate's loads move to that net, and the gate's inputs go to the spare
group's tie. The stage reported the wires below (runs V1 and S9 alike)::

    nets to route again: 16
    router: no violation, antennas clean
    cells: none added, removed, resized or moved
    wires: only the 16 touched nets changed

3 Slacks
========

The slack through each old gate on the release's final layout (before) and
through its spare on the rehearsal's (after) is listed below from ``make
eco-rehearsal-slacks``, on the parasitics of each sign-off run, at 10.0 ns
in mode func and 40 ns in mode shift, on release 2.1's layout (runs V1 and
S7 alike) and on release 2.2's (run S9).

====================  ==========  ==========  ==========  ==========  ==========  ==========
Spare                 Setup ss    Setup ss    Hold ff     Hold ff     Hold ff     Hold ff
                      func,       func,       func,       func,       shift,      shift,
                      before      after       before      after       before      after
====================  ==========  ==========  ==========  ==========  ==========  ==========
Release 2.1 (S7)
spare_g056_nand2_0    +1.394      +1.545      +1.074      +1.035      +1.074      +1.035
spare_g068_a21oi_0    +4.271      +4.256      +0.422      +0.424      +0.422      +0.424
spare_g052_nand2_0    +4.847      +4.818      +0.338      +0.355      +0.338      +0.355
Release 2.2 (S9)
spare_g056_nand2_0    +1.234      +1.198      +1.064      +1.073      +1.064      +1.073
spare_g068_a21oi_0    +4.087      +4.240      +0.453      +0.425      +0.453      +0.425
spare_g052_nand2_0    +4.833      +4.785      +0.334      +0.353      +0.334      +0.353
====================  ==========  ==========  ==========  ==========  ==========  ==========

On release 2.1's layout the lane's path gained 0.15 ns of setup, since the
spare's drive of 2 replaces a drive of 1, and no hold slack moved by more
than 40 ps. On release 2.2's layout the same path lost 0.036 ns and the
window's gained 0.153 ns, and no hold slack moved by more than 28 ps; the
path into the flag-group clock gate that the lane's spare sits on keeps
+1.198 ns at 10.0 ns. The slack record also lists setup in mode shift at
ss, which release 2.2 times with ``scan_en`` free: at least +5.654 ns
through the spares (+5.701 ns before the change). The own
checks of the final layout passed on run V1's rehearsal layout too: eight
chains traced with the 144 spare flops outside them, the scan-shift
simulation over 5,593 cycles, the reset check in RTL and netlist, hold
buffers at 1.18% of the cell area, 95.80% of the flops gated, the floorplan
and chain checks and 0.463 ns of SRAM input slew.

Not run: the rehearsal at 13.333 ns, whose setup follows from 10.0 ns since
the port budgets are absolute, and whose hold does not depend on the
period. No rehearsal line moves a spare diode, so the diodes' use is not
rehearsed.
