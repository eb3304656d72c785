===================
Senna-SPM runs
===================

Each run that reached a layout is listed below, with the figures of the
stage it reached. Setup is at the slow corner (ss, 1.60 V, 100 C) and hold at
the fast corner (ff, -40 C, 1.95 V), both in mode func. Timing at placement
has ideal clocks and estimated wires; routed figures are the sign-off
command's on extracted parasitics. Area is the standard-cell area without
fill and taps.

=====  ========  ===================  ========  =====  ========  ==========  =====  ===========  =================================
Run    Commit    Stage reached        WNS, ns   TNS    Hold, ns  Overflow    DRC    Area, um2    Record
=====  ========  ===================  ========  =====  ========  ==========  =====  ===========  =================================
P1     823e56b   placement, depth 24  +1.54     0      +0.11     8 cells     n/a    not taken    runs/placement_trial.rst
P2     abfe66e   placement, depth 32  +1.79     0      +0.07     6 cells     n/a    573,888      runs/placement_trial.rst
R1     663891d   routed, GDS          +2.13     0      +0.10     0           clean  603,011      runs/first_pass.rst
R2     663891d   routed, sign-off     +2.02     0      +0.10     0           clean  608,161      runs/signoff_run2.rst
=====  ========  ===================  ========  =====  ========  ==========  =====  ===========  =================================
