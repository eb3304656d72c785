==========================
Senna-SPM interface
==========================

Senna-SPM removes duplicate space points and duplicate track candidates for one
phi sector of the barrel strip tracker. This document states what is seen at
its ports and registers. It is complete enough to build a reference model and
a testbench from. The internal structure is described in the Senna-SPM
specification.

Revision of release 2.2 (2026-12-27): corrects the STATUS timing after a
ring reset and states outcomes that earlier revisions left open, in sections
4.1, 5, 6.1 to 6.3, 7.1, 7.3, 8 and 9. The behaviour at the ports is
unchanged.

1 Ports
=======

Every stream is valid-only, one item per cycle, with no backpressure. Inputs
are on the west edge and outputs on the east edge, in the same order from
north to south. Clocks and the ring ports are on the north edge. The ports are
listed in the table below.

=====================  ====  =====  =====  =====================================
Port                   Dir   Width  Edge   Timing
=====================  ====  =====  =====  =====================================
``clk``                in    1      north  core clock, 75 or 100 MHz
``rst_n``              in    1      west   asynchronous, active low
``ptK_in_valid``       in    1      west   ``clk``, K = 0 to 3
``ptK_in_data``        in    64     west   ``clk``
``cand_in_valid``      in    1      west   ``clk``
``cand_in_start``      in    1      west   ``clk``
``cand_in_data``       in    128    west   ``clk``
``ptK_out_valid``      out   1      east   ``clk``
``ptK_out_data``       out   64     east   ``clk``
``ptK_out_dup``        out   1      east   ``clk``
``cand_out_valid``     out   1      east   ``clk``
``cand_out_start``     out   1      east   ``clk``
``cand_out_data``      out   128    east   ``clk``
``cand_out_keep``      out   1      east   ``clk``
``ring_clk``           in    1      north  ring clock, 20 MHz, asynchronous
``ring_rst_n``         in    1      north  asynchronous, active low
``ring_in_data``       in    32     north  ``ring_clk``
``ring_out_data``      out   32     north  ``ring_clk``
``scan_mode``          in    1      west   static in function
``scan_en``            in    1      west   ``clk``
``scan_in``            in    8      west   ``clk``, chain K on bit K
``scan_out``           out   8      east   ``clk``, chain K on bit K
=====================  ====  =====  =====  =====================================

``scan_mode`` and ``scan_en`` must be low in functional operation. While a
valid output is low, the flags of its stream (``ptK_out_dup``,
``cand_out_start``, ``cand_out_keep``) are low and its data output holds the
data of the last item. Data outputs are unknown after reset until the first
item leaves.

2 Word formats
==============

2.1 Point word
--------------

The point word has the fields below, from the top bit down.

===========  ========  =====  ============================================
Field        Bits      Width  Meaning
===========  ========  =====  ============================================
event        63:56     8      event tag
layer        55:52     4      layer, 0 to 15
eta          51:47     5      module index along z, 0 to 31
phi          46:42     5      module index in phi, 0 to 31
cluster      41:30     12     cluster ID
local_phi    29:20     10     position across the module in phi, 0 to 1023
local_z      19:12     8      position along the module in z, 0 to 255
aux          11:0      12     auxiliary field
===========  ========  =====  ============================================

On the output a duplicate carries the cluster ID of its mate in ``aux`` and
``ptK_out_dup`` is set. Every other point leaves unchanged with
``ptK_out_dup`` clear.

2.2 Candidate word
------------------

The candidate word has the fields below. Layer L has its mask bit at
112 + L and its cluster ID at bits 16 + 12L + 11 to 16 + 12L.

===========  ========  =====  ============================================
Field        Bits      Width  Meaning
===========  ========  =====  ============================================
quality      127:120   8      track quality, higher is better
mask         119:112   8      layer hit mask, layer 7 at bit 119
clusters     111:16    96     cluster IDs of layers 7 down to 0
parameters   15:0      16     track parameters, passed untouched
===========  ========  =====  ============================================

The word leaves unchanged. ``cand_out_keep`` is clear for a candidate that was
dropped, and ``cand_out_start`` repeats ``cand_in_start``.

2.3 Ring word
-------------

The ring word has the fields below.

=========  ======  =====  ==================================================
Field      Bits    Width  Meaning
=========  ======  =====  ==================================================
op         31:30   2      0 idle, 1 write, 2 read, 3 read reply
node       29:24   6      node address, this block is node 1
register   23:16   8      register address
data       15:0    16     write data or read data
=========  ======  =====  ==================================================

3 Point lanes
=============

Stream K feeds lane K, which owns layers 4K to 4K + 3. A point leaves on
output stream K exactly 7 cycles after it is accepted, whatever it carries.

3.1 Overlap zones
-----------------

A point is examined when it is valid, its lane is enabled (LANE_ENABLE bit K)
and its layer lies in the lane's group (layer bits 3:2 equal K). Any other
point passes untouched and is not counted.

The lane compares the point with the phi band ``B_phi`` and the z band
``B_z`` of register BAND. The phi edges and the z edges are found as shown
below. Outer edges of the sector and of the barrel are never overlap zones.

==========  =================================  ================  ===========
Edge        Condition                          Distance d        Boundary
==========  =================================  ================  ===========
low phi     local_phi < B_phi and phi > 0      local_phi         phi
high phi    local_phi > 1023 - B_phi and       1023 - local_phi  phi + 1
            phi < 31
low z       local_z < B_z and eta > 0          local_z           eta
high z      local_z > 255 - B_z and eta < 31   255 - local_z     eta + 1
==========  =================================  ================  ===========

The bands are at most 7, so a point meets at most one phi edge and one z edge,
and each distance fits in 3 bits. The point's edge kind then follows from the
table below. A point with no edge is outside every zone and passes untouched.

=========  =======  ==========  ==========  ========  ================  =============
Kind       Code     eta field   phi field   across    along             module bit
=========  =======  ==========  ==========  ========  ================  =============
phi        0        eta         boundary    d_phi     local_z[7:2]      phi[0]
z          1        boundary    phi         d_z       local_phi[9:4]    eta[0]
corner     2        boundary    boundary    d_phi     d_z               eta[0] xor phi[0]
=========  =======  ==========  ==========  ========  ================  =============

A corner point lies in both bands and takes the corner kind. The four modules
around one corner give the same key for it, so a pair across a z edge and a
pair across a phi edge near that corner are both found. Note that a pair whose
two points fall on either side of the band line along the edge (one point a
corner point, the other not) gets different keys and is not compared. Such a
pair lies within the measurement spread of the band line.

3.2 Zone key and bucket
-----------------------

The 14-bit zone key is {layer[1:0], kind[1:0], eta field[4:0], phi field[4:0]}.
Taken as a polynomial over GF(2) with bit i as the coefficient of x^i, the key
is divided by x^9 + x^4 + 1. The 9-bit remainder is the bucket and the 5-bit
quotient is the zone tag. Bucket and tag together give back the key.

3.3 Records and matching
------------------------

Each lane keeps two records per bucket (way 0 and way 1) and one bucket valid
flag per bucket. A record has the fields below.

===========  ======  =====  ================================================
Field        Bits    Width  Meaning
===========  ======  =====  ================================================
valid        31      1      record holds a point
tag          30:26   5      zone tag
module       25      1      module bit of the point
cluster      24:13   12     cluster ID
across       12:10   3      across-edge distance
along        9:4     6      along-edge position
reserved     3:0     4      written as 0
===========  ======  =====  ================================================

A way is current when the bucket's valid flag is set and the record's valid
bit is set. A way matches the point when it is current, its tag equals the
point's tag, its module bit differs from the point's, and both offsets lie
within the windows of register WINDOW, as given below.

==========  ==================================  ==================================
Kind        across offset                       along offset
==========  ==================================  ==================================
phi         \|across - across'\| <= W_phi       \|along - along'\| <= W_z
z           \|across - across'\| <= W_z         \|along - along'\| <= W_phi
corner      \|across - across'\| <= W_phi       \|along - along'\| <= W_z
==========  ==================================  ==================================

If way 0 matches, the point is a duplicate of the way-0 record. Otherwise, if
way 1 matches, it is a duplicate of the way-1 record. A duplicate leaves with
``dup`` set and its mate's cluster ID in ``aux``. It does not change the
bucket.

A point that matches neither way is written. Way 0 receives the point's
record. Way 1 receives the old way-0 record if way 0 was current, and an empty
record (all zeros) if it was not. The bucket valid flag is set. When both ways
were current the old way-1 record is lost, and the lane's eviction counter
counts it.

3.4 Order and freshness
-----------------------

The lane behaves as if it handled its points one at a time in arrival order.
Each point sees every bucket exactly as the points ahead of it left it,
whatever their spacing. Consecutive points into one bucket are therefore
compared with each other as if they were far apart.

The lane holds the event tag of the last valid point it accepted. Every bucket
valid flag is cleared before a point is handled when that point's event tag
differs from the held tag, when LANE_ENABLE bit K has risen since the previous
cycle, and on reset. Every valid point on the stream updates the held tag,
including points outside the lane's layers or zones and points of a disabled
lane. Records of an earlier event are therefore never matched, unless the lane
receives no point at all for a whole multiple of 256 events. In that case the
new tag equals the held one and the old records stay current.

3.5 Settings
------------

Each point is decoded and compared under one setting of BAND, WINDOW and
LANE_ENABLE. The working setting changes at one clk edge after an apply
(section 6.3), and a point that passes the decode stage after that edge uses
the new setting throughout.

4 Track window
==============

The window has a depth of D cycles, the WINDOW_DEPTH of the package
``senna_pkg`` (32 in this release). It holds every candidate accepted in the
last D cycles.

4.1 Towers
----------

A candidate with ``cand_in_start`` set opens a new tower. A tower consists of
its start candidate and the following candidates without a start marker. The
source must deliver every candidate of a tower within D cycles of its start
candidate, counting the start's cycle as the first of them. A candidate
accepted D or more cycles after its tower's start is late, a contract
violation. It is counted in the violation counter and never compared. It
leaves with its keep flag set, D + 5 cycles after it is accepted, and it
drops no resident. Every later candidate of the same tower is late too, and
the next start ends the tower. Releases 1.0 and 1.1 compared a late candidate
with the members of its tower still held, so its outcome depended on which of
them were left. ``cand_in_start`` is ignored when ``cand_in_valid`` is low.
Candidates accepted after reset and before the first start marker belong to
no tower. They are never compared, always kept and not counted as violations.

4.2 Pair rule
-------------

Two candidates share a layer when both mask bits of that layer are set and
their cluster IDs on that layer are equal. A pair matches when the two
candidates share at least T layers. T is the threshold of the tower, taken
from register THRESHOLD when the tower's start candidate is accepted.

Candidates are decided one at a time in arrival order. A resident is a
candidate of the same tower accepted in the D - 1 cycles before the newcomer.
A resident is live while it is not dropped. When a newcomer N arrives:

#. The set M contains every live resident that matches N.
#. If any member of M has a quality greater than or equal to N's, N is
   dropped and no resident changes.
#. Otherwise N is kept and every member of M is dropped.

A dropped candidate never drops another. Ties go to the earlier candidate. The
outcome follows arrival order. For example, with T = 3, R (quality 8) sharing
three clusters with each of N1 (quality 9) and N2 (quality 7), and N1 and N2
sharing none, the order R, N1, N2 keeps N1 and N2 and drops R, while the order
R, N2, N1 keeps N1 and drops R and N2.

4.3 Output
----------

Every candidate leaves exactly D + 5 cycles (37 at D = 32) after it is
accepted, with its start marker and its keep flag. A drop decided for a
resident always reaches its output.

5 Registers
===========

The ring node holds the registers below. Writes to read-only or unused
addresses are ignored, and reads of unused addresses return 0. The settings
registers hold shadow values, which take effect only through an apply.

========  =============  ====  ========  ===================================================
Address   Name           Type  Reset     Fields
========  =============  ====  ========  ===================================================
0x00      STATUS         RO    0x0000    [0] busy, [1] core ready
0x01      BAND           RW    0x0044    [2:0] B_phi, [6:4] B_z
0x02      WINDOW         RW    0x0022    [2:0] W_phi, [6:4] W_z
0x03      THRESHOLD      RW    0x0003    [3:0] T, 1 to 8
0x04      LANE_ENABLE    RW    0x000f    [3:0] lane K enable on bit K
0x08      APPLY          WO    0x0000    any write starts an apply
0x09      SNAPSHOT       WO    0x0000    any write starts a snapshot
0x10-2d   COUNTER        RO    0x0000    counter N: low half at 0x10 + 2N, high half at 0x11 + 2N
========  =============  ====  ========  ===================================================

A write of 0 to THRESHOLD stores 1, and a write whose 16-bit value is above 8
stores 8. Unused bits of the settings registers read as 0. Reads of APPLY and
SNAPSHOT return 0. The counters are listed below. Each is 32 bits wide and
wraps.

=====  ==================================================================
N      Counter
=====  ==================================================================
3K     lane K zone points (points examined in a zone, section 3.1)
3K+1   lane K duplicates
3K+2   lane K evictions
12     candidates accepted
13     candidates that left with keep clear
14     contract violations
=====  ==================================================================

A count is added within 4 cycles after the point leaves or, for candidates
accepted and violations, within 4 cycles after acceptance. Dropped candidates are
counted as they leave.

6 Ring and transfers
====================

6.1 Ring node
-------------

The node registers ``ring_in_data`` at every rising edge of ``ring_clk`` and
drives it on ``ring_out_data`` after that edge, so every word is delayed by
one ring cycle. Words addressed to another node, idle words, read replies and
writes pass unchanged. A write addressed to node 1 takes effect at that edge.
A read addressed to node 1 leaves as a read reply (op 3) with the same node and
register and the register's value as data. A read that the node cannot answer
(section 6.4) leaves unchanged as op 2, so the master can see that it was not
served. ``ring_clk`` may stop while no transfer is open or waiting. The core
keeps its working settings, and after a core reset the ports open only once
``ring_clk`` runs again.

6.2 Busy
--------

STATUS.busy is set by a write to APPLY or SNAPSHOT and by a reload request
(section 7.2), and clears when no transfer to the clk domain is open or
waiting. Every write is taken. Writes to the settings registers change only
the shadows, never an open transfer. An APPLY written while an apply or a
reload is open waits and starts when it closes, and a SNAPSHOT written while
a snapshot is open waits likewise. A waiting apply goes ahead of a reload and
serves as one, and a second write of a waiting kind is merged with the first.
An apply and a snapshot may be open at the same time. A core reset does not
abandon an apply. One that the core has not copied when ``rst_n`` falls is
copied after the release and serves as the reload, and an apply waiting behind
it starts when it closes, so the settings can change once more shortly after
the ports open. The master reads STATUS until busy is clear to know that its
transfers are done.

6.3 Apply
---------

An apply copies the four settings registers into a staging bank when its
transfer starts, and a write to a settings register made while the apply is
waiting is therefore included. A waiting apply can start in the ring cycle
after its APPLY is taken, so only settings written before the APPLY are sure
to be included. The clk domain copies the staging bank into its working
registers at one edge, at most 2 ring cycles plus 4 clk cycles after the APPLY
write when no other transfer is open. Band, windows and lane enables apply to
points from that edge (section 3.5). The threshold applies from the next tower
start. One transfer closes at most 8 ring cycles plus 8 clk cycles after it
starts.

6.4 Snapshot
------------

A snapshot is a transfer at whose end all fifteen counters have been copied
into a snapshot bank at one clk edge. Reads of COUNTER registers
return the snapshot. They are answered only while busy is clear and STATUS
shows the core ready. Otherwise they leave unanswered (section 6.1). A 32-bit
counter is read as two halves of one snapshot.

7 Resets
========

7.1 Core reset
--------------

While ``rst_n`` is low, no point or candidate is accepted and every output
valid is low. Items in flight are lost. The reset clears the bucket valid
flags, the window, the counters and the snapshot bank, and returns the working
settings to the defaults of section 5. The ring node keeps running, and reads
of COUNTER registers are not answered until the core is ready again. The ring
node learns of the reset through a synchronizer, so for up to 3 ``ring_clk``
cycles after ``rst_n`` falls STATUS can still show the core ready, and a
counter read can still be answered with the unchanged snapshot.

When ``rst_n`` rises the core reloads the last applied settings from the ring
node (section 7.2) before it accepts any item, so every item is handled with
the applied settings. When ``rst_n`` has been low for at least 8 ``ring_clk``
cycles (400 ns), with ``ring_clk`` running and ``ring_rst_n`` high from the
last 8 ``ring_clk`` cycles of it until the ports open, the first item is
accepted at the 6th rising edge of ``clk`` after ``rst_n`` rises (the first
edge being the first that meets the input's setup). Items presented at earlier
edges are ignored. Otherwise the ports open 1 clk cycle after the reload
completes, at the latest 12 ``ring_clk`` cycles plus 12 ``clk`` cycles after
the later of the rise of ``rst_n`` and the rise of ``ring_rst_n``, with
``ring_clk`` running. STATUS.core_ready shows when the ports are open. If
``ring_rst_n`` is low when ``rst_n`` rises, the ports open only after
``ring_rst_n`` rises, within the bound above. A ring reset that falls after
``rst_n`` rises and before the ports open can break the reload. The ports then
open within the bound above, with the staging bank or with the defaults.
``clk`` may stop, or start late, while ``rst_n`` is low.

7.2 Reload
----------

The core raises a reload request from reset until its working settings are
loaded. The ring node answers it with a transfer of the staging bank as it
stands, without copying the shadows. The reload also copies the counters,
which the reset has cleared, into the snapshot bank. If no apply has been made
since the last ring reset, the reload first fills the staging bank with the
defaults. The reload does not wait for an open snapshot, so the ports open at
the fixed edge of section 7.1 even when a core reset breaks a snapshot.

7.3 Ring reset
--------------

While ``ring_rst_n`` is low, ``ring_out_data`` is 0 (idle) and the node takes
no word. The settings registers return to their defaults. An open or waiting
transfer is abandoned. The clk domain either completes its copy of the staging
bank exactly or does not make it at all, because the reset does not change the
staging bank while a copy may be under way. The staging bank is marked empty
and is loaded with the defaults by the next reload, so later reloads give
defaults. The core keeps handling items with its working settings. The minimum length of
``ring_rst_n`` is 4 ``ring_clk`` cycles (200 ns) and 8 ``clk`` cycles.

Words presented at the 1st and 2nd rising edges of ``ring_clk`` after
``ring_rst_n`` rises are dropped, and ``ring_out_data`` stays 0 until the word
taken at the 3rd edge leaves. The first 2 words taken after the release (at
the 3rd and 4th rising edges) see STATUS show the core not ready, and counter
reads among them are not answered, until the core-ready synchronizer has
settled.

7.4 Both resets
---------------

With both resets low together, each must meet its own minimum length. The
ports open at the fixed edge of section 7.1 when its conditions hold, and
otherwise within the bound given there.

7.5 Scan mode
-------------

With ``scan_mode`` high, both reset synchronizers are bypassed and the ring
node is clocked from ``clk``, so the tester controls each reset directly.
Section 7.1 still holds: while ``rst_n`` is low every output valid is low,
items in flight are lost and the counters are cleared, including a count
still on its way to its counter. No first accepting edge is stated in scan
mode. Lowering ``scan_mode`` without a reset leaves the counters and the ring
node's registers as they are.

8 Meeting requests
==================

Where two requests meet on one address or resource, the outcome is given in
the table below.

==============================================  ===========================================================
Case                                            Outcome
==============================================  ===========================================================
Consecutive points into one bucket              Handled in arrival order (section 3.4), at any spacing
Write and read of one SRAM row at one edge      The read is not made. The point takes the data from the
                                                write in flight, with the same result as a later read
Point of a new event behind points of the old   The old points finish against the old event's records,
                                                including each other. The new point sees empty buckets
Apply during traffic                            Each point sees one setting (section 3.5). The changeover
                                                edge lies within the transfer time of section 6.3
Apply during a core reset                       The apply starts or waits as usual. The core takes the
                                                staging bank of the last transfer that reaches it
Apply open when ``rst_n`` falls                 Not abandoned: copied after the release as the reload,
                                                and an apply waiting behind it follows (section 6.2)
Apply during a ring reset                       Abandoned. The core takes the staging bank exactly or not
                                                at all
Snapshot during traffic                         All counters are copied at one clk edge
Snapshot during a core reset                    The copy is made after the reset. The snapshot bank holds
                                                zeros from the reload until then
Snapshot during a ring reset                    Abandoned. The core copies all counters or none
Counter read while busy or core not ready       Not answered (section 6.1)
Settings write while busy                       Taken into the shadows. It reaches the core with the
                                                next apply that starts after it
Tower start while the window is full            The new tower starts at once. Older residents leave with
                                                their flags as decided
Threshold change during a tower                 Takes effect at the next tower start
Candidate after the tower's time (D cycles)     Counted as a violation, never compared, and kept.
                                                It drops no resident (section 4.1)
==============================================  ===========================================================

9 Rates and latency
===================

The block accepts four points and one candidate in every clk cycle, which at
75 MHz is 300 million points and 75 million candidates per second, and at 100
MHz 400 million points and 100 million candidates. The window is sized for
one tower every D cycles (2.34 MHz at D = 32 and 75 MHz, 3.13 MHz at 100 MHz).
A start that comes sooner ends the previous tower (section 4.1). Latencies
are listed below, counted from the edge that accepts an item to the edge at
which the receiver samples it.

=============  ==================  =====================
Stream         Latency, cycles     At D = 32
=============  ==================  =====================
points         7                   7
candidates     D + 5               37
ring words     1 ring cycle        1
=============  ==================  =====================
