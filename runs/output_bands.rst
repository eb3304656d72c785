===========================================
Output registers at the east edge (P runs)
===========================================

1 Cause
=======

The read-back of the hand-off views of run S1 failed at ss on one output:
the timing model gave ``pt0_out_data[29]`` its earliest arrival 21.4 ps
before the block's own timing did, against the read-back's tolerance of
20 ps. The output was driven by an ``inv_4`` at (3382, 1384) um through
88 fF of the block's own wire to its pin at (3700, 1692) um. The model
writes that wire into the pin's capacitance and starts its load index
there (0.088, 0.332 and 1.217 pF), so the budgets' 20 fF falls between
widely spaced points of a curved table.

The wire was long because the output registers were not where the plan puts
them ("output registers at the east end", Senna-SPM specification, section
5.2). A walk
from each output port back through buffers and inverters to its register,
on the routed layout of run S1 (commit 2241d2f), read:

- 387 of the 435 outputs had their last driver more than 100 um from the
  pin, the farthest 1586 um;
- the point output registers stood with their lanes: lane 0's at x = 1058
  to 1545 um, lane 1's at 1672 to 1727, lane 2's at 2684 to 2705 and lane
  3's at 3345 to 3478, and the candidate registers at x = 1370 to 3432 um,
  where the east edge lies at x = 3700 um.

The input registers likewise stood with their lanes: 497 of 509 register
inputs loaded by an input port lay more than 300 um from the pin, the
farthest 2821 um (``pt3_in_data[41]`` to lane 3).

2 Runs
======

Each run below is the flow from the synthesized netlist of commit 2241d2f
(the same file in every run) through placement (``make place
place-report``), with its own build folder; P-0, P-B and the placement of
P-A ran on 7 threads side by side, P-A2 and the routed stages on 8. Slack
is the flow's own placed figure (ideal clocks, estimated wires, mode func
with ``scan_en`` free) until the routed rows, which are the sign-off
command's (``signoff run ... --only slack,electrical,clocks`` with its own
``--out``).

=====  ===============================================  ==========  =========  ===================================
Run    Change                                           Setup, ns   Hold, ns   Port wiring
=====  ===============================================  ==========  =========  ===================================
P-0    none (flow of commit 2241d2f)                    +1.43       +0.16      387 of 435 outputs driven > 100 um
                                                                               from the pin
P-A    output registers in bands on the east edge       +1.19       +0.14      42 of 435
P-B    as P-A, and input registers in bands on the      -0.32       +0.10      43 of 435; 124 of 509 input loads
       west edge                                                               > 300 um (497 in P-0)
=====  ===============================================  ==========  =========  ===================================

P-B was not taken: with lane 3's input registers at the west edge, its
P0 registers lay 2.8 mm from its bucket flag read in P1, and the path to
``g_lane[3].u_lane.u_store.p1_flag`` missed setup at placement by 0.32 ns.
The input registers therefore stay with their lanes, and their long wire
stays inside the input pin's own capacitance, which the model carries (the
input port times read back within 15.3 ps, section 3).

The bands (flow/port_registers.tcl, settings ``PORT_REGISTER_*`` in
flow/config.mk) are placement regions 40 um deep from the core's east edge,
each beside the pins of 16 neighbouring outputs and reaching half way to
the next band, with each output's register in the group of its band. They
are made after the floorplan, before global placement, as the SRAM channel
buffers are.

P-A was taken through routing, the ECO stage, fill and the views, and
judged by the sign-off command's timing groups and the read-back:

=====  ============================  ==========  =========  =====================================  ==========
Run    Clock tree leaves             Setup, ns   Hold, ns   Clocks                                 Read-back
=====  ============================  ==========  =========  =====================================  ==========
P-A    up to 32 registers, 250 um    +1.720      +0.089     FAIL: clock-pin slew 152.55 ps at tt,  pass
                                                            6 of 11142 pins over 150; latency
                                                            4.47 ns at ss, skew 0.60, port skew
                                                            0.23
P-A2   up to 32 registers, 200 um    +1.118      +0.057     pass: slew 114.6 ps, latency 4.37 ns   pass
                                                            at ss, skew 0.55 ns, port skew 0.25
=====  ============================  ==========  =========  =====================================  ==========

In P-A the window's registers spread further than in run S1, and one leaf
inverter (``clock_leaf_598``, a ``clkinv_16``) drove 32 registers over
255 x 236 um. The tree's leaf span came down to 200 um (commit 8413e40):
927 leaves in place of 694, no leaf spans more than 400 um in width and
height together (36 did in P-A), and the worst clock pin fell to 114.6 ps.
The port skew fell from 0.49 ns (S1) to 0.25 ns, since the output registers
now share a few short branches at the east edge. The mean latency at ss
rose from 4.02 ns (S1) to 4.47 ns in P-A and 4.37 ns in P-A2, further from
the plan's aim of 3 ns: the bands reach the die's north-east and south-east
corners, the farthest registers from the trunk along the street, and the
tree pads the rest to them. The leaf span itself lowered it.

3 Read-back
===========

``make views-readback`` on the views of P-A2 passed at both corners and on
the GDS. The largest differences of the model from the block, in ps:

======  =========  =========  ===============  ===============
Corner  Setup      Hold       Latest output    Earliest output
======  =========  =========  ===============  ===============
ss      -15.3      +13.9      +6.0             -6.8
ff      -2.3       +4.9       -2.6             -1.9
======  =========  =========  ===============  ===============

The outputs, 21.4 ps off in run S1, now lie within 6.8 ps; the inputs keep
their long wires and differences of up to 15.3 ps at ss. On the routed P-A
layout the farthest output register lay 149 um from its pin
(``pt0_out_valid``, measured from the cell's corner), and every output left
through the flow's port buffer within about 100 um of its pin. Output hold now takes a few hold buffers
between register and port buffer, since the short wire no longer delays the
output.

4 Check
=======

The floorplan check gained ``output-registers``: each stream output must
come from its register, through buffers and inverters only, within 200 um
of its pin. It passes on P-A (worst 141 um at placement), fails on the
placed layout of run S1 (395 of 395 outputs, worst 3015 um), and fails its
self-test case, a copy of the placed layout with ``pt0_out_data[29]``'s
register moved back to where run S1 had it (2606 um).

5 Run S2 and the chains
=======================

Run S2 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 66c219f, with an empty build folder. The sign-off run ended in
``SIGNOFF PASS senna_spm: 28 passed`` (setup +1.118 ns and hold +0.057 ns,
as in P-A2, whose layout it rebuilt), but the project's own floorplan check
on the final layout failed, and ``make signoff`` stopped there::

    FAIL chains: 11142 scan flops in 8 chains of 1393 1393 1393 1392 1393 1393 1393 1392: chain 5 steps west 3 times by more than 50.00 um; chain 6 steps west 3 times by more than 50.00 um

The chains are stitched by location after global placement, and the check
allows a chain to step back west by the 40 um column and 10 um. In run S2
six window registers lay 51 to 54 um west of a register earlier in their
chain. Between the placed and the final layout, registers had moved by up
to 32.7 um (24 by more than 10 um; in run S1 up to 18.4 um, 6 by more than
10 um), all of it in the clock tree stage: the legalization in each balance
round of flow/clock_tree.tcl placed 927 leaf inverters and the pads at
their registers' centroids and pushed registers aside
(``u_window.g_slot[4].stored_data[77]`` by 32.7 um). Later stages moved no
register by more than 13.3 um.

Since commit 76420af the flip-flops are held in place (LOCKED) from the start
of the tree's balance rounds to the end of the repair behind the tree, and
the tree's cells, the clock gates and the repair's buffers are legalized
round them. Run P-A3 is P-A2 with that change, from the same placed layout:

=====  ==========  =========  ==================================  ==========  ================
Run    Setup, ns   Hold, ns   Clocks                              Read-back   Chains (final)
=====  ==========  =========  ==================================  ==========  ================
S2     +1.118      +0.057     pass (as P-A2)                      not run     FAIL, 6 steps
P-A3   +1.180      +0.064     pass: slew 116.3 ps, latency 4.45   pass        pass
                              ns at ss, skew 0.59, port skew 0.26
=====  ==========  =========  ==================================  ==========  ================

In P-A3 no register moved in the clock tree stage, and none by more than
1.84 um between the placed and the final layout.

Run S3, the whole sign-off of commit 76420af from a clean checkout, built
the same final layout as P-A3 and ended in ``SIGNOFF PASS``, with every own
check and the read-back passing (runs/signoff_s3.rst).
