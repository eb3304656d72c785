==============================
Senna-SPM specification
==============================

Senna-SPM is the space-point and track duplicate-removal block of a barrel
strip-tracker trigger ASIC. The chip serves one phi sector and carries one
such block. Four point lanes remove duplicate space points found in the overlap
zones between neighbouring sensor modules, and a track window removes track
candidates that share too many clusters with a better candidate of the same
trigger tower. The block is one flat hardened level, ``senna_spm``, built in
sky130 on the approved subset of sky130_fd_sc_hd at 75 MHz, with eight
512 x 32 SRAMs (sky130_sram_2kbyte_1rw1r_32x512_8).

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
live resident. The drop marks sit outside the slot clock gates and only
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
never happens. A source that can leave a lane silent for 256 events must send
a point of the new event first, which clears the lane.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks are listed below.

============  ============  ==============  ==============  =====================
Clock         Port          Mode func       Mode shift      Reaches
============  ============  ==============  ==============  =====================
``clk``       ``clk``       13.333 ns       40 ns           lanes, window, SRAMs,
                                                            counters, settings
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

Mode func holds ``scan_mode`` and ``scan_en`` at 0. Mode shift holds both at
1, with every clock gate open through its test enable. Full scan is stitched
into eight chains from ``scan_in`` on the west edge to ``scan_out`` on the east
edge, ordered by location, with lengths within 10% of each other. Flops are
swapped for scan flops after the floorplan and stitched after the first global
placement. No chain ends on the first stage of a synchronizer.

3.5 Clock gating
----------------

Every pipeline data register, every window slot, the bucket flops in groups
of 32 and every counter bank are clocked through ``clock_gate`` (sdlclkp_4)
with the stage's load condition as enable and ``scan_en`` as test enable.
Valid flags, drop marks and handshake flops stay on the free clock. These
are about 430 of 11,142 flops (3.9%), so at least 95% of the flops must be
behind a clock gate. One ungated 64-bit stage in all four lanes (256 flops)
would already bring the share under that bar.

4 Memories and wrappers
=======================

The eight SRAMs sit behind ``sram_512x32``, clock gates behind
``clock_gate``, the scan clock mux behind ``clock_mux``, and synchronizers
behind ``sync_2ff`` and ``reset_sync``. Read data leaves an SRAM 0.38 to
0.53 ns after the falling edge in its typical-only model, so every SRAM figure
here is an estimate. At 13.333 ns the data therefore has about 6.1 ns to reach
its register, less uncertainty and derate. The SRAM Liberty limits the slew
on address, mask, data and select inputs to 0.04 ns, which no cell meets. The
flow uses a run-time copy of the view without that limit, the constraints set
the transition limit on those pins, and the sign-off configuration lists them
as macro pin exceptions. The SRAM abstract has no antenna figures, so the flow
adds a gate area to each input pin in a run-time copy of the LEF.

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
to the end rows. Input registers sit at the west end of the street and
output registers at the east end. The lanes run along the SRAM edges, and
the track window takes the middle of the street. The clock and ring pins
enter through the north gap between columns 1 and 2, beside the ring node.

SRAM columns route cleanly with their top edges just above a 6.9 um global
routing line, and their edges overflowed with the tops 2.5 um or more above
one. Each SRAM input that faces the channel is reached from the street
through a gap or an end, up to 760 um of wire, so it is driven by a buffer of
its own (buf_8) placed at the mouth of the nearer one.

5.3 Routing and power
---------------------

Signals route on met1 to met4. The grid has met1 rails, met4 straps over the
street, and met5 straps over the whole core, which join the SRAM rings and
carry the block's supply pins for the chip's straps. Static IR drop must stay
under 3% per rail, with 8 mW assumed for each SRAM because the macros have no
power model.

5.4 Clock tree
--------------

The clock tree is built by the project's own script from the placed layout,
and the tree builder adds only the buffers below the taps. ``clk`` enters at the north
gap between columns 1 and 2 (x = 1808 to 1888 um). Its root buffer
(clkbuf_16) stands at the north edge of the street under the gap, and a
centre buffer at the middle of the street drives a trunk that runs east and
west along the street's centre line. Three trunk buffers (west, middle and
east) feed one tap for each branch, and each tap is placed at the centroid
of its branch. The branches are listed below, with the sink counts that a
query of the placed layout gives. The x range is that of the sinks.

===============  =====  ===========  ==========  =========  ============
Branch           Gates  Gated flops  Free flops  SRAM pins  x range, um
===============  =====  ===========  ==========  =========  ============
Lane 0           26     1,105        29          4          286 to 1710
Lane 1           26     1,105        29          4          1056 to 1716
Lane 2           26     1,105        29          4          1726 to 2553
Lane 3           26     1,105        29          4          2029 to 3218
Track window     34     4,417        188                    1075 to 2354
Input registers  5      384                                 262 to 2798
Output stage     6      512          11                     1475 to 3580
Counters         6      960          15                     1712 to 2109
Ring node        1      20           97                     1826 to 2175
===============  =====  ===========  ==========  =========  ============

A lane branch holds the lane's stage gates, its store gates and its 16
bucket flop gates. The input registers are the point and candidate input
stages, and the output stage holds the point and candidate output registers
and the window's exit register. The ring node's free flops are its 27 flops
on ``clk`` (synchronizers and handshake) and its 70 on ``ring_clk``, and the
two flops of the core reset synchronizer join the counters' branch. On the
placed layout the input registers of lanes 1 to 3 lie along their lanes and
not at the west end, and the point output registers lie beside their lanes,
so these two branches take their gates wherever placement put their flops.

Each clock gate is placed beside the flops that it drives, at their
centroid. The free flops of a branch (valid flags, drop marks, handshake and
reset flops) are grouped by region under clkbuf_8 drivers that stand at the
same level as the gates, so every register is the same number of stages
from the pin. The tree builder then adds the buffers below each gate and
driver, and the buffers between each tap and its gates, where it also pads
the earlier gates and drivers against the later ones. The trunk above the
taps is not rebuilt.

The levels are the root (1), the centre buffer (2), the trunk buffers (3),
the taps (4), the clock gates and free-flop drivers (5), and one or two leaf
buffers (6 and 7), so a register is 7 or 8 stages from the pin. The stock
tree builder gave 11 to 13 stages, 1,915 clock buffers and an insertion
delay of 3.7 to 4.0 ns at ss on this outline. The targets at ss are listed
below, as the mean of early and late arrival on estimated wires.

=====================================  =======================
Item                                   Target
=====================================  =======================
Registers of every branch              3.0 ns, +/- 0.15 ns
Skew between any two registers         0.30 ns at most
Port registers                         0.20 ns from the mean
SRAM clock pins (clk0, clk1)           0 to 0.20 ns before
                                       their lane's flops
Ring node in mode shift                0.30 ns from the mean
Clock-pin slew at ss                   0.15 ns at most
Clock buffers                          under 1,000
=====================================  =======================

Sign-off allows the port registers 0.40 ns from the mean arrival (3% of the
period, with macros), so the target keeps half of that in hand. Each SRAM
has two clock pins. ``clk1`` (read port) lies on the street edge at the
column's east end, and ``clk0`` (write port) lies in the outer channel at the
column's west end, 375 um from the street through the gap. Both are driven
from the lane's branch by their own buffers at the gap mouth, so that the
wire through the gap is driven alone. An SRAM pin a little ahead of its
flops gives the read data more of its half cycle and adds hold margin at the
SRAM inputs, which carry the most hold repair.

``ring_clk`` (50 ns) enters at the north gap beside ``clk`` and reaches only
the ring node, through the clock mux ``u_ring_clock_mux``. The mux is placed
beside the ring node's registers. Its ``clk`` input is fed from the counters'
tap, at the level of a clock gate, and its ``ring_clk`` input from the pin.
Behind the mux the tree builder builds the ring node's own tree, including
the staging bank gate, and pads it as for a branch. In mode func the
``clk`` input of the mux is disabled, so the ring node is its own domain and
only its internal skew counts. In mode shift the ring node's registers are
on ``clk``, one mux delay later than a gate's flops, and the target keeps
them within 0.30 ns of the mean so that shift hold repair stays small.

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
a candidate 6.2 ns, so both input registers sit at the west edge. An output
has 13.333 - 6.0 - 0.4 = 6.9 ns from its register, so the output registers sit
at the east edge.

6.2 Internal paths
------------------

The tight paths are the window compare in C1 (96 cluster bits fanned out to
every slot, the sharing count and the quality compare), the bucket flop read
in P1 (a 512-to-1 selection after the decode and hash), and the SRAM read
data, which has half a cycle. Placed timing at the slow corner, with scan
flops, clock gates, 5% OCV and the uncertainty, must reach a worst slack no
worse than -0.67 ns before the flow goes on to the clock tree.

7 Verification
==============

The reference model (``tb/senna_model.sv``) is written from the interface
document in transaction terms. The self-checking testbench drives the ports,
acts as ring master and checks every output cycle against the model. One of
its runs is a sustained workload of four points and one candidate per cycle,
which measures the rates and latencies and gives the activity for power.
Directed runs cover each finding of the design review. The block is one flat
level, so its own timing at sign-off is the flat timing of the design.
