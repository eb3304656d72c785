===================================================
Late-candidate ECO: release 1.2 on release 1.1
===================================================

1 Change
========

Release 1.2 changes the rule for a candidate that arrives ``WINDOW_DEPTH``
(D) or more cycles after its tower's start (Senna-SPM interface, section
4.1). Such a late candidate is still counted in the violation counter, but
it is no longer compared. It leaves with its keep flag set and drops no
resident, and every later candidate of its tower is late too. Releases 1.0
and 1.1 compared it with the members of its tower still held.

The change is made as an ECO on release 1.1's routed database. rtl/, tb/,
the constraints and the flow stay as they built release 1.1, and make
applies the patch eco/late_candidate.patch to a copy under build/eco/src.
The RTL part of the patch is the input stage of the track window:

.. code-block:: diff

   -  assign input_active = input_valid & ~input_start & tower_open;
   -  assign input_late   = input_active & (tower_age == AGE_BITS'(DEPTH));
   +  assign input_late   = input_valid & ~input_start & tower_open & (tower_age == AGE_BITS'(DEPTH));
   +  assign input_active = input_valid & ~input_start & tower_open & ~input_late;

``input_active`` feeds only the register ``compare_active``, so the late
candidate reaches the compare and decide stages with its compare flag clear.
``input_late`` and the violation register are unchanged. ``input_member``
is unchanged too: a late candidate still enters its slot as a member of its
tower, which is harmless because every later candidate of that tower is late
and the next start clears the member flags.

2 Netlist edit
==============

In release 1.1's final netlist the register ``u_window.compare_active``
takes net ``_15939_`` (the old ``input_active``, a nor2 of the start and a
nand2 of valid and tower_open), and the register ``u_window.violation``
takes the and2 ``_32745_`` of ``_15939_`` and ``_08277_``. Net ``_08277_``
is true exactly when ``tower_age`` is 32. The new ``input_active`` is
therefore ``_15939_ & ~_08277_``, one gate in front of compare_active/D.
flow/late_candidate_eco.tcl finds both registers by the nets on their Q pins,
checks that the violation register's driver is an and2 of ``_15939_`` and a
second net, and makes the edit below.

======================================  ===========================================================
Object                                  Change
======================================  ===========================================================
``eco_late_gate``                       added, sky130_fd_sc_hd__nor2b_1 (Y = !A & B_N), at
                                        (1869.440, 952.000) um, MX
``eco_input_active``                    added net, eco_late_gate/Y to compare_active/D (42.4 um)
``_15939_``                             loses compare_active/D, gains eco_late_gate/B_N (20.7 um)
``_08277_``                             gains eco_late_gate/A (28.6 um)
``u_window.compare_active$_DFF_PP0_``   D pin moved from ``_15939_`` to ``eco_input_active``
======================================  ===========================================================

No cell was removed, resized or moved. The register is a scan flop
(sdfrtp_1), and only its functional D pin was rewired, so the scan chains
and their order are unchanged. The picture runs/eco_late_candidate.png
(``make eco-picture``) shows the gate, the register and the three nets.

3 ECO flow
==========

``make eco-layout`` copies release 1.1's final database
(build/layout/results/6_final.odb) and runs the script on the copy with the
parasitics of release 1.1's final DEF. The script saves a database after
each step under build/eco/layout/results:

==========================  ===================================================================
Database                    Step
==========================  ===================================================================
5_eco_start                 release 1.1's final database, as copied
5_eco_1_edit                metal fill and filler cells taken out, every start cell LOCKED,
                            incremental global routing started, the gate and net added
5_eco_2_place               the gate placed at the centre of the pins it joins and legalized
5_eco_3_global_route        wires of the three nets destroyed, incremental global route ended
5_eco_4_detailed_route      detailed route
5_eco_5_antennas            antenna check, with repair rounds only where it finds a violation
5_eco                       filler cells, supply connections, checks of moved, removed and
                            added cells
==========================  ===================================================================

The finish stage of release 1.1 then runs on the result in build/eco/layout
(metal fill, GDS, netlist and extraction), and ``make eco-views`` writes the
hand-off views into build/eco/handoff. Metal fill is drawn again by the
finish stage because the router does not keep new wires clear of it.

The incremental runs reported the lines below (run S5)::

    global route: 3 nets routed again: _15939_, _08277_, eco_input_active
    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    antenna repair rounds: 0
    cells: 0 start cells moved, 0 removed, 1 added, fill aside

The detailed router needed one pass with no violation, and no antenna round
ran. A comparison of the NETS sections of release 1.1's routed DEF and the
ECO's showed the three nets alone changed, so the router moved no
neighbour.

4 Frozen figures
================

The sign-off configuration signoff/senna_spm_eco.toml compares the ECO's
final DEF with release 1.1's final DEF built in the same run, keeping ports,
pins, pin order, outline, clock tree and placement. Its goals were set from
the patch before the ECO's first sign-off run, and corrected after review
findings L3 and L4 (doc/design_review.rst, section 6) before any frozen
figure had been measured.

=================  ======  ===========
Figure             Goal    Run S5
=================  ======  ===========
cells_added        <= 1    1
cells_removed      <= 0    0
cells_resized      <= 0    0
cells_moved        <= 0    0
nets_rerouted      <= 4    3
=================  ======  ===========

The frozen group passed its six items with no change. The sign-off counted
three rerouted nets, so the metal fill drawn again by the finish stage
counted as no change.

5 Timing, slew and power
========================

The timing figures of release 1.1 (run S4) and of the ECO (run S5) are
listed below by mode and corner, in ns.

======  =====  ========  ========  ========  ========  ========  ========
Mode    Run    Setup ss  Setup tt  Setup ff  Hold ss   Hold tt   Hold ff
======  =====  ========  ========  ========  ========  ========  ========
func    S4     +1.327    +3.848    +4.687    +0.381    +0.188    +0.091
func    S5     +1.327    +3.848    +4.687    +0.381    +0.188    +0.091
shift   S4     +5.032    +11.905   +14.715   +0.386    +0.165    +0.090
shift   S5     +5.032    +11.905   +14.715   +0.386    +0.165    +0.090
======  =====  ========  ========  ========  ========  ========  ========

The worst paths are those of release 1.1. At compare_active/D the edit took
setup at ss from +9.882 to +9.413 ns and hold at ff from +0.359 to +0.293 ns,
on release 1.1's parasitics with the new net unextracted (eco.rpt). Worst
shift hold at ff moved by 11 fs and at ss by 49 fs, on paths that share
extracted coupling with the rerouted nets.

=========================================  =============  =============
Figure                                     Run S4         Run S5
=========================================  =============  =============
Cell power (clock + seq. + comb.), mW      46.394         46.394
Block power on the workload, mW            110.605        110.605
Static IR drop                             0.039%         0.039%
Clock skew, port skew, ns                  0.509, 0.268   0.509, 0.268
Clock-pin slew at tt, ps                   134.9          134.9
Electrical (slew, capacitance, fanout)     19 of 19       19 of 19
Worst SRAM input slew at ss, ns            0.460          0.460
Placed cells                               39,316         39,317
Cell area, um2                             525,381        525,388
=========================================  =============  =============

The hand-off views of the ECO equal release 1.1's in LEF, SDC and scan chain
order. The Liberty models differ in the block's area (6.256 um2) and in
timing values by at most 0.44 ps at ss and 0.19 ps at ff.

6 Tests
=======

The patched testbench adds the run ``test=late`` with directed cases: a late
candidate matching a live resident of higher, equal and lower quality,
candidates at D - 1, D, D + 1 and 3D cycles after the start, a start right
after a late candidate, and a late candidate before and after a core reset,
each with the violation and dropped-candidate counters. R9 of
``test=window`` now expects the late candidate at 2D + 1 to be kept, and the
model's hand-worked cases hold two that tell the rules apart.

=======================================  ===========================================================
Run                                      Result
=======================================  ===========================================================
test=late on release 1.1's RTL           BENCH FAIL (37 errors), as it must: every late case keeps
(``make eco-bench-base``)                the wrong flag or count
Patched bench on the patched RTL         15 of 15 items, all 11 runs BENCH PASS (sign-off bench)
Patched bench on both netlists           gatesim 22 of 22: the resynthesized netlist and the ECO's
                                         final netlist, four starts each
Patched model, hand-worked cases         MODEL PASS (``make eco-bench-model``). Run once against
                                         release 1.1's model, they failed five checks; make does
                                         not repeat that run
Planted fault, late term removed         caught by test=window (73 errors)
Mutants                                  passed; the draw holds the age test of input_late stuck at
                                         1, caught by test=late
Coverage                                 passed, as at release 1.1
Equivalence                              the ECO's final netlist equals the resynthesized patched
                                         RTL (equiv 6 of 6), and the patched RTL (rtl 6 of 6)
=======================================  ===========================================================

7 Not run or not checked
========================

The powered netlist of the ECO was not compared alone by LVS, as for
release 1.1. The script times the edit on release 1.1's parasitics before
routing, and the ECO's own timing rests on the sign-off run. A late
candidate in flight when a core reset arrives is covered by release 1.1's
reset runs, not by a case of ``test=late``. The ECO's timing views were read
back (``make views-readback`` in the ECO folder), and the integration notes'
tables were not printed again from them, since they differ from release
1.1's by under 0.5 ps.

8 Sign-off runs
===============

Run S5 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 5d6444b with an empty build folder, at 8 threads. It rebuilt release
1.1 (its final DEF has run S4's SHA-256, a06750f0...29a66e85), made the ECO,
finished it, wrote its views, ran the ECO's sign-off and then the own checks
and the read-back on the ECO layout. It took 78 minutes, and ``make
signoff`` exited 0. The sign-off run ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  mutants      2 of 2 items passed, 192 s
    PASS  rtl          6 of 6 items passed, 278 s
    PASS  slack        48 of 48 items passed, 329 s
    PASS  gatesim      22 of 22 items passed, 366 s
    PASS  frozen       6 of 6 items passed, 414 s
    PASS  lvs          10 of 10 items passed, 1403 s
    PASS  drc          3 of 3 items passed, 2458 s
    PASS  goals        12 of 12 items passed, 0 s
            pass cell_power_mw: 46.394 (at most 47)
            pass cells_added: 1 (at most 1)
            pass nets_rerouted: 3 (at most 4)
    PASS  faults       1 of 1 items passed, 96 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS senna_spm-eco: 31 passed; not applicable: rebuilt, levels, record

The own checks passed on the ECO layout::

    PASS scan-shift: 8 chains of 1392 to 1393 flops, 33442 bits compared over 5573 cycles
    PASS hold-area: 2.69% of 525388 um2 of cells in 3308 hold buffers (14157 um2), limit under 8%
    PASS clock-gating: 96.15% of 11142 flops behind a clock gate, 429 on a free clock, bar 95%
    PASS output-registers: 0 of 395 stream outputs beyond 200.0 um of their register, worst 141.13 um
    PASS sram-slew: 472 SRAM input pins, worst 0.460 ns at g_lane[2].u_lane.u_store.u_way0.u_macro/din0[20], limit 0.5 ns
    PASS views-readback: slow corner, 1732 port times within 20 ps of the block's
    PASS eco-base: build/layout/final.def is release 1.1's final DEF
    PASS eco-bench-base: test=late fails on release 1.1's RTL: BENCH FAIL (37 errors)
    PASS eco-bench-model: the patched model passes its hand-worked cases

The run's checks and self-tests, the approved-cell check of every netlist
under build/ and the floorplan self-test passed too. runs/signoff.csv holds
the 20 figures of the ECO's configuration beside those of release 1.1. Run
X3, the same sign-off on the same layout before the record existed, gave
every figure of run S5.

``signoff run signoff/senna_spm_eco.toml --release`` on run S5's database
and recorded figures ended::

    PASS  frozen       6 of 6 items passed, 421 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       1 of 1 items passed, 120 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS senna_spm-eco: 32 passed; not applicable: rebuilt, levels

``make signoff-base`` on run S5's build folder (run S5B) signed off release
1.1's database alone with release 1.1's configuration. It ended in
``SIGNOFF PASS senna_spm: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, with the record group passing 22 of 22 items against
release 1.1's rows of runs/signoff.csv, every figure equal to run S4's, and
its own checks and read-back passing, so make exited 0 (68 minutes).
