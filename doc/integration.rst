==============================
Senna-SPM integration notes
==============================

Senna-SPM is a hard block of sky130hd (sky130_fd_sc_hd on an approved cell
subset) that removes duplicate space points and track candidates for one phi
sector. It holds eight 512 x 32 SRAMs and takes its settings over a 20 MHz
register ring. The chip places it once, feeds its met5 supply pins from the
chip's straps, and connects four point streams and one candidate stream on
the west edge, their outputs on the east edge, and clocks and ring on the
north edge. The behaviour at the ports is stated in the Senna-SPM interface
document, and the structure in the Senna-SPM specification.

One layout is delivered in two grades, which differ only in the clock on
``clk``: 75 MHz (13.333 ns) and 100 MHz (10.0 ns). The ports, pins, views,
latencies in cycles, counters, settings, resets and scan are the same at
both, and so are the port budgets, which are absolute delays. The chip that
runs the faster grade gives ``clk`` a 10.0 ns period and uses the 10.0 ns
constraints, and nothing else changes at the ports.

The block is signed off at both grades as release 2.2: run S9 (``make
signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit 6082ec9,
release 2.2's build commit 9cffdf9 with its run records) ended with ``make
signoff`` exiting 0 and ``SIGNOFF PASS`` on both configurations and on the
metal-only rehearsal, each against the release bars, and its views were
read back. Release 2.2 is release 2.1, which added spare cells in the base
layers, with ``scan_en`` timed in mode shift, and the behaviour at the ports
is release 2.0's and release 1.2's, cycle for cycle, including the rule for
late candidates (Senna-SPM interface, section 4.1). The figures below come
from run S8, its views and their read-back, which run S9 repeated on the
same final layout, unless they name another run. The tables of pin loads,
clock insertion and port times are printed by ``make datasheet-figures``
(scripts/datasheet_figures.py) from the views, the read-back and the 75 MHz
sign-off timing, and are the same with either grade's sign-off run.

1 Views
=======

``make views`` writes the views below into ``build/handoff`` from the final
layout. Each timing view is written in a session that has its corner alone.

==============================  ===============================================================
File                            Contents
==============================  ===============================================================
senna_spm.gds                   Layout, with pin shapes on the pin and drawing datatypes
senna_spm.lef                   Abstract: outline, pins with antenna figures, obstructions
senna_spm.def                   Final layout as DEF
senna_spm.v                     Final netlist, logic cells only
senna_spm_powered.v             Final netlist with supply ports, taps and antenna diodes, for LVS
senna_spm_slow.spef             Parasitics at ss, maximum RC
senna_spm_fast.spef             Parasitics at ff, minimum RC
senna_spm.sdc                   Constraints of mode func at 10.0 ns (100 MHz), as in the layout
senna_spm_75.sdc                Constraints of mode func at 13.333 ns (75 MHz)
senna_spm_shift.sdc             Constraints of mode shift
senna_spm_slow.lib              Timing model of mode func at ss, 1.60 V, 100 C
senna_spm_fast.lib              Timing model of mode func at ff, 1.95 V, -40 C
senna_spm_shift_slow.lib        Timing model of mode shift at ss, 1.60 V, 100 C
senna_spm_shift_fast.lib        Timing model of mode shift at ff, 1.95 V, -40 C
senna_spm_scan_chains.txt       Flop order of the eight scan chains
==============================  ===============================================================

``make views-readback`` reads the views back as the chip's tools will
(section 6.3), and ``make views-readback-selftest`` shows that it fails on
broken copies.

2 Outline
=========

The die is a rectangle with its origin at (0, 0). The core sits inside it with
channels on every side. The main sizes are listed below.

=====================  ===========================  ==============
Item                   Value                        Unit
=====================  ===========================  ==============
Die                    3700 x 1893.12               um
Die area               7.005                        mm2
Core                   (40.02, 46.24) to            um
                       (3656.08, 1849.60)
Core size              3616.06 x 1803.36            um
West and east channel  40.02 and 43.92              um
South and north        46.24 and 43.52              um
channel
=====================  ===========================  ==============

The block is a keep-out for the chip on every layer up to met4 and on met5
except along its supply straps. The abstract obstructs nwell, pwell, li1 and
met1 to met4 over the whole outline, less a gap of the layer's spacing round
each signal pin (0.14 um on met2, 0.3 um on met3). On met5 it obstructs all
but the strap tracks, which stay open from the west edge to the east edge,
each widened by the met5 spacing (1.6 um). The block has no met5 on those
tracks apart from its straps, because its met5 fill lies between the straps
and inside the core. The chip must keep its own cells and fill out of the
outline and its signal routing off the block.

The core holds 144 groups of spare cells in its base layers, on a lattice
of about 132 um over the rows, so that the block can be changed later in
metal only (Senna-SPM specification, sections 5.5 and 5.6). Each group holds
inverters, nand2, nor2, a21oi, o21ai, mux2 and xor2 gates, a reset flop and
a diode, every input tied low by its own tie cell and every output open.
The spares draw only leakage and are part of the netlist, the powered
netlist and the GDS like any other cell.

3 Pins
======

3.1 Placement
-------------

The pins sit on the die edge. The inputs are on the west edge and the
outputs on the east edge, each stream bit at the same height on both edges,
with buses most significant bit first from north to south. Clocks and ring
are on the north edge, between SRAM columns 1 and 2. The edges and their pin
shapes are listed below.

=====  ======  =====  =================  =============================================
Edge   Pins    Layer  Shape, um          Pitch
=====  ======  =====  =================  =============================================
West   401     met3   0.8 x 0.3          slots 4.08 or 4.76 um apart (six or seven met3 tracks)
East   403     met3   0.8 x 0.3          as the west edge, same heights
North  67      met2   0.14 x 0.49        0.92 um, 1.38 um between the groups
South  none
=====  ======  =====  =================  =============================================

3.2 West and east edges
-----------------------

The pin groups of the west and east edges are listed below from north to
south, with the height of the centre of their first and last pin. A row with
one height holds a single pin.

============================  ===========================  =================
West pins                     East pins                    y, um
============================  ===========================  =================
``pt0_in_valid``              ``pt0_out_valid``            1847.22
``pt0_in_data[63:0]``         ``pt0_out_data[63:0]``       1843.14 to 1562.98
                              ``pt0_out_dup``              1558.90
``pt1_in_valid``              ``pt1_out_valid``            1554.14
``pt1_in_data[63:0]``         ``pt1_out_data[63:0]``       1550.06 to 1269.90
                              ``pt1_out_dup``              1265.82
``pt2_in_valid``              ``pt2_out_valid``            1261.06
``pt2_in_data[63:0]``         ``pt2_out_data[63:0]``       1256.30 to 976.82
                              ``pt2_out_dup``              972.06
``pt3_in_valid``              ``pt3_out_valid``            967.98
``pt3_in_data[63:0]``         ``pt3_out_data[63:0]``       963.22 to 683.74
                              ``pt3_out_dup``              678.98
``cand_in_valid``             ``cand_out_valid``           674.90
``cand_in_start``             ``cand_out_start``           670.14
``cand_in_data[127:0]``       ``cand_out_data[127:0]``     666.06 to 101.66
                              ``cand_out_keep``            97.58
``rst_n``                                                  92.82
``scan_mode``                                              88.74
``scan_en``                                                83.98
``scan_in[0:7]``              ``scan_out[0:7]``            79.22 to 48.62
============================  ===========================  =================

The scan buses run from bit 0 in the north to bit 7 in the south, unlike the
data buses.

3.3 North edge
--------------

The north pins are listed below from west to east, with the x of the centre
of their first and last pin.

==========================  =================
Pins                        x, um
==========================  =================
``ring_in_data[31:0]``      1813.55 to 1845.75
``ring_rst_n``              1847.13
``ring_clk``                1848.05
``clk``                     1848.97
``ring_out_data[31:0]``     1850.35 to 1882.55
==========================  =================

3.4 Loads
---------

The north pins sit in the gap between two SRAM columns, which holds no
cells, so the first buffer of each ring input lies in the street, about
460 um below its pin. The point and candidate input registers stand beside
their lanes and the window, so their inputs carry long wires too. Each point
and candidate output comes from its register in a band along the east edge,
within 200 um of its pin (136 um at most), through a port buffer, so these
outputs carry little of the block's own wire. The pin loads and limits of
the timing model at ss are listed below. The input slew limits are the
design-wide limit of the block's constraints (1.5 ns) less the slew that the
block's own wire adds, and the output load limits the driver's capacitance
limit less the pin's own wire. The budgets assume a driver as strong as
sky130_fd_sc_hd__buf_4 on every input.

==============================  =====================  ==============================
Pins                            Capacitance, fF        Limit
==============================  =====================  ==============================
``ptK_in_*``                    9 to 141               1.41 ns slew at the pin
``cand_in_*``                   8 to 157               1.39 ns slew at the pin
``scan_*``, ``rst_n``           6 to 66                1.46 ns slew at the pin
``ring_in_data``                63 to 100              1.43 ns slew at the pin
``ring_rst_n``                  66                     1.45 ns slew at the pin
``ptK_out_*``                   10 to 15 (own wire)    at most 66 fF of load
``cand_out_*``                  10 to 15 (own wire)    at most 66 fF of load
``scan_out``                    9 to 154 (own wire)    at most 72 fF of load
``ring_out_data``               50 to 101 (own wire)   at most 230 fF of load
==============================  =====================  ==============================

4 Power
=======

4.1 Supply pins
---------------

The block has one supply, VDD (1.8 V nominal) with ground VSS, which also
feed the SRAMs (their vccd1 and vssd1). The supply pins are the met5 straps
of the block's grid, which run from west to east across the core. They are
listed below in die coordinates.

==========  ==========================  ==========================
Item        VDD                         VSS
==========  ==========================  ==========================
Layer       met5                        met5
Width       1.6 um                      1.6 um
Centre, y   73.44 + 27.2 k um           59.84 + 27.2 k um
Straps      66 (k = 0 to 65)            66 (k = 0 to 65)
Extent, x   40.02 to 3656.42 um         40.02 to 3656.08 um
==========  ==========================  ==========================

The straps alternate every 13.6 um, starting with VSS 13.6 um above the core's
lower edge. Inside, met4 straps 1.6 um wide run north to south every 13.8 um
(VDD and VSS alternating, from x = 53.82 um) over the street and the channels,
join the met5 straps and feed the met1 rails. The SRAM rings are joined from
the met5 straps through their met4 sides.

4.2 Joining the chip's grid
---------------------------

Because met5 is the top layer, the chip's straps meet the block's on met5
itself. The chip's met5 straps over the block must run on the block's tracks:
1.6 um wide, VSS at 59.84 um and VDD at 73.44 um above the block's origin and
every 27.2 um from there. They can cross the west and east channels, which
the abstract leaves open on these tracks, and continue beyond the die. A
macro grid over the block's area serves for this (for example, with
OpenROAD's power grid generator, met5 stripes of that width, pitch and offset
joined to the chip's rings or straps outside the block). The chip's met4 must
stop at the block's edge. A mirrored or rotated placement moves these
heights, and the chip's straps must then follow the moved ones.

4.3 Power and IR drop
---------------------

The block's power on the sustained workload at the typical corner in run S8
is listed below for each grade. The static IR drop was 0.039% (0.70 mV) on
the worse rail. The figures rest on the assumptions that follow the table.

=======  ============  ==================  ===========  =========
Grade    Block, mW     Own cells, mW       Clock, mW    SRAMs, mW
=======  ============  ==================  ===========  =========
75 MHz   110.5         46.3                11.1         64.2
100 MHz  123.8         59.6                14.5         64.2
=======  ============  ==================  ===========  =========


==================================  ==============================================
Assumption                          Reason
==================================  ==============================================
8 mW for each SRAM                  the specification's estimate of the whole
                                    macro, which replaces the kit view's
                                    per-edge figure
Fed at every met5 pin               as the chip's straps will feed it
Activity of the sustained workload  four points and one candidate in every cycle
==================================  ==============================================

The chip's own drop at the block's pins adds to the block's, and the two
together must stay under 3% per rail. With the block's share of run S8, the
chip may drop up to 2.9% at the block's pins, provided every met5 strap is
fed.

5 Clocks
========

The block has two clocks, ``clk`` (75 MHz, 13.333 ns, or 100 MHz, 10.0 ns,
by grade) and ``ring_clk`` (20 MHz, 50 ns, asynchronous to ``clk``). In mode shift ``clk`` runs at
25 MHz (40 ns) and clocks the ring node too. Each has its own tree inside the
block, built from the approved clock cells.

The insertion delay of the trees is listed below in two forms. The model
column gives the clock tree arcs of the timing models, from a sharp edge at
the clock pin without derates, which is what the chip's tools read. The
sign-off columns give the arrival at the register clock pins in run S8,
with sky130_fd_sc_hd__buf_4 driving the clock pin and the 5% derates, and the
spread over all registers of the clock.

========  ======  ==============  =======================  ==========
Clock     Corner  Model, ns       Sign-off min / mean /    Spread, ns
                                  max, ns
========  ======  ==============  =======================  ==========
clk       ss      3.22 to 3.79    3.76 / 4.06 / 4.31       0.55
clk       ff      1.21 to 1.45    1.40 / 1.52 / 1.60       0.20
ring_clk  ss      1.32 to 1.72    1.86 / 1.94 / 1.97       0.11
ring_clk  ff      0.47 to 0.59    0.66 / 0.70 / 0.72       0.06
========  ======  ==============  =======================  ==========

The registers on port paths lie within 0.268 ns of the mean arrival in mode
func (port skew, worst corner), inside the 0.5 ns that sign-off allows, and
within 0.301 ns in mode shift, where every register is on the path of
``scan_en`` and sign-off allows 1.2 ns. The tree is
built by the flow's tree builder after the clock gates were placed at their
registers (Senna-SPM specification, section 5.4), up to 13 cells from the pin
to a register, counted through every buffer, inverter, gate and the mux. The
SRAM clock pins arrive between 0.07 ns before and 0.21 ns after the mean of
their lane's flops at ss (``make sram-clock-report`` on the layout of runs
Q3 and S8).

The chip's tree should reach the block's ``clk`` pin earlier than the
registers that talk to the block by the block's mean insertion delay, as the
chip's timer finds it through the model with the chip's own driver (the
model's arcs run from 3.22 to 3.79 ns at ss and 1.21 to 1.45 ns at ff for a
sharp edge). The port budgets of section 6.1 count
from that mean arrival. OpenROAD's tree builder reads the insertion delay
from the timing model, unless its option ``-no_insertion_delay`` is given.
``ring_clk`` needs no balancing against ``clk``, since every crossing is
synchronized.

6 Timing
========

6.1 Port budgets
----------------

The block was closed to the port budgets of the Senna-SPM specification,
section 6.1. They count from the mean clock arrival at the block's registers,
with sky130_fd_sc_hd__buf_4 driving every input and 20 fF on every output.
The chip's paths must fit in the remainder of each period. They are listed
below.

=========================  =====  ===============  ================
Ports                      Mode   Input delay, ns  Output delay, ns
=========================  =====  ===============  ================
``pt*_in_*``               func   0 to 5.3
``cand_in_*``              func   0 to 6.7
``pt*_out_*``,             func                    0 to 6.0
``cand_out_*``
``scan_*``                 func   0 to 5.3         0 to 6.0
``ring_*``                 func   0 to 25          0 to 25
all                        shift  0 to 20          0 to 20
=========================  =====  ===============  ================

Clock uncertainty is 0.4 ns for setup and 0.05 ns for hold, and cells and
nets carry 5% derates, 10% on the SRAMs. The budgets are the same at both
grades, since they are the delays of the same outside parts, so the chip's
paths need no change for the faster grade. The block's own part of the
period shrinks instead: after the uncertainty, a point input has 4.3 ns
inside the block at 10.0 ns against 7.6 ns at 13.333 ns, a candidate input
2.9 against 6.2 ns, and an output 3.6 against 6.9 ns.

6.2 Timing model
----------------

The Liberty models hold, for every input, setup and hold arcs against its
clock pin, and for every output, clock-to-output arcs with early and late
values, together with the clock tree arcs of section 5. Each mode has a model
at each corner, and each model was written in a session that had its corner
alone. The models are listed below.

========================  =====  ======  ===================  ====================
Model                     Mode   Corner  Clocks               Clock tree arcs, ns
========================  =====  ======  ===================  ====================
senna_spm_slow.lib        func   ss      clk, ring_clk        3.22 to 3.79 (clk)
senna_spm_fast.lib        func   ff      clk, ring_clk        1.21 to 1.45 (clk)
senna_spm_shift_slow.lib  shift  ss      clk                  3.22 to 3.86
senna_spm_shift_fast.lib  shift  ff      clk                  1.21 to 1.45
========================  =====  ======  ===================  ====================

The models of mode func were written from the constraints of mode func at
10.0 ns without the driving cells, and serve both grades, since no arc
depends on the period. ``scan_en`` is free in those constraints but its
setup is cut, because mode func holds it at 0, so they hold its hold arcs
and no setup arc.

The models of mode shift were written in the same way from the constraints
of mode shift (``senna_spm_shift.sdc``, 40 ns). In mode shift ``scan_mode`` clocks the ring node from
``clk`` and bypasses both reset synchronizers, so every port is timed on
``clk``, the ring ports and the resets included. ``scan_mode`` is held at 1
and has no arc, ``scan_en`` is timed as data like the other inputs, and
``ring_clk`` reaches nothing.
The ring node's registers hang on the ``clk`` tree behind the ring clock
mux, which is why the ss model's clock tree arcs reach 3.86 ns. With
``scan_en`` free the scan flops' data pins are timed as in capture, so the
functional inputs keep the setup and hold arcs of mode func.

The properties of the models are listed below.

==================================  ==============================================================
Property                            Effect at the chip
==================================  ==============================================================
Clock uncertainty left out          the chip applies its own
Setup and hold arcs derated         they hold the block's own 5% derates, so the chip does not
                                    derate these checks again
Clock-to-output arcs not derated    the chip's cell derate of 5% applies to them
Internal clock tree in every arc    the chip must time the block with propagated clocks. Under
                                    ideal clocks OpenSTA removes the clock tree arcs' delay
                                    from every arc
One model for each mode             the chip reads the models of the mode that it times. In mode
                                    shift the ring ports and resets are on ``clk``
Resets as setup arcs in mode func   ``rst_n`` and ``ring_rst_n`` are asynchronous, so the chip
                                    gives them no clocked timing in mode func
Setup arc on ``scan_en`` in mode    mode func holds it at 0, so its models have its hold arc
shift only                          only. The models of mode shift time its change between
                                    shift and capture
==================================  ==============================================================

The port times of the models, as a registered wrapper sees them under the
chip's derates, are listed below by port group. Inputs give the setup time
before and the hold time after the edge at the block's clock pin, and
outputs the earliest and latest arrival after that edge, with 20 fF of load.
The times of mode func are listed first.

=====================  =================  =================  ==================  ==================
Ports                  Setup ss, ns       Hold ss, ns        Setup ff, ns        Hold ff, ns
=====================  =================  =================  ==================  ==================
``ptK_in_*``           -2.27 to -0.19     1.81 to 2.95       -0.93 to -0.16      0.76 to 1.15
``cand_in_*``          -2.51 to -1.25     2.52 to 3.12       -0.99 to -0.51      0.98 to 1.24
``scan_in``            -1.98 to -0.99     1.81 to 2.73       -0.80 to -0.50      0.74 to 1.06
``scan_en``            none               2.06               none                0.80
``ring_in_data``       1.53 to 6.54       0.17 to 0.80       0.28 to 1.90        0.14 to 0.36
=====================  =================  =================  ==================  ==================

=====================  =================  =================  ==================  ==================
Ports                  Earliest ss, ns    Latest ss, ns      Earliest ff, ns     Latest ff, ns
=====================  =================  =================  ==================  ==================
``ptK_out_*``          4.35               5.37               1.59                1.93
``cand_out_*``         4.30               5.22               1.58                1.91
``scan_out``           4.30               5.94               1.57                2.14
``ring_out_data``      2.45               3.36               0.86                1.18
=====================  =================  =================  ==================  ==================

The times of mode shift, all against ``clk``, are listed below. The point,
candidate and scan ports read as in mode func.

=====================  =================  =================  ==================  ==================
Ports                  Setup ss, ns       Hold ss, ns        Setup ff, ns        Hold ff, ns
=====================  =================  =================  ==================  ==================
``ptK_in_*``           -2.27 to -0.19     1.81 to 2.95       -0.93 to -0.16      0.76 to 1.15
``cand_in_*``          -2.51 to -1.25     2.52 to 3.12       -0.99 to -0.51      0.98 to 1.24
``scan_in``            -1.98 to -0.99     1.81 to 2.73       -0.80 to -0.50      0.74 to 1.06
``scan_en``            2.58               2.06               0.88                0.80
``ring_in_data``       -0.55 to 4.45      2.48 to 3.10       -0.51 to 1.10       1.02 to 1.24
``rst_n``              10.25              -1.74              3.25                -0.40
``ring_rst_n``         0.27               3.14               -0.06               1.14
=====================  =================  =================  ==================  ==================

=====================  =================  =================  ==================  ==================
Ports                  Earliest ss, ns    Latest ss, ns      Earliest ff, ns     Latest ff, ns
=====================  =================  =================  ==================  ==================
``ptK_out_*``          4.35               5.37               1.59                1.93
``cand_out_*``         4.30               5.22               1.58                1.91
``scan_out``           4.30               5.94               1.57                2.14
``ring_out_data``      4.53               5.66               1.65                2.06
=====================  =================  =================  ==================  ==================

The largest time of mode shift is the setup of ``rst_n`` at ss (10.25 ns).
Its path runs through the reset bypass to the enables of the bucket store's
flag clock gates.

6.3 Read-back
-------------

``make views-readback`` reads each view with the tool that uses it at the
chip. OpenROAD reads the LEF and each Liberty model into a wrapper that puts
a register on every port of the block, checks that both name the same pins,
and times the wrapper at that corner. In mode func the ring ports' registers
are on ``ring_clk`` and all others on ``clk``, and in mode shift every
register is on ``clk``. A second session of the same mode and corner times
the block itself from the final DEF, the SPEF of that corner and the
block's constraints of that mode, with the wrapper's slews at the inputs and
the wrapper's load at the outputs. Every port time of section 6.2 must agree
within 20 ps, and a port that has a time on one side and none on the other
fails. The resets are left out of the comparison of mode func, since the
block bounds them there by a maximum delay that a Liberty arc cannot hold.
In mode shift they are compared like any other input, but for ``rst_n``
(below).

KLayout reads the GDS and checks its outline, pin shapes and pin labels
against the LEF, and that no obstruction covers a pin. OpenROAD then reads
the final DEF, which sign-off reads and the GDS is streamed from, and holds
the powered netlist to it: the same cells of the same masters and the same
net on every signal pin and port, with the fill cells left out. The final
Verilog netlist is not the reference, since it has neither taps nor antenna
diodes nor supply pins. Every supply pin of every cell and SRAM in the
powered netlist must be on VDD where its LEF gives it use POWER and on VSS
where it gives use GROUND.

The largest differences of the views of run S8 are listed below.

=====  ======  ==========  ==========  ==========  ==========  ==============
Mode   Corner  Setup, ps   Hold, ps    Late, ps    Early, ps   Port times
=====  ======  ==========  ==========  ==========  ==========  ==============
func   ss      -10.2       +8.7        -2.3        +2.8        1731
func   ff      -2.7        +2.8        +1.6        -1.9        1731
shift  ss      -10.2       +8.7        -2.2        -4.9        1734
shift  ff      -2.7        +2.8        +1.6        -1.5        1734
=====  ======  ==========  ==========  ==========  ==========  ==============

Every compared port time agrees within the tolerance in both modes at both
corners, the setup and hold of ``scan_en`` in mode shift among them. The
setup of ``rst_n`` in mode shift is left out. In the views of
run S6's layout it read 27.2 ps less in the ss model than in the block
(10.0204 against 10.0476 ns), and 13.2 ps less at ff, the same at every
input slew of the model's table, and the layout tool's timer gave the block
exactly the model's values. It arises at the reset bypass mux, whose select
``scan_mode`` holds at 1. OpenROAD gives the mux output a slew of 0.199 ns
where the layout tool's timer gives 0.141 ns, which makes the next inverter
24 ps slower in OpenROAD, on a path with about 30 ns of slack.
``scan_mode`` and ``ring_clk`` have no time on either side in mode
shift. The GDS read-back passes, and the powered netlist matches the
final DEF in 93,645 cells and 154,162 signal pins, with 269,074 supply pins
on their nets and 433,025 fill cells left out.

The self-test fails on every broken view: for mode shift a setup arc 0.1 ns
late, a pin left out, a bus bit without timing and a missing model, and for
the powered netlist a pin on another net, a cell's bulk pin and an SRAM's
supply pin on the other rail, a cell left out, a cell added and a missing
netlist.

The differences come from the models' tables, whose load axis starts at the
pin's own wire and whose slew axis steps coarsely, so the chip's times are
interpolated or extrapolated. In run S1 the output registers stood beside
the lanes and the window, up to 2.6 mm from their pins, and one output with
88 fF of its own wire read 21.4 ps early in the ss model, beyond the
tolerance; with the registers at the east edge the outputs agree within
5 ps, and the inputs, whose registers stay beside their lanes, within
10.2 ps (run S8). The read-back times the block from ``senna_spm.sdc``
(10.0 ns) in mode func and from ``senna_spm_shift.sdc`` (40 ns) in mode
shift, and its port times do not depend on the period.

7 Resets
========

Both resets are active low and asynchronous. Each asserts at once and
releases through a two-stage synchronizer in its own domain, so the chip can
drive them from any source without timing them against a clock. The path
from each reset pin to its synchronizer is bounded inside the block to one
``clk`` period. The rules that the chip must keep are listed below.

==================  ==========================================  =============================================  =========================================
Reset               Minimum length                              First accepting edge                           Interface section
==================  ==========================================  =============================================  =========================================
``rst_n``           8 ``ring_clk`` cycles (400 ns), with        6th rising ``clk`` edge after the rise, when   Senna-SPM interface, section 7.1
                    ``ring_clk`` running and ``ring_rst_n``     the length rule holds and ``ring_rst_n``
                    high for the last 8 of them                 stays high until then. Otherwise when
                                                                STATUS shows the core ready
``ring_rst_n``      4 ``ring_clk`` cycles (200 ns) and 8        3rd rising ``ring_clk`` edge after the rise    Senna-SPM interface, section 7.3
                    ``clk`` cycles
Both together       each its own length                         as for ``rst_n``                               Senna-SPM interface, section 7.4
==================  ==========================================  =============================================  =========================================

While ``rst_n`` is low no item is accepted and every output valid is low.
``ring_out_data`` is 0 (idle) while ``ring_rst_n`` is low. In scan mode both
synchronizers are bypassed (Senna-SPM interface, section 7.5).

8 Register ring
===============

The block is node 1 of the chip's register ring. It takes ``ring_in_data``
at every rising ``ring_clk`` edge and drives it on ``ring_out_data`` one
cycle later, answering reads and taking writes addressed to it. The word
format is given in the Senna-SPM interface, section 2.3, the registers in
section 5 and the transfers in section 6. A word is op in bits 31:30, node in
29:24, register in 23:16 and data in 15:0, so a write to node 1 is
0x41RRDDDD and a read is 0x81RR0000 in hexadecimal, with RR the register and
DDDD the data. A reply is 0xC1RRDDDD.

The sequence below brings the block up after reset and reads a counter. The
example words set the reset defaults.

====  ==========================================  ================  ===================================
Step  Action                                      Word              Answer
====  ==========================================  ================  ===================================
1     Read STATUS until bit 1 (core ready) is     0x81000000        0xC100000v, v = 2 when ready and
      set                                                           not busy
2     Write BAND                                  0x41010044
3     Write WINDOW                                0x41020022
4     Write THRESHOLD                             0x41030003
5     Write LANE_ENABLE                           0x4104000F
6     Write APPLY                                 0x41080000
7     Read STATUS until bit 0 (busy) is clear     0x81000000        0xC1000002
8     Write SNAPSHOT                              0x41090000
9     Read STATUS until bit 0 (busy) is clear     0x81000000        0xC1000002
10    Read COUNTER 0, low and high halves         0x81100000,       0xC110LLLL, 0xC111HHHH
                                                  0x81110000
====  ==========================================  ================  ===================================

A counter read that the node cannot answer, while busy or before the core is
ready, comes back unchanged as op 2, and the master repeats it. The settings
take effect at one ``clk`` edge after the apply (Senna-SPM interface, section
6.3), and the threshold from the next tower start. After a core reset the
block reloads the last applied settings by itself (Senna-SPM interface,
section 7.2).

9 Scan
======

The block has full scan in eight chains, shifted on ``clk`` at 25 MHz. The
test pins and their use are listed below.

=================  ==========================================================
Pin                Use
=================  ==========================================================
``scan_mode``      1 for the whole test. It clocks the ring node from ``clk``
                   and bypasses both reset synchronizers. Tied to 0 in
                   function
``scan_en``        1 to shift, 0 to capture, changed on ``clk`` with the setup
                   and hold of mode shift (section 6.2). Held at 0 in
                   function
``scan_in[k]``     Serial input of chain k (west edge)
``scan_out[k]``    Serial output of chain k (east edge)
=================  ==========================================================

The chains are listed below. No chain inverts its data between
``scan_in[k]`` and ``scan_out[k]``, and ``senna_spm_scan_chains.txt`` gives
every flop in order from ``scan_in[k]``.

=====  ======  =====  ======  =====  ======  =====  ======
Chain  Flops   Chain  Flops   Chain  Flops   Chain  Flops
=====  ======  =====  ======  =====  ======  =====  ======
0      1398    2      1398    4      1398    6      1398
1      1398    3      1398    5      1398    7      1397
=====  ======  =====  ======  =====  ======  =====  ======

The tester drives ``rst_n`` and ``ring_rst_n`` directly in scan mode. The
shift constraints are those of ``senna_spm_shift.sdc``, with 20 ns budgets on
every port against ``clk``. The 144 spare flops are plain flops held in
reset with their clock tied low, so they are in no chain and hold no test
state.

10 SRAM model
=============

The SRAM macros (sky130_sram_2kbyte_1rw1r_32x512_8) come with a typical
timing view only, whose power is a fixed energy on every clock edge of each
port. The block uses that view at both corners with a 10% derate, and every
figure below is an estimate:

* the SRAM read path, whose data arrives after the falling edge and has half
  a cycle to its register,
* hold at the SRAM inputs at ff,
* the minimum period of the timing model (9.30 ns for ``clk`` at ss), which
  includes the SRAM paths,
* the power and IR drop of section 4.3, which assume 8 mW for each SRAM in
  place of the view's own figure.

No port path passes through an SRAM, since every input is registered at P0
and every output leaves the output register, so the port times of section
6.2 do not rest on the SRAM view.

11 Approved cells
=================

The block uses only an approved subset of sky130_fd_sc_hd. The list is built
from the installed kit by ``scripts/approved_cells.tcl``, and every netlist is
checked against it by ``scripts/check_approved.tcl``. Both are delivered so
that the chip can hold its own netlists to the same list. The list is read
from the kit's ss Liberty and cell LEF, and ``make cells`` writes it into
``build/cells`` as below::

    tclsh scripts/approved_cells.tcl build/cells \
        -liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
        -lef $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

``make check-approved`` checks every gate netlist under ``build/``. A netlist
that the chip team writes is checked in the same way, with each macro that
may appear besides the cells named by ``-macro``::

    tclsh scripts/check_approved.tcl build/cells/approved.txt \
        -macro sky130_sram_2kbyte_1rw1r_32x512_8 -macro senna_spm chip.v

The check exits 0 when every instance is on the list, 1 and names each
off-list instance and its cell when one is not, and 2 when a file cannot be
read. Tap, decap, fill and diode cells pass.

12 Open items
=============

The items below are open for this hand-off. None of them is a sign-off item.

======================================================  ==================================================
Item                                                    State
======================================================  ==================================================
Clock tree aim                                          about 8 levels and 3 ns were the aim; the tree has
                                                        up to 13 cells and 4.06 ns at ss in run S8 (12 to
                                                        15 cells and 4.35 ns in release 1.2)
Candidate input gates                                   each of the eight gates sees the clock about
                                                        1.5 ns before the mean of the port registers,
                                                        so ``cand_in_valid`` keeps the least setup
                                                        margin of the block at 10.0 ns (+0.270 ns)
Read-back of ``rst_n`` in mode shift                    left out: the ss model's setup reads 27.2 ps less
                                                        than OpenROAD's timing of the block, beyond the
                                                        20 ps tolerance, through the two timers' slews at
                                                        the reset bypass mux (section 6.3)
Reset arcs of the timing models of mode func            not equivalent to the block's own reset bound
LVS of the powered netlist against the GDS              not run on its own; the read-back holds its cells,
                                                        connections and supply pins to the final DEF, and
                                                        sign-off's LVS passed on the final netlist
Antenna figures of the LEF                              taken from the router's abstract, not read back
Input registers                                         beside their lanes, not at the west edge as first
                                                        planned (Senna-SPM specification, section 6.1), so
                                                        the inputs carry up to 157 fF of the block's wire
SRAM input slew                                         sign-off holds the SRAM inputs to the design-wide
                                                        1.5 ns; the own check ``sram-slew`` holds them to
                                                        0.5 ns (0.445 ns worst in run S8, with all 440
                                                        channel buffers kept from repair)
SRAM clock pins                                         reported against their lanes' flops by ``make
                                                        sram-clock-report``, not judged by a check
Long data crossings                                     the point and candidate data cross the street
                                                        from the west pins to the east pins and carry most
                                                        of the data-buffer power (runs/repair_buffers.rst)
SRAM timing and power                                   estimates (section 10)
Metal-only changes                                      the stage refuses no edit on a scan or clock pin,
                                                        which the own checks on the changed layout must
                                                        catch, and no rehearsal has moved a spare diode
                                                        onto a net (Senna-SPM design review, section 8)
Late candidates                                         a late candidate still enters its slot as a tower
                                                        member, which no later comparison reads; one in
                                                        flight at a core reset is covered by release 1.1's
                                                        reset runs, not by a case of the release 1.2 test
======================================================  ==================================================
