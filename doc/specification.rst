==============================
Senna-SPM specification
==============================

Senna-SPM is the space-point and track duplicate-removal block of a barrel
strip-tracker trigger ASIC. The chip serves one phi sector and carries one
such block. Four point lanes remove duplicate space points found in the overlap
zones between neighbouring sensor modules, and a track window removes track
candidates that share too many clusters with a better candidate of the same
trigger tower. The block is one flat hardened level, ``senna_spm``, built in
sky130 on the approved subset of sky130_fd_sc_hd, with eight 512 x 32 SRAMs
(sky130_sram_2kbyte_1rw1r_32x512_8). One layout is signed off in two grades,
at 75 MHz and at 100 MHz, which differ only in the core clock.

The behaviour at the ports and registers is stated in the Senna-SPM interface
document, which is the reference for the model and the testbench. This
document gives the structure, pipeline, clocking, floorplan and power plan,
and derives the main sizes and margins.

1 Function
==========

1.1 Point lanes
---------------

Lane K takes stream K and handles layers 4K to 4K + 3. A point near a phi or z
edge of its module lies in an overlap zone, where the neighbouring module can
see the same particle. The lane decodes the zone into a 14-bit key that both
modules at the edge give alike, reduces the key to a bucket, and looks the
bucket up in a two-way store. A record of the other module within the phi and
z windows marks the point as a duplicate and returns its mate's cluster ID.
Otherwise the point is written as the newest record of its bucket.

Corner points, which lie in both bands, take a key of their own that the four
modules round the corner share. The outer edges of the sector (phi 0 low and
phi 31 high) and of the barrel (eta 0 low and eta 31 high) are not overlap
zones, because a 5-bit boundary number cannot tell boundary 0 from boundary 32.

1.2 Bucket hash
---------------

The key is reduced modulo the primitive polynomial x^9 + x^4 + 1 (taps
[9 4 0] in the notation of the final report of the non-cooperative DS-SS
receiver project, section 1.1). A degree-13 key divided by a degree-9
polynomial gives a 9-bit remainder, the bucket, and a 5-bit quotient, the zone
tag. Because key = tag x p(x) + bucket over GF(2), bucket and tag give back
the key. The remainder of a primitive polynomial spreads keys that differ in
few bits over distant buckets, and each of the 512 buckets receives exactly 32
keys. Because the polynomial has no term between x^4 and x^9, the quotient is
the top five key bits and each remainder bit is an XOR of at most three key
bits.

1.3 Bucket store
----------------

Each lane has two SRAMs, one for each way. Port 1 reads and port 0 only
writes. Way 0 always holds the newer record. A miss writes the point to way 0
and the old way-0 record to way 1 at the same edge, through port 0 of both
SRAMs. Freshness is kept by one valid flop per bucket (512 per lane), cleared
in one cycle on a new event tag, on reset and when the lane is enabled. A
record is current when its bucket flop and its own valid bit are set.

1.4 Track window
----------------

The window holds the candidates of the last ``WINDOW_DEPTH`` cycles in flop
slots indexed by cycle modulo depth. A newcomer is compared with every live
resident of its tower. It is dropped when a matching live resident has a
quality greater than or equal to its own, and otherwise drops every matching
live resident. From release 1.2 a candidate that arrives ``WINDOW_DEPTH`` or
more cycles after its tower's start is counted as a violation and is not
compared, since its input stage clears its compare flag (``input_active``).
Releases 1.0 and 1.1 compared it. The drop marks sit outside the slot clock gates and only
accumulate until the slot is reused.

1.5 Ring node
-------------

The ring node is a register node on a daisy-chained ring clocked at 20 MHz.
It holds shadow settings, a staging bank and the read path to the counter
snapshot. Settings and snapshots cross to the clk domain through four-phase
handshakes.

2 Pipeline
==========

2.1 Point lane
--------------

The lane runs one point per cycle. Its stages are listed below, each ending in
a register.

=====  =====================================================================
Stage  Work
=====  =====================================================================
P0     Input register at the west edge
P1     Zone decode, key, bucket and tag, SRAM read address, bucket flop read,
       event clear
P2     SRAM read, data registered at once (valid after the falling edge)
P3     Forwarding from the two writes in flight, way compare, hit or miss,
       write to port 0 of both ways, bucket flop set
P4     Output word formed
P5     Retiming toward the east edge
P6     Output register at the east edge (output stage)
=====  =====================================================================

A point in P3 takes the bucket state left by the point one or two cycles ahead
of it when they share the bucket, so consecutive points behave as if handled
one at a time. When the bucket read in P1 equals the bucket written by the
point in P3 at the same edge, port 1 is not enabled, because the macro's read
during a write of the same row is not characterized, and the point later takes
the forwarded state. A clear of the bucket flops blocks forwarding across it
and drops the writes still in flight from before it.

2.2 Track window
----------------

The window stages are listed below.

=====  =====================================================================
Stage  Work
=====  =====================================================================
C0     Input register at the west edge
T      Transport register beside the comparators
C1     Compare with the slots of the tower and, through a bypass, with the
       candidate in C2. Register the match and quality-order vectors
C2     Decide the newcomer, mark dropped residents, write the slot
X      Read the slot at the pointer through a one-hot mux as it is reused,
       register
O      Output register at the east edge (output stage)
=====  =====================================================================

In C1 the slot at the pointer is being written by the candidate in C2, so
the bypass stands in for it, and the slot after the pointer holds the arrival
of D cycles before, which has left the window, so it is masked. The newcomer
thus meets exactly the arrivals of the D - 1 cycles before it. The loop from
the drop marks through the C2 decision back to the marks is one cycle long.
It holds an AND of the registered vectors with the live marks, an OR
reduction over the depth and the mark update.

2.3 Latencies
-------------

A point passes seven registers (P0 to P6), so its latency is 7 cycles, the
largest the requirements allow. A candidate passes C0, T and C1 and is written
at the end of C2, three edges after C0. Its slot is reused ``WINDOW_DEPTH``
edges later, and the exit register takes the old contents at that edge. The
output register adds one edge and the receiver samples one edge later, so the
latency is ``WINDOW_DEPTH`` + 5 cycles, 37 at the chosen depth of 32, against
the limit of ``WINDOW_DEPTH`` + 6. The transport register lets the input register stay
at the west edge while the 96 cluster bits fan out to the comparators in the
middle of the street.

2.4 Window depth and tower rate
-------------------------------

The depth was planned at 24 and is accepted from 16 to 32. It was set at the
first synthesis of the whole design to bring the cell count nearest 34,000.
The counts at each depth tried are listed below (synthesis on the approved
cells at the slow corner, before scan and layout buffering, run record
runs/window_depth.rst).

=====  ======  ======  ================
Depth  Cells   Flops   Cell area, um2
=====  ======  ======  ================
16     22,581  8,981   293,643
20     24,401  9,521   313,334
24     25,929  10,061  332,838
28     27,591  10,601  352,870
32     29,148  11,142  372,783
=====  ======  ======  ================

Depth 32 comes nearest and is chosen. The tower rate, the core clock divided
by the depth, is then 2.34 MHz, and the candidate latency is 37 cycles.

2.5 Event-length limit
----------------------

The lane clears its bucket flops when the event tag of a point differs from
the last tag it saw. The tag has 8 bits, so a lane that receives no point at
all for exactly a multiple of 256 events sees an equal tag and keeps the old
records current. At one event per tower and with points in every event this
never happens. A source that can leave a lane silent that long must send the
lane a point at least once in every 255 events.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks are listed below.

============  ============  ==============  ==============  =====================
Clock         Port          Mode func       Mode shift      Reaches
============  ============  ==============  ==============  =====================
``clk``       ``clk``       13.333 ns or    40 ns           lanes, window, SRAMs,
                            10.0 ns                         counters, settings
``ring_clk``  ``ring_clk``  50 ns           not used        ring node
============  ============  ==============  ==============  =====================

In mode shift the clock mux ``u_ring_clock_mux`` feeds the ring node from
``clk``, so one clock shifts every chain and no lockup element is needed.
Uncertainty is 0.4 ns for setup and 0.05 ns for hold in both modes.

3.2 Crossings
-------------

Only three kinds of signal cross between ``clk`` and ``ring_clk``. Single-bit
requests, acknowledges and the core-ready flag pass through two-stage
synchronizers (``sync_2ff``). The staging bank enters the
working registers, and the snapshot bank enters the ring read reply, as held
data whose load follows a synchronized handshake. The resets pass only through
``reset_sync``. Each crossing path has a maximum delay of one ``clk`` period in
the constraints.

3.3 Resets
----------

Each reset asserts asynchronously and releases through ``reset_sync`` in its
own domain. In scan mode ``scan_mode`` bypasses both synchronizers so that the
tester controls reset. The staging bank has no reset, so neither a ring
write nor ``ring_rst_n`` can change it while the clk domain may copy it. It is
loaded from the shadows one ring cycle after an apply starts, from a flop, so
that an abandoned transfer cannot glitch its clock gate. A flag on the ring
side, reset by the ring reset, marks the bank empty, and a reload into an
empty bank first fills it with the defaults. The snapshot bank likewise has no
reset and changes only by a copy. The first copy after a core reset also
loads it from the counters, which are zero then. The core-ready flag crosses
to the ring side through two synchronizers that leave reset at opposite
values, one for STATUS and counter reads and one for the reload request.

The minimum reset lengths follow from the handshakes. The core reset must
last 8 ``ring_clk`` cycles (400 ns) for the ring node to see the reload
request (two synchronizer stages), close a transfer that the reset broke
(up to four cycles) and raise the reload (one cycle), with margin. The
ports then open at a fixed edge, the 6th ``clk`` edge after release: two
edges of ``reset_sync``, two of the request synchronizer, one for the copy.
The ring reset must last 4 ``ring_clk`` cycles (200 ns) and 8 ``clk`` cycles,
so that the clk side has answered and released an abandoned request (at most
six ``clk`` cycles) before the ring side starts a new transfer.

3.4 Modes
---------

Mode func holds ``scan_mode`` and ``scan_en`` at 0. Mode shift holds
``scan_mode`` at 1 and leaves ``scan_en`` free: at 1 the flops shift, with
every clock gate open through its test enable, at 0 they capture, and its
change between the two is timed as data against the mode's 20 ns input
budget. Full scan is stitched
into eight chains from ``scan_in`` on the west edge to ``scan_out`` on the east
edge, ordered by location, with lengths within 10% of each other. Flops are
swapped for scan flops after the floorplan and stitched after the first global
placement. No chain ends on the first stage of a synchronizer.

3.5 Clock gating
----------------

Every pipeline data register, every window slot, the bucket flops in groups
of 32 and every counter bank are clocked through ``clock_gate`` (sdlclkp_4)
with the stage's load condition as enable and ``scan_en`` as test enable.
Valid flags, drop marks, handshake flops and the lanes' copies of the
settings stay on the free clock. These are 470 of 11,183 flops (4.2%) in
release 2.0, so at least 95% of the flops must be behind a clock gate. One
ungated 64-bit stage in all four lanes (256 flops) would already bring the
share under that bar.

4 Memories and wrappers
=======================

The eight SRAMs sit behind ``sram_512x32``, clock gates behind ``clock_gate``,
the scan clock mux behind ``clock_mux``, and synchronizers behind ``sync_2ff``
and ``reset_sync``. Read data leaves an SRAM 0.38 to 0.53 ns after the falling
edge in its typical-only model, so every SRAM figure here is an estimate. At
13.333 ns the data therefore has about 6.1 ns to reach its register, and at
10.0 ns about 4.5 ns, less uncertainty and derate. The SRAM Liberty limits the
slew on its address and mask inputs to 0.04 ns, which no cell meets, and sets
0.5 ns as its default. The flow uses a run-time copy of the view in which
every SRAM input carries the 0.5 ns limit, drives every SRAM input off the
street edge from a buffer of its own (section 5.2), and the sign-off
configuration lists the address and mask pins as macro pin exceptions. The
constraints set the cells' own limit of 1.5 ns for the whole design, because
the timer takes no limit on a single pin from them, and 0.5 ns there made
repair buffer some 7,000 nets that only that limit bound. Sign-off therefore
holds the SRAM inputs to 1.5 ns, and the own check ``sram-slew`` holds them to
0.5 ns on the extracted wires at ss. The SRAM abstract has no antenna figures,
so the flow adds a gate area to each input pin in a run-time copy of the LEF.

5 Floorplan
===========

5.1 Outline
-----------

Utilization counts cells, taps and macros over the core. The eight SRAMs
cover 8 x 683.1 x 416.54 um, or 2.276 mm2. The outline was fixed at RTL
freeze (commit b0771a7) from the first routed layout of that RTL (run R2),
which measured the areas listed below.

==========================  ============
Item                        Area, um2
==========================  ============
Standard cells (no fill)    603,011
Tap cells                   62,575
SRAMs                       2,276,308
Total                       2,941,894
==========================  ============

At 45% this gives a core of 6.54 mm2, or 3.616 x 1.808 mm at twice as wide as
tall. The core is laid on the site grid (0.46 um) and the row grid (2.72 um)
from (40.02, 46.24) um, and its height must keep the top edges of both SRAM
rows 0.4 to 1.6 um above a 6.9 um global routing line (section 5.2). The
nearest such size is 7861 sites by 663 rows, 3616.06 x 1803.36 um (6.521 mm2,
aspect ratio 2.005). Its south SRAM tops lie 0.48 um and its north tops
0.40 um above a routing line, where 664 or 665 rows would give 3.12 or
5.84 um.

The SRAM port-0 channels lie outside the core, 46.24 um on the south and
43.52 um on the north, and 40.02 um and 43.92 um are left on the west and
east. The die is therefore 3700 x 1893.12 um (7.005 mm2). The floorplan check
holds the core to the frozen size within 0.5%, its aspect ratio to 2.0
within 5% and the utilization to 45 +- 5%.

5.2 Macros and street
---------------------

The SRAMs stand in two rows of four. Lane K uses column K, counted from the
west, with way 0 in the north row in orientation MX (DEF FS) and way 1 in the
south row in orientation R0 (DEF N). Both port-1 data edges then face a
central street, which holds all logic. Each SRAM sits flush with the core
edge, and its port-0 data, mask and address pins face the channel outside
the core. The street is 1803.36 - 2 x 416.54 = 970.28 um high. Rows are cut
in the gaps and within 5 um of the SRAMs' street edges, and the gaps carry
routing only.

The four columns take 4 x 683.1 + 3 x 80 = 2972.4 um, which leaves
(3616.06 - 2972.4) / 2 = 321.8 um at each end of the core. The columns stand
80 um apart for the side pins of both ports, and the end columns keep 40 um
to the end rows. The output registers sit at the east end, in bands 40 um
deep along the east edge, each beside the pins of 16 neighbouring outputs
and within 200 um of its own pin (141 um at most in runs S3 and S4). The
input registers sit beside their lanes and the window (section 6.1). The
lanes run along the SRAM edges, and the track window takes the middle of the
street. The clock and ring pins enter through the north gap between columns
1 and 2, beside the ring node.

SRAM columns route cleanly with their top edges just above a 6.9 um global
routing line, and their edges overflowed with the tops 2.5 um or more above
one. Each SRAM input off the street edge (port-0 data, mask, address and
selects, and the port-1 address pins on the sides and the outer edge) is
reached from the street through a gap or an end, up to 760 um of wire, so
it is driven by a buffer of its own (buf_16), inserted after the
floorplan. The buffer stands under the SRAM's corner at the mouth of the gap
on the pin's side, or in the end rows beside an end column, held there by a
placement region. The gap that the north ports come down counts 250 um
longer, so a channel net leaves by it only when it is that much nearer.
Every stage keeps these buffers from timing repair, so that the SRAM input
slew margin is the designed one.

5.3 Routing and power
---------------------

Signals route on met1 to met4. The grid has met1 rails, met4 straps over the
street, and met5 straps over the whole core, which join the SRAM rings and
carry the block's supply pins for the chip's straps. Static IR drop must stay
under 3% per rail, with 8 mW assumed for each SRAM, the estimate of the
whole macro. The kit's SRAM view charges a fixed energy on every clock edge
of each port, which the sign-off's copy of the view leaves out so that the
8 mW is not counted twice (runs/sram_power.rst).

5.4 Clock tree
--------------

The clock tree of ``clk`` is built by the flow's tree builder from the placed
layout, after a script (flow/clock_builder.tcl) has placed each clock gate at
the centroid of the clock pins that it drives and held every flip-flop where
the scan chains were stitched. The builder clusters the registers below each
gate, and the free registers, into leaves of up to 50 clock pins within
200 um, buffers them with the approved clock cells (drive 4 to 16), and
balances the gated branches, the free branches and the SRAM clock pins
against each other. It builds ``ring_clk`` up to the clock mux as well. Skew
that the builder leaves is absorbed by the hold repair behind the tree rather
than by pad buffers, because a clkbuf_8 pad costs about 6.3 uW on the
sign-off workload and a hold buffer about 0.2 uW. The units that the tree
serves are listed below, as a query of the placed layout gives them. The
registers on ``clk`` are 11,052 and those on ``ring_clk`` 90, which makes
the 11,142 flops of the netlist.

================  =====  ===========  ==========  =========  ============
Unit              Gates  Gated flops  Free flops  SRAM pins  x range, um
================  =====  ===========  ==========  =========  ============
Lane 0            27     1,169        29          4          222 to 2262
Lane 1            27     1,169        29          4          934 to 1904
Lane 2            27     1,169        29          4          1427 to 2594
Lane 3            27     1,169        29          4          1907 to 3415
Track window      36     4,673        188                    527 to 3586
Output stage      5      384          11                     3617 to 3637
Counters          6      960          15                     937 to 2262
Ring node, clk                        27                     1505 to 2041
Ring node,        1      20           70                     1712 to 1948
``ring_clk``
Core reset                            2                      1893 to 1899
================  =====  ===========  ==========  =========  ============

The x ranges are those of the flops and SRAMs in run S3's placed layout.
The lane and window rows include their input register gates. Release 2.0
adds seven gates to the window, whose candidate input data has eight gates
of 16 flops each, and 41 free flops, 36 for the lanes' copies of the
settings and five for the window's decoded threshold (section 6.3). The input
registers stay beside their lanes, the output registers stand in the bands
at the east edge, about 1.8 mm east of the clock pin, and the lanes overlap
in x.

The tree must meet the limits below at sign-off, on the routed and
extracted layout.

==================================  =========================================
Item                                Limit
==================================  =========================================
Clock-pin slew                      150 ps at typical
Port registers from the mean        sign-off's port skew window
arrival
Hold buffers                        under 8% of the cell area
Setup and hold                      met in both modes at every corner
==================================  =========================================

The aim of about 8 stages and 3 ns at ss stands, and is not met (below). The
SRAM clock pins have no limit of their own beyond the 0.5 ns input slew of
section 5.2. ``make sram-clock-report`` gives their arrival against their
lanes' flops at ss and ff.

The own tree of release 1.0 (run S3) took 18.2 mW of the block's 53.4 mW on
the sign-off workload, by level as listed below (runs/power/s3.rst).

=======================  =====  ======  ======================================
Level                    Cells  mW      Cause
=======================  =====  ======  ======================================
Balance pads, clkbuf_8   835    5.24    every register padded by 3 to 9 pads
                                        up to the latest branch, the window's
                                        compare gate
Leaves, clkinv_16 and 8  927    4.80    12 registers a leaf on average
Middles, clkinv_8        465    3.18    star wires of up to 400 um to 2 leaves
Trunk, gate buffers,     326    4.96    4 trunk levels, a clkbuf_16 beside
root, SRAM chains, free                 each gate, 3 cells to each SRAM pin
drivers
=======================  =====  ======  ======================================

A pad costs about 6.3 uW and a hold buffer about 0.18 uW, so skew that setup
allows is cheaper absorbed by hold repair than removed by pads. Trees were
built on release 1.0's placed layout, routed, extracted and run through the
sign-off groups power, slack, clocks and electrical. The main ones are listed
below (runs/clock_power.rst, which lists all fifteen). Cell power is clock,
sequential and combinational power, and slew is the worst clock pin at tt.

==============================  ========  =========  =====  ======  =====  =====  =====
Tree                            Cell, mW  Clock, mW  Slew,  Setup   Skew,  Port   Hold
                                                     ps     ss, ns  ns     skew   bufs
==============================  ========  =========  =====  ======  =====  =====  =====
Own, release 1.0 (run S3)       53.40     18.85      116.3  +1.180  0.59   0.26   2,946
Own, median aim, clkbuf_4       49.92     15.62      116.1  +1.963  0.87   0.31   2,130
pads (E1)
Builder, stock settings (E3)    48.35     13.11      115.0  +1.900  0.44   0.18   3,415
Builder, leaves of 40 in        47.03     12.27      134.4  +1.345  0.55   0.33   2,524
150 um (E8)
Builder, leaves of 60 in        46.08     11.38      160.9  +1.228  0.47   0.28   3,845
200 um (E7)
Builder, leaves of 50 in        46.39     11.53      134.9  +1.327  0.51   0.27   3,308
200 um (E14)
==============================  ========  =========  =====  ======  =====  =====  =====

The builder's tree with leaves of 50 within 200 um (run E14) takes 3.5 mW
less than the best form of the own tree, in fewer cells (1,823 against
1,961) and mostly in its leaves and upper levels, while its 1,178 extra hold
buffers cost about 0.2 mW. Leaves of 60 broke the clock-pin slew limit. The
block therefore takes the builder's tree of run E14. Its registers lie 12 to
15 clock cells and 4.35 ns (mean at ss) from the pin, so the aim of 8 stages
and 3 ns is missed. The own tree with the median aim came nearest (8 to 12
cells, 3.65 ns). The tree first branches below its second cell, so
most of each path's 4.35 ns is not common, and the 5% derates cost up to
about 0.4 ns of setup on paths between branches. The own tree left the flow
with this choice, and release 1.0 (commit 76420af) keeps it.

``ring_clk`` (50 ns) enters at the north gap beside ``clk`` and reaches only
the ring node, through the clock mux ``u_ring_clock_mux``, which the builder
feeds from the ``clk`` tree like a gate. In mode func the ``clk`` input of
the mux is disabled, so the ring node is its own domain. In mode shift the
flow's hold repair covers the ring node with the rest.

5.5 Spare cells
---------------

Spare cells in the base layers allow later fixes in metal only. They stand
in groups, each group one row segment of the cells listed below with its own
tie cell in the middle.

===============  =====  ==================================================
Cell             Count  Use
===============  =====  ==================================================
inv_2            3      inversion, polarity fixes
nand2_2          2      two-input gates
nor2_2           2      two-input gates
a21oi_2          1      AND-OR-invert
o21ai_2          1      OR-AND-invert
mux2_2           2      selects, bypasses
xor2_2           1      parity, compares
dfrtp_1          1      one register with asynchronous reset
diode_2          1      antenna diode for a long new wire
conb_1           1      tie cell of the group
===============  =====  ==================================================

A group is 15 cells of 123.9 um2 and 45.5 um of sites in one row, with one
free site on each side of the tie cell, which the kit's npc.2 rule needs
beside some cells. Tap cells and flip-flops in its way are stepped over, up
to 12 um in all, so a placed group spans 46 to 58 um. Every input of the
group, the diode's too, is tied to the tie cell's low output, the high output
is left open, and every other output is left unloaded. The spare flop is
therefore held in reset with its clock and data low, so its state is known
in every mode and it never toggles. Its clock pin is on the tie net and not
on a clock net, so it is not a clock tree sink, and it is a plain dfrtp,
which the scan stitching, which takes scan flops only, leaves out of the
chains. Every spare cell and tie net is kept from timing repair.

The groups stand on a diamond lattice over the rows. Its columns run from
25 um inside the west core edge to 25 um inside the east edge, one pitch
apart, and its points are two pitches apart in each column and offset by
one pitch from the next column. A pitch of at most 135 um across the
3,566 um between the end columns gives 28 columns at 132.08 um. Every point
of the plane lies within one pitch, Manhattan, of a lattice point. Each
point takes the free row segment nearest to it within 150 um, so a point
over an SRAM or beyond the core edge comes to the edge of the rows, and one
further out is given up. A segment is free if no tap cell, flip-flop,
region or blockage lies on it. The port register bands (section 5.2) are
only a tenth full and take spares. The channel-mouth buffer regions, the
soft blockages in front of the gaps and the gaps themselves, which have no
rows, take none.

The spares are placed by ``flow/spare_cells.tcl`` once the clock tree is
built, FIXED at legal sites, and the legalization of the clock tree stage
moves other cells aside. The plan was to place them before global
placement, which was tried first. The tree builder's result then moved
from 4.05 to 5.12 ns at ss, with 5,655 hold buffers against 1,451 and 2.1 mW
more at 75 MHz (48.46 mW against the 47.0 mW goal, runs M0 and M1). The
tree builder's latency moved by up to 1.4 ns with changes as small as
taking the spare flops or the spare gates out of a placed layout, and came
out 0.4 to 0.9 ns later with the spares in place than without them in
every trial. Placed behind the tree, the spares leave global placement and
the tree as they were in release 2.0 (run M2). The flip-flops are held in
place through the tree stage, so the groups keep clear of them, which is why
the reach is 150 um and a group may step over up to 12 um of flops.

The script writes the plan of every spare cell and its site, which ``make
check-spares`` compares with the layout behind the tree and the final
layout. The spare count and area and the distance from each register to the
nearest whole group are listed below, from the release runs S7 and S8,
which give the same figures.

=================================================  ================
Item                                               Runs S7 and S8
=================================================  ================
Groups, spare cells                                144, 2,160
Spare cell area                                    17,837 um2
Share of the standard-cell area (fill and taps     3.38% behind the
aside)                                             tree, 3.33% final
Register to nearest group, median                  87.0 um
Register to nearest group, 99th percentile         133.8 um
Register to nearest group, worst                   145.6 um
=================================================  ================

``make check-spares`` passes only if every group is complete, at its planned
site and fixed, every spare input is on its group's tie net and every spare
output is open. It fails if a register lies more than 150 um from a whole
group. The lattice alone does not bound the distance from every row site,
since groups near the channel mouths and the core edges move inward, so the
check measures the registers of the layout. The own checks count the spares
as listed below.

==================  ======================================================
Check               Spares
==================  ======================================================
Scan chains         plain flops, so in no chain, and reported apart
Clock gating        the spare flops, clocked by their tie, are counted
                    apart and left out of the share
Hold area           spare cells count in the cell area, which is reported
                    with the spare area, and none is a hold buffer
Reset               the check judges the control outputs, which no spare
                    reaches, and the spare flops sit in reset
Output registers    not output registers, so not counted
==================  ======================================================

A spare that a change puts to use is no longer a spare, so ``make
check-spares`` passes on release layouts only. A change that uses a spare
flop must give it a clock from the nearest leaf of the tree and a reset from
the nearest reset net, and times it with the rest. Its flop stays out of the
scan chains.

5.6 Metal-only changes
----------------------

A later fix is made on the final layout by pin reconnections alone
(``make metal-eco``, flow/metal_eco.tcl). Each line of its edit list names a
pin, the net that it is on and the net that it moves to, and the stage
stops if the pin is on another net, so a list made from another build
cannot apply. Three kinds of reconnection are allowed. A spare input moves
from its tie to a signal net, a spare output drives a new net, and an input
of a working cell moves to such a net or, once its cell is retired, to a
spare group's tie net. Every input of a retired cell must end on a tie, and
every net that changed must keep exactly one driver.

The stage takes out the metal fill and destroys the wires of the nets that
the list touches. The router moves wires of other nets to make way, so
those nets are routed in a scratch session in which every other net is a
special net with its wires fixed, and only their new wiring is spliced into
the edited layout. Antenna faults are cured by metal bridges alone, since
the change may add no diode other than a spare group's. The stage then
checks the spliced layout. The router's own check must find no violation
and the antenna check no fault, no cell may have been added, removed,
resized or moved, and no net outside the list may have another wire. The
finish stage draws the metal fill and the GDS again. Cell pins lie on li1,
so the contacts that join the new wires to them (mcon) change too, and
nothing below them does.

The stage is rehearsed on each release without a change of function (``make
eco-rehearsal``). Three working gates on real paths, in a lane, the window
and the ring node, each with at least 1 ns of setup at 10.0 ns, are
replaced by the nearest spares of the same function. Their loads move to
the spares' outputs, and the old gates keep their inputs on the spare
group's tie. ``make plan-rehearsal`` writes that edit list from a final
layout (eco/rehearsal.txt). The rehearsal is signed off at 10.0 ns against
the release's final layout with no cell added, removed, resized or moved
and no more nets rerouted than the list touches and the metal fill, which
sign-off counts as one net. Its own checks repeat on its layout, and the
slack through each replaced gate before and through its spare after is
recorded for both modes.

6 Budgets
=========

6.1 Ports
---------

The port budgets count from the mean clock arrival at the registers, with
sky130_fd_sc_hd__buf_4 driving every input and 20 fF on every output. They are
listed below.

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

A point input has 13.333 - 5.3 - 0.4 = 7.6 ns to reach its input register, and
a candidate 6.2 ns, so both input registers could sit at the west edge. They
sit beside their lanes and the window instead, and the long input nets fit
the budget (run F1): held at the west edge, lane 3's input registers lay
2.8 mm from its bucket flag read, which then missed setup at placement by
0.32 ns (run P-B). An output has 13.333 - 6.0 - 0.4 = 6.9 ns from its
register. The output registers sit at the east edge, so that an output's
time depends on little of the block's own wire and the timing model holds it
at the budgets' load (run S4: the outputs' model times within 7.6 ps of the
block's).

6.2 Internal paths
------------------

The tight paths are the window compare in C1 (96 cluster bits fanned out to
every slot, the sharing count and the quality compare), the bucket flop read
in P1 (a 512-to-1 selection after the decode and hash), and the SRAM read
data, which has half a cycle. Placed timing at the slow corner, with scan
flops, clock gates, 5% OCV and the uncertainty, must reach a worst slack no
worse than -0.67 ns before the flow goes on to the clock tree.

6.3 The 100 MHz grade
---------------------

The block has a second grade at 10.0 ns from the same layout, which is built
and repaired at 10.0 ns and signed off at both periods. The port budgets are
absolute delays of the same outside parts, so at 10.0 ns a point input has
10.0 - 5.3 - 0.4 = 4.3 ns, a candidate 2.9 ns and an output 3.6 ns, less any
clock latency that the register sees beyond the mean. The behaviour at the
ports is the same, cycle for cycle, at both grades.

Run S5's sign-off report of release 1.2 (mode func, ss) has 186 endpoints
with less than 3.333 ns of slack at 13.333 ns, which would miss at 10.0 ns.
Each class of path, the cause that its worst path shows (in that report, or
in run G0 at 10.0 ns) and the change are listed below.

======================  ===============================  =================================
Class                   Cause                            Change
======================  ===============================  =================================
Window compare          The shared-layer count is four   The count is a thermometer code
(``decide_match``)      full adders in series and a      from a sorting network of AND
                        4-bit compare (4.4 ns of 8.9     and OR pairs, six deep. The
                        at placement, run G0).           tower's threshold is held
                                                         decoded, one bit for each value
                                                         from 0 to 8, and selects a
                                                         level of the code.
Settings into the       The band registers sit at the    Each lane has its own copy of
lanes (``p1_flag``,     ring node and fan out through    the bands and windows, loaded on
``p1_read``, ``csb1``)  rebuffers to all four lanes      the same edge from the staging
                        ahead of the decode's compare.   bank.
Window input gate       The gate of the 128 data flops   Eight gates, each for 16 data
                        saw the clock 1.64 ns before     flops.
                        the mean, behind its own
                        subtree, and the candidate
                        valid has 2.9 ns less its
                        setup (-0.08 ns at the clock
                        tree stage, run G0).
Window output data      The one-hot read of 32 slots     None. A read of the leaving slot
(``out_data``) and      and the counters' increment      one cycle ahead (run G2) cost
counter banks           met 10.0 ns once synthesis ran   128 flops and 0.9 mW at 75 MHz,
(``bank_count``)        at that period.                  which broke the 47.0 mW goal.
Layout constraints      With ``scan_en`` free, its       Its setup is cut in mode func
                        5.3 ns budget into every scan    and timed in mode shift
                        flop bound setup (-1.71 ns at    (section 3.4).
                        global route, run G0).
======================  ===============================  =================================

Every change keeps the cycle at which the ports see each item. The copies of
the settings load together, and an assertion checks them equal. The count
is checked against the old rule for every set of shared layers and every
threshold from 0 to 15 (``make check-window-count``), and release 1.2's RTL
runs beside the new RTL on random traffic with settings, resets and mode
changes, and must agree at every port in every cycle
(``make check-lockstep``). The locked testbench runs at both periods.

The clock tree is still up to 13 stages deep, with a mean latency of
4.05 ns at ss (run G3).
Each input gate still sees the clock about 1 ns before its flops, because
the tree builder puts two cells below it, so the candidate valid keeps the
least margin of the block at 10.0 ns.

7 Verification
==============

The reference model (``tb/senna_model.sv``) is written from the interface
document in transaction terms. The self-checking testbench drives the ports,
acts as ring master and checks every output cycle against the model. One of
its runs is a sustained workload of four points and one candidate per cycle,
which measures the rates and latencies and gives the activity for power.
Directed runs cover each finding of the design review. The block is one flat
level, so its own timing at sign-off is the flat timing of the design.
