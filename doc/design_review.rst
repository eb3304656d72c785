=============================
Senna-SPM design review
=============================

The plan was read against the requirements by reviewers who had no part in it.
Each finding below gives its failing case, its severity, the fix or the reason
for none, and the test or run that covers it. Bench runs are named by their
plusargs (for example ``test=points``).

1 First round
=============

The findings of the first round are listed below.

=====  ========  ===========================================  ==============================================  ==========================================
ID     Severity  Failing case                                 Fix                                             Covered by
=====  ========  ===========================================  ==============================================  ==========================================
R1     serious   An all-zero emptied record read as current   A valid bit in every record, module stored as   ``test=points``: empty bucket, zero point,
                 in events whose tag ended in 00000, giving   its parity bit                                  first event after reset and after tag wrap
                 false duplicates of cluster 0
R2     serious   The coarse along-edge position in the key    Key without the along-edge position, record     ``test=points``: pairs straddling every
                 split 12.5% of pairs one unit apart          keeps a 6-bit along-edge coordinate             former bin edge
R3     serious   Three points into one bucket in three        Port 1 is not enabled when the P1 bucket        ``test=points``: runs of 2, 3 and 4 points
                 cycles made a write and a read of one row    equals the bucket written at the same edge,     into one bucket, with the SRAM wrapper's
                 meet at one edge                             and the point takes the forwarded state         same-row assertion
R4     serious   Live flags made the result depend on         Superseded by S2: the rule is now greedy in     ``test=window``: R, N1, N2 in both orders
                 arrival order (R, N1, N2)                    arrival order over live residents, and the
                                                              interface states the outcome of each order
R5     serious   A counter read could take its two halves     Staging bank frozen from the apply write, busy  ``test=ring``: reads and writes in every
                 from two snapshots, a shadow write could be  bit, shadow writes ignored while busy           ring cycle after apply and snapshot, a
                 half copied                                                                                  counter crossing 0x0000FFFF
R6     serious   At full load the scrubber never ran and old  One valid flop per bucket, cleared on a new     ``test=points``: full zone-miss load over
                 records matched new points                   event, on reset and on lane enable              40 events with repeated keys
R7     serious   Working registers after a core reset alone   Defaults at reset, then a reload of the last    ``test=resets``: configure, apply, core
                 were either wrong or unknown                 apply before any item is accepted (S4)          reset alone in mid-traffic
R8     serious   A ring reset just before the copy gave a     The staging bank changes only while no          ``test=resets``: ring reset in each cycle
                 mix of old and default settings              transfer is open (T4)                           of an apply and a snapshot
R9     serious   A tower with idle cycles could span more     Every candidate of a tower arrives within the   ``test=window``: candidate at the contract
                 than the depth, and a pair was never met     depth of its start, later ones are counted      edge and one cycle past it
R10    serious   Only the written slot was clocked, so a      Drop marks outside the slot clock gates         ``test=window``: a newcomer drops each
                 kill of an older resident was lost                                                           older resident in turn
M1     minor     Items in the first cycles after a reset      The interface states the first accepting edge   ``test=resets``: an item at that edge and
                 were silently ignored                        of each port                                    one a cycle earlier
M2     minor     Threshold 0 or above 8 misbehaved            Threshold limited to 1 to 8 on write            ``test=window``: writes of 0, 1, 8 and 9
M3     minor     An apply in mid-traffic could mix two        Each point carries the setting it was decoded   ``test=apply``: apply during sustained
                 settings in one point or one tower           with, the threshold changes at a tower start    traffic
M4     minor     Port-1 address pins on the SRAM side and     Orientations MX (north) and R0 (south), gap     Global route congestion at placement
                 the meaning of "mirrored" were unclear       budget counts these nets
M5     minor     Taps in blocked channels had no met4 path    Rows cut in the channels and gaps               Power grid check at sign-off
N1     not       The depth rule always picks 32               Not adopted: the depth follows the measured     Cell counts per depth in runs/
       adopted                                                cell count at the first synthesis
=====  ========  ===========================================  ==============================================  ==========================================

2 Second round
==============

The second round read the revised plan. Its cases are listed below.

=====  ========  ===========================================  ==============================================  ==========================================
ID     Severity  Failing case                                 Fix                                             Covered by
=====  ========  ===========================================  ==============================================  ==========================================
S1     serious   Points in both bands near a module corner    Corner points take a corner key that the four   ``test=points``: corner pairs across the z
                 took a phi-edge or z-edge key by priority,   modules round the corner share. A pair          edge and across the phi edge
                 so mates across the other edge got           straddling the band line along the edge is
                 different keys and were missed               still missed, as the interface states
S2     serious   With threshold 3, A (30) drops B (20), and   Only live residents take part. A dropped        ``test=window``: A, B, C case and the R,
                 the dead B then dropped C (10), which        newcomer drops nobody                           N1, N2 case
                 shares nothing with A
S3     serious   Boundary 0 and boundary 32 both encode as    Outer edges of the sector and of the barrel     ``test=points``: points at phi 0 low, phi
                 0, so points on opposite outer edges         are not overlap zones                           31 high, eta 0 low and eta 31 high
                 matched
S4     serious   After a core reset alone, 40 to 56 points    The ports open only after the reload, at the    ``test=resets``: applied windows in force
                 were handled with default settings until     6th clk edge after release when the reset       for the first accepted point, the first
                 the reload arrived                           lasts 8 ring cycles with the ring running       accepting edge
S5     serious   The last two points of an event, a           Writes in flight are dropped from the store     ``test=points``: the pair followed at once
                 duplicate pair, lost their forwarding when   but still forwarded within their own event      by the first point of the next event
                 the next event cleared the store
S6     minor     A read reply had no room for the busy bit    Busy is in STATUS. A counter read that cannot   ``test=ring``: counter reads while busy and
                 beside 16 bits of counter data               be answered leaves unanswered as op 2           while the core is in reset
=====  ========  ===========================================  ==============================================  ==========================================

3 Third round
=============

The third round read the plan after the second round's fixes. Its findings are
listed below.

=====  ========  ===========================================  ==============================================  ==========================================
ID     Severity  Failing case                                 Fix                                             Covered by
=====  ========  ===========================================  ==============================================  ==========================================
T1     serious   With depth 24 and threshold 1, a start S     C1 masks the slot after the pointer, which      ``test=window``: S, 23 idle cycles, then a
                 and a violating candidate V at S + 24 met    holds the arrival of D cycles before, and the   late candidate, and one a cycle later
                 in C1, because the slots still held ages D   bypass stands in for the slot at the pointer
                 and D + 1, so V was dropped
T2     serious   A reload during a core reset made busy       Every write is taken. Shadows change only the   ``test=ring`` and ``test=resets``: APPLY
                 refuse APPLY and settings writes, and the    shadows, and an APPLY or SNAPSHOT written       during a core reset and right after a STATUS
                 master could not see the refusal             while busy waits for the open transfer          read showing busy clear
T3     serious   A core reset cleared the snapshot bank       The snapshot bank has no reset. The reload      ``test=resets``: counter reads across a core
                 while the ring side, not yet told, still     copies the cleared counters into it, and the    reset, both halves
                 answered counter reads with mixed bits       ring side's core-ready flag is reset at once
                                                              by the core reset
T4     serious   A staging-valid flag with its own            No staging-valid flag. The staging bank is      ``test=resets``: ring reset in each cycle of
                 synchronizer could arrive a cycle after      loaded with the defaults at the first ring      an apply
                 the request, and the core loaded defaults    edge after a ring reset, when no transfer is
                                                              open
T5     minor     A ring reset released shortly before the     The fixed edge needs ``ring_rst_n`` high for    ``test=resets``: both resets together
                 core reset delayed the first accepting edge  the last 8 ring cycles of the core reset. The
                 beyond the stated one                        bound otherwise counts from the later release
T6     minor     The greedy rule departs from a literal       Not adopted. The requirements ask that a kill   ``test=window``: R1, R2, N case
                 pairwise reading: with R1 (q5), R2 (q9)      be visible to the next candidate, so a dropped
                 and N (q7), N shares one layer with each,    candidate is out of the comparison. N is a
                 and R1 is kept although N had the higher     duplicate of R2 and must not remove a distinct
                 quality                                      track
T7     minor     A depth chosen from the cell count moves     Not adopted. The requirements set the depth     Cell counts per depth in runs/
                 the latency and the tower contract           from the first synthesis within 16 to 32. The
                                                              interface takes it from the package, and the
                                                              bench reads it there
=====  ========  ===========================================  ==============================================  ==========================================

4 Clock plan
============

The clock plan (Senna-SPM specification, section 5.4) was read against the
requirements and the floorplan before the tree was built. Its findings are
listed below, with the form in which the tree was then built. Runs C1 to C6
are those of runs/clock_tree.rst.

=====  ========  ===========================================  ==============================================  ==========================================
ID     Severity  Finding                                      Resolution                                      Covered by
=====  ========  ===========================================  ==============================================  ==========================================
C1     serious   The tree builder does not balance gated      The whole ``clk`` tree is built by script with  Arrival per unit at ss and ff in run C6;
                 branches under own taps, and gates and free  one leaf structure below every gate and free    sign-off clocks item
                 drivers with 20 to 160 flops differ by up    driver, then balanced by pad buffers measured
                 to 0.1 ns at ss                              at ff in up to 16 rounds
C2     serious   The input and output branches are not        Built as placed, each gate at the centroid of   Sign-off clocks item (port skew); runs/
                 short: their flops spread over 2.5 mm, and   its flops. The departure of the input           outline.rst, section 3
                 the plan still put them at the street ends   registers from the west end is stated with its
                                                              cause in the outline record
C3     serious   Shift hold into the ring node, clocked       The ring node in shift is measured (0.25 ns     Sign-off hold in mode shift at ff; scan
                 through the mux and its own tree, is         early in run C6), and the flow's repair times   shift simulation (``make checks``)
                 checked only at sign-off                     both modes after the tree
C4     moderate  The SRAM clock pins would arrive 0.35 to     Each SRAM clock pin has a chain of three cells  SRAM pin means per lane in run C6
                 0.6 ns before their lane's flops             ending in clkbuf_16, kept out of the builder
                                                              and balanced 0.04 ns ahead at ff
C5     moderate  A 0.15 ns slew target at ss is stricter      The target is sign-off's 150 ps at typical,     Clock-pin slew at typical in run C6
                 than sign-off's and reaches no tool          measured on the tree (0.133 and 0.138 ns)
C6     moderate  One centre buffer cannot drive the whole     The trunk gathers the gate-level cells in four  Section 5.4 of the specification
                 trunk within the 0.5 ns limit                levels of clkinv_16 by size and span, with
                                                              their loads stated
C7     moderate  Gates sample their enables early, which      Not changed. The gating checks pass in setup    Sign-off slack, gating items
                 costs the enable paths                       at ss on the routed layout
C8     moderate  The targets are given at ss only             Arrivals and spreads are measured at ss, ff     Run C6; the final sign-off run
                                                              and typical
C9     moderate  The integrator gets no insertion delay or    The integration notes give the built tree's     Senna-SPM integration notes, section 5
                 skew per corner                              insertion delay and skew at each corner
C10    moderate  The lane branches overlap their neighbours'  Built as placed. The lanes' placement is        runs/outline.rst, section 3
                 columns                                      stated in the outline record
C11    moderate  The stock tree already passed sign-off's     The own tree is kept: it needs 35% fewer hold   Run C6 against C1; the final sign-off run
                 clocks item, and the plan had no rule for    buffers, keeps every clock pin under 150 ps,
                 replacing it                                 and is the designed structure. Its wider
                                                              spread (0.45 against 0.35 ns) and 0.33 ns less
                                                              setup slack are stated in run C6
C12    minor     The cost of on-chip variation on the         About 0.25 ns between branches, stated in       Section 5.4 of the specification
                 non-common path is not given                 section 5.4
C13    minor     The level counts and the stock figures       Corrected to the measured counts, with runs     Section 5.4 of the specification
                 disagree
C14    minor     The sink table does not add up to the        Reconciled (11,052 on ``clk`` and 90 on         Section 5.4 of the specification
                 11,142 flops                                 ``ring_clk``)
C15    minor     ``clk0`` lies in the gap, not in the outer   Corrected                                       Section 5.4 of the specification
                 channel
C16    minor     The north gap carries the clock and ring     ``ring_clk`` gets a buffer from the builder,    Sign-off electrical; runs/slew_eco.rst
                 nets for 460 um with no rows                 and the north inputs are routed at double
                                                              spacing
C17    minor     No clock power figure is given               Clock power at ss with the timer's default      Run C6
                                                              activity (16.2 mW against 15.2 mW)
=====  ========  ===========================================  ==============================================  ==========================================

5 Clock plan for power
======================

The revised clock plan for release 1.1 (Senna-SPM specification, section
5.4), which replaces the own tree by the tree builder to cut the block's own
power, was read against the requirements before the release's tree was
built. Its findings are listed below. Runs E1 to E15 are those of
runs/clock_power.rst.

=====  ========  ===========================================  ==============================================  ==========================================
ID     Severity  Finding                                      Resolution                                      Covered by
=====  ========  ===========================================  ==============================================  ==========================================
K1     serious   Leaves of 60 clock pins within 200 um load   Confirmed: run E7 reached 160.9 ps at tt (586   Sign-off clocks item in runs E7 to E15
                 a clkinv_16 with about 330 fF, over 150 ps   pins over), E9 and E11 178.7 and 165.9 ps.
                 at tt                                        Leaves are now of 50 pins within 200 um,
                                                              134.9 ps at tt in run E14
K2     serious   The chosen tree was not measured, and both   The chosen tree was built, routed and signed    runs/clock_power.rst; the release run
                 measured builder trees missed 47.0 mW        off on the release flow with the channel
                                                              buffers kept (run E14, 46.39 mW)
K3     moderate  The text disagreed with its table (the       Corrected, and the table gives clock-pin slew,  Section 5.4 of the specification
                 saving, the skew, the latency)               skew, port skew and hold buffers
K4     minor     The input-capacitance argument does not      Removed. The saving is given by kind from the   runs/power/
                 hold: clkinv_16 and clkbuf_16 cost about     power breakdowns
                 the same energy a cycle
K5     moderate  SRAM clock pins are not measured against     Measured by ``make sram-clock-report`` at ss    runs/clock_power.rst; no failing check
                 their lanes' flops, and the own tree's       and ff on the release layout. The report does
                 driver chains are dropped                    not fail a run, which is listed as open
K6     moderate  The unit table is stale (output registers    The x ranges were taken again from run S3's     Section 5.4 of the specification
                 now at the east edge)                        placed layout, and the text says where the
                                                              port registers stand
K7     moderate  Little of the structure is found by query,   The gates are placed by query at their          flow/clock_builder.tcl; the tree
                 ``-repair_clock_nets`` is dropped, and the   registers' centroid and the flops held; the     builder's log line
                 own tree stays as an unused alternative      builder reports that ``-repair_clock_nets``
                                                              changes nothing here; the own tree left the
                                                              flow (release 1.0, commit 76420af, keeps it)
K8     minor     The aim of 8 stages and 3 ns sat among the   Moved out of the table. The measured latency    Section 5.4 of the specification
                 limits, and the derate cost is not stated    and the derate cost are stated
K9     minor     The cell-power goal stands only in the       Not changed: the locked limits are kept         signoff/senna_spm.toml
                 project's configuration, not in the locked   outside the project. The goal is checked by
                 limits                                       the goals group of every sign-off run
=====  ========  ===========================================  ==============================================  ==========================================

6 Late-candidate ECO
====================

The change of release 1.2 (the late-candidate rule of the interface document,
section 4.1, made as an ECO on release 1.1's routed database) was read
against the requirements and the interface document before the ECO's
sign-off run was built: the rule, the RTL diff in eco/, the netlist edit and
ECO flow (flow/late_candidate_eco.tcl, eco/eco.mk) and the [frozen] table of
signoff/senna_spm_eco.toml. One trial of the edit had been run to check that
the script ran, and its results were not part of the reading. The findings
are listed below.

=====  ========  ===========================================  ==============================================  ==========================================
ID     Severity  Finding                                      Resolution                                      Covered by
=====  ========  ===========================================  ==============================================  ==========================================
L1     serious   The interface document still stated the      Section 4.1 and the meeting-requests row give   The patched bench (test=late, R9 of
                 old rule, so a late candidate of quality 1   the new rule, and say that releases 1.0 and     test=window) and the model in eco/
                 behind a resident of quality 9 was dropped   1.1 compared late candidates
                 by the document and kept by the RTL
L2     serious   The planted fault's patch was named but not  Committed. It patches the patched copy under    Faults group of the ECO's sign-off run
                 committed, and a patch of rtl/ would not     build/eco/src, which the ECO's bench reads
                 reach the ECO's bench
L3     serious   The goal of 3 rerouted nets cannot hold:     The goal counts metal fill as one net (at most  Goals and frozen groups of the ECO's
                 the sign-off counts all metal fill as one    4). The routed DEF of the edit differs from     sign-off run; eco.rpt
                 net, and the finish stage draws it again;    release 1.1's in the three nets alone (one
                 the router may also move neighbours          added, two rewired), so the router moved no
                                                              neighbour
L4     moderate  Antenna diodes are physical cells, which     The goal allows one added cell, and the script  Goals group; eco.rpt
                 the figures leave out, so a bound of 4       lists every added cell and fails on any but
                 let three logic cells through                the gate and diodes
L5     moderate  Start cells were unlocked before antenna     They stay locked through antenna repair and     eco.rpt (moved, removed, added);
                 repair and fill, and moves were checked      fill, and the script checks moves, removals     frozen placement
                 only before them                             and additions at the end
L6     moderate  Nothing showed that the rebuilt start is     make signoff checks the SHA-256 of the          make check-eco-base and its self-test
                 release 1.1's database                       rebuilt final DEF against run S4's
L7     minor     The script times the edit before routing,    None needed: the sign-off times the ECO's own   Slack group of the ECO's sign-off run
                 on release 1.1's parasitics                  extraction, and one gate in series can only
                                                              add hold margin at compare_active/D
L8     minor     The ECO's stamp and DEF shared names with    Renamed to late_candidate.stamp and             make -n shows no overridden recipe
                 the flow's targets in the ECO folder         late_candidate.def
=====  ========  ===========================================  ==============================================  ==========================================

Cases that hold, as worked through: a candidate at D - 1 and D after the
start, later candidates of the tower, a start in the cycle after a late
candidate (member flags cleared by the start in the decide stage, bypass
only within one tower), a core reset during and after a late candidate, the
violation counter (the late term and its register are unchanged), scan shift
(only the functional D pin of the scan flop is rewired) and the netlist edit
against the RTL diff in all 512 states of input_valid, input_start,
tower_open and the 6-bit age. A scratch bench of six seeds was also run
against a model of the new rule and matched it, but that bench and its log
were not kept, so it is not evidence that can be repeated. The runs of
record are the testbench's test=late and test=window.

The testbench change noted three weaknesses. Commit 5d6444b closed two of
them: the model's hand-worked cases (tb/senna_model_check.sv) now include
cases that tell the two rules apart, and each late case checks the
dropped-candidate counter against an explicit expected value. One stays
open. A late candidate still enters the window as a tower member, which is
harmless because every later candidate of its tower is late and the next
start clears the member flags.

Release 1.2's sources were later merged into rtl/ and tb/, so the ECO's
folder, configuration and edit script named above are found at commit
5d6444b, which rebuilds release 1.2.

7 The 100 MHz grade
===================

The timing plan of the 100 MHz grade (specification, section 6.3) and its
RTL changes were read against the requirements and the interface document
before the changes were committed, with the layout of run G1 as it then
stood. Run G1's layout already held the RTL changes, so the reading came
after the first RTL edit and not before it. The reading worked through a setting applied in mid-traffic, a start
in the cycle after a late candidate, back-to-back candidates that drop each
other, core resets alone in mid-traffic, the threshold's whole 4-bit range,
scan shift through the new registers and hold on the new paths. The findings
are listed below.

=====  ========  ===========================================  ==============================================  ==========================================
ID     Severity  Finding                                      Resolution                                      Covered by
=====  ========  ===========================================  ==============================================  ==========================================
H1     serious   With ``scan_en`` held at 0 in every mode of  The layout constraints leave ``scan_en`` free   Run G2: the ECO stage finds no miss, and
                 the layout, repair replaced the scan-enable  and cut only its setup, which the shift scenes  sign-off's electrical group passes at both
                 tree's buffers with weak cells (3.34 ns of   time                                            grades; sign-off's setup of mode shift
                 slew at ss), and the ECO stage stopped on                                                    times ``scan_en`` from run S8
                 175 pins over their limits
H2     minor     Each of the eight input gates still drives   Not changed: the input gates meet setup at      Setup at ss at 10.0 ns, run G3 and the
                 two clock cells, so it sees the clock about  10.0 ns, with the least margin of the block,    release run (class "window input gates")
                 1 ns before its flops, and four of them      and the weakness is listed in the
                 missed setup by up to 55 ps before the ECO   specification (section 6.3)
                 stage in run G1
H3     minor     The timing views were written from a mode    The views' functional mode leaves ``scan_en``   The views' read-back; integration notes
                 that held ``scan_en`` at 0, so they lost     free again. Its setup is cut there as in the    (the models of mode shift hold its setup
                 every arc of ``scan_en``                     layout, and the shift constraints time it       from run S8)
H4     serious   Neither ``make signoff`` nor CI ran the      ``make signoff`` runs both configurations, and  make signoff; CI
                 100 MHz configuration, so a 10.0 ns miss     CI runs the design and bench groups of the
                 passed the 75 MHz run                        100 MHz one
H5     minor     The specification's counts, the interface    Updated, and the runs have records              Documents; runs/runs.rst
                 document's clock row and rates, and the run
                 that the layout constraints cite were out
                 of date or missing
=====  ========  ===========================================  ==============================================  ==========================================

Cases that hold, as worked through: an apply in mid-traffic (the copies load
on one edge from one staging bank), every threshold from 0 to 15 against the
old count, core and ring resets at any phase, and the read of a slot one
cycle ahead, which was correct but was then dropped for its power (run G2).
A side-by-side run of release 1.2 and the changed RTL on random traffic
agreed at every port, and ``make check-lockstep`` now repeats such a run
(three seeds of 200,000 cycles with core resets, ring resets, every setting
and ``scan_mode`` changes), with a planted fault that must fail it. Not read:
the final netlist's equivalence and the shift simulation through the new
registers, which the release run covers.

8 Spare cells and metal-only changes
====================================

The spare-cell groups (specification, section 5.5) and the metal-only stage
(section 5.6) were read against the requirements before the first sign-off
run, but after the trial layout of run M0, which was needed to size the
lattice. The figures of the reading come from queries of that layout and of
its trial rehearsal, in which three working gates were replaced by spares,
and from a GDS comparison of the two final layouts. The spares then moved
behind the clock tree (run M2) for the tree's sake, not for a finding, and
the resolutions below stand on that layout. The findings are listed below.

=====  ========  ===========================================  ==============================================  ==========================================
ID     Severity  Finding                                      Resolution                                      Covered by
=====  ========  ===========================================  ==============================================  ==========================================
W1     serious   The router moved a net that the edit list    The touched nets are routed in a scratch        Rehearsal of run M2 (15 nets changed, as
                 does not name (``u_window.decide_match[3]``  session in which every other wire is held       listed) and nets_rerouted in its sign-off
                 beside group 68), so 16 nets changed where   as special wiring, and only their wiring is
                 the stage reported 15, the sign-off ceiling  spliced back. The stage fails if any other
                                                              net's wire changed
W2     serious   A change that broke a scan chain would       ``make signoff`` runs the own checks (scan      ``make eco-rehearsal-checks`` in the
                 pass. Equivalence holds scan_en at 0, and    shift, chains, resets, gating, hold area, SRAM  release run
                 the own checks ran on the release layout     slew, approved cells) on the rehearsal's
                 only                                         layout. The stage does not refuse edits on
                                                              scan or clock pins, which is left open
W3     serious   The 150 um bound does not follow from the    The check measures the registers of each        ``make check-spares`` and its self-test
                 lattice: row sites near the end-column       layout, which the specification now states,     case of a 100 um bound
                 channel mouths and the core edges lie up to  and a self-test case breaks a tighter bound.
                 173.5 um from a group, and run M0 passed     No site-based item was added, so a register
                 because no register stands there             placed there by a later change would fail
W4     serious   An antenna fault on a long new wire could    Each group holds a diode_2 on its tie, whose    Antenna check of the rehearsal's sign-off.
                 only stop the stage, since no diode could    pin may move to a signal net like any spare     No rehearsal line uses a diode
                 be added                                     input, and the router cures antennas with
                                                              metal bridges alone
W5     minor     The ceiling of 15 rerouted nets was typed    ``make check-rehearsal-ceiling`` compares the   CI and ``make signoff``, with a self-test
                 by hand from a rule that fits two-input      ceiling with the nets that the list names       of a ceiling one short
                 gates only
W6     minor     A list from another build could apply, as    Each line names the pin's net now, and the      The stage's edit step. No self-test of a
                 the stage checked the kind of each           stage stops on a mismatch. A retired cell must  stale line was added
                 reconnection but not the pin's old net       have every input on a tie
W7     minor     The plan screens setup only, with spares 5   Not changed. The slack through each replaced    ``make eco-rehearsal-slacks`` and the
                 to 10 um away, so no long new wire is        gate before and through its spare after is      rehearsal's sign-off
                 rehearsed                                    recorded at ss and ff in both modes
W8     minor     A used spare flop has no stated clock or     Section 5.5 states them, and that check-spares  Specification
                 reset, and check-spares fails on every used  passes on release layouts only
                 spare after a change
W9     minor     The placement script booked a group on the   Each group is booked on the segment that holds  ``make check-spares`` (no overlap in run
                 first row segment of its y, so a later       it                                              M2), check_placement of the tree stage
                 group could overlap it
W10    minor     Section 5.5 gave the group's width without   Corrected: 45.5 um of sites, 46 to 58 um        Specification
                 the free sites and taps                      placed
W11    minor     The hold-area share counts unused spares in  The spare area is reported beside the share     ``make check-hold-area``
                 the cell area                                which is unchanged
W12    minor     The plan's screen of kept nets read dont-    The screen matches synchronizer nets by name    ``make plan-rehearsal``
                 touch marks from a DEF, which keeps none
=====  ========  ===========================================  ==============================================  ==========================================

Cases that hold, as worked through: the spare flop sits in reset with its
output at 0 in both modes and through every reset, neither toggles nor loads
the clock tree, and is in no chain, since the stitching takes scan flops
only. Each tie drives 29 inputs over about 50 um and keeps a free site on
both sides. No spare stands in a channel-mouth region, a soft blockage, a
halo or a gap, and every spare sits on a row site in the row's orientation.
In the trial rehearsal, structure, equivalence, RTL, crossings, timing,
antenna and the frozen base layers passed, no cell moved and the filler
cells were unchanged. The GDS comparison showed no change in diff, poly,
licon1 or li1, mcon changes at 38 places and none in met5. Not run in the
reading: the scan-shift and reset simulations on any netlist, and the
rehearsal at 13.333 ns, whose setup follows from 10.0 ns.
