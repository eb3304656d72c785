==========================================
Runs F2 to F6: slew at its cause, and ECO
==========================================

1 Misses
========

Run R2 on the trial outline left 4 pins over the 0.5 ns slew limit at ss
(worst ``load_slew20254/A``, 0.530 ns), and run F1 on the frozen outline left
5, all on the inputs that enter through the north gap::

    fail slew/func/ss_100C_1v60: 5 pins over; worst rebuffer8034/A 0.609 ns (at most 0.5),
         ring_in_data[14] 0.6087 ns (at most 0.5)

The margin runs of the first pass (runs/slew_margin.rst) had found two
causes: the antenna repair adds cells after the last slew repair, and each
SRAM port-0 net runs the length of its channel from one driver. Reading the
nets of run F1 found three more.

- The router's own extraction gives long nets too little capacitance. With
  the kit's maximum rules it gave ``ring_in_data[14]`` 0.0808 pF, where
  OpenROAD's extraction with the same rules and the kit's cut resistances
  gave 0.1186 pF, as sign-off did. The flow's final report therefore read
  0.45 ns at that port.
- The router's timer reads the far end of a long net low. On the same
  OpenROAD parasitics of run F6, it gave the SRAM pin ``wmask0[1]`` of lane 2,
  way 0 a slew of 0.18 ns, where OpenROAD's timer gives 0.69 ns. Its own
  repair and its reports were blind to such pins.
- ``ring_in_data[14]`` crosses the north gap, 460 um with no row, on the
  chip's driver alone. It ran 417 um of it on met3 across that layer's
  direction, and coupling made 0.074 pF of its 0.119 pF.

2 Fixes in the flow
===================

Each fix below went into the flow, and each run started from synthesis.

- The slew, capacitance and fanout repair runs again after the antenna
  repair, on the final global routes, with a margin of 20%.
- Every SRAM input off the street edge (440 pins) is driven by a buffer of
  its own at the mouth of its gap or end (flow/sram_drivers.tcl). Legalising
  moved such a buffer to the pin's own x in the street, which doubled the
  wire through the gap, so the buffers of each mouth stand in a placement
  region under the SRAM's corner. A region centred on the gap (run F3) took
  the place of the ring node's input buffers and put 63 pins over.
  The buffers are inserted after the floorplan: added at legalisation they
  pushed about 50 registers aside by over 30 um, enough to break the scan
  chains' order by location, which the landing checks caught.
- The north inputs are routed at double spacing (flow/port_nets.tcl).
- Parasitics are extracted by OpenROAD, for the ECO stage and for the
  hand-off SPEF.
- The design-wide limit in the constraints is now the cells' own 1.5 ns,
  and the SRAM inputs keep 0.5 ns in the run-time view and in the own check
  ``sram-slew`` (runs/cell_breakdown.rst gives the reason).

3 ECO stage
===========

``make eco`` runs between routing and finishing, inside ``make signoff``.
Each of its two rounds extracts the routed layout at both corners in
OpenROAD, lists every pin over its slew, capacitance or fanout limit at ss
with the driver of its net (flow/eco_misses.tcl), and repairs the list in
the router (flow/eco.tcl). A listed driver takes the strongest approved drive
of its family, and a load behind a port or a driver at its strongest gets a
buf_16. Setup and hold misses, if any, go to timing repair. The cells that
existed are locked during legalisation, so only new and resized cells move.
Every net on a new, resized or moved cell loses its wires and is routed
again by incremental global and detailed routing, with antenna repair and
fill cells after it. A round with an empty list passes the layout unchanged.
The finish stage then writes the final database, GDS, netlist and SPEF from
its result. The thread count is pinned at 8 (NUM_CORES), at which the router
repeats exactly.

On run F6 the first round read::

    channel_buffer8701 {g_lane[2].u_lane.u_store.u_way0.u_macro/wmask0[1]}
    channel_buffer8680 {g_lane[2].u_lane.u_store.u_way0.u_macro/din0[31]}
    channel_buffer8652 {g_lane[2].u_lane.u_store.u_way0.u_macro/din0[3]}
    channel_buffer8651 {g_lane[2].u_lane.u_store.u_way0.u_macro/din0[2]}
    channel_buffer8649 {g_lane[2].u_lane.u_store.u_way0.u_macro/din0[0]}
    [INFO FLW-0976] 5 listed pins: 5 drivers resized, 0 loads buffered
    [INFO FLW-0971] 5 cells new or changed, 10 nets routed again

and the second::

    eco_misses: 0 pins over their limits
    [INFO FLW-0970] no misses on the routed layout, which passes unchanged

The five pins are those of lane 2's north SRAM whose channel leaves through
the gap that the north inputs also cross. Their buffers were buf_8 then,
and the flow now places buf_16 there, the drive that the ECO had chosen. In
a first final run with buf_16 the ECO still listed ``din0[31]`` of that SRAM
in both rounds, since its driver was at its strongest and a buffer at the
load stood in the street again. Channel nets now count 250 um more for the
gap that the north ports come down (``SRAM_PORT_GAP_PENALTY``), so pins that
are not much nearer to it leave by the other side. Run F7 then had no miss
in either round, and the sign-off groups electrical and slack passed on it::

    PASS  electrical   19 of 19 items passed, 257 s
    PASS  slack        48 of 48 items passed, 258 s
    PASS sram-slew: 472 SRAM input pins, worst 0.458 ns at g_lane[2].u_lane.u_store.u_way0.u_macro/din0[9], limit 0.5 ns

The before-and-after figures are listed below.

==========================================  ===============  ===============
Figure                                      Run F1           Run F7
==========================================  ===============  ===============
Sign-off slew misses, func and shift, ss    5 (0.609 ns)     0
Worst SRAM input slew, ss, OpenROAD         not measured     0.458 ns
ECO misses, round 1 and round 2             no ECO stage     0 and 0
Setup, func, ss (sign-off)                  +2.14 ns         +1.67 ns
Hold, ff (sign-off)                         +0.091 ns        +0.083 ns
==========================================  ===============  ===============

The clocks group failed on run F7 by one leaf at 154.8 ps of clock-pin slew
at typical, which the tree's settings then mended (runs/clock_tree.rst).

4 Runs
======

The runs are listed below. The misses of run F1 are sign-off's. Those of
runs F2 to F5 were read by the router's timer on OpenROAD's parasitics in
the ECO stage's rounds, and those of run F6 by OpenROAD's timer, each
against the limits of its run.

=====  ===================================  ============  =====================================
Run    Change                               Misses        Result
=====  ===================================  ============  =====================================
F1     frozen outline, flow of run R2       5             worst 0.609 ns, north inputs
F2     channel buffers (buf_8), repair      6, then 1     ``din0[31]`` 0.52 ns, its buffer moved
       after antennas, north inputs                       to the pin's x
       spaced, ECO stage
F3     regions centred on the gap mouths    63            ring inputs 0.95 ns; stopped
F4     regions under the SRAM corners       10            north inputs 0.54 ns, ``clk`` 0.53 ns
F5     design-wide limit 1.5 ns             0             own check: 328 SRAM inputs over
                                                          0.5 ns, worst 0.945 ns on a side pin
F6     buffers on every SRAM input off the  5, then 0     ECO resized 5 channel buffers
       street edge, ECO list from OpenROAD
F7     buf_16 channel buffers, channel      0, then 0     sign-off electrical 19 of 19;
       nets kept out of the north port gap                own check sram-slew 0.458 ns
=====  ===================================  ============  =====================================

Runs F2 to F4 held the whole design to 0.5 ns, and runs F5 and F6 to
1.5 ns with 0.5 ns at the SRAM inputs. Run F5 was made in a copy of the
working tree. Runs F4 to F6 carry the own clock tree as it stood when each
started.
