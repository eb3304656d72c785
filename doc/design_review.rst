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
