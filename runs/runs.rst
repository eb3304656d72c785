===================
Senna-SPM runs
===================

Each run that reached a layout is listed below, with the figures of the
stage it reached, failed and stopped ones too. Setup is at the slow corner (ss, 1.60 V, 100 C) and hold at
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
F1     48cfd80   routed, sign-off     +2.14     0      +0.091    0           clean  612,270      runs/outline.rst
                 groups
C1     48cfd80   global route         +1.06     0      +0.101    0           n/a    not taken    runs/clock_tree.rst
C2     48cfd80   global route         not kept  n/a    n/a       n/a         n/a    not taken    runs/clock_tree.rst
C3     48cfd80   global route         not kept  n/a    n/a       n/a         n/a    not taken    runs/clock_tree.rst
C4     48cfd80   global route         not kept  n/a    n/a       n/a         n/a    not taken    runs/clock_tree.rst
C5     48cfd80   global route         not kept  n/a    n/a       n/a         n/a    not taken    runs/clock_tree.rst
C6     48cfd80   global route         +0.73     0      +0.098    0           n/a    not taken    runs/clock_tree.rst
T1     e170ac3   routed               +0.36     0      +0.107    0           clean  530,111      runs/cell_breakdown.rst
F2     a10948d+  routed, ECO          +0.53     0      +0.105    0           clean  608,821      runs/slew_eco.rst
F3     a10948d+  routed, ECO round 1  +1.17     0      +0.064    0           clean  not taken    runs/slew_eco.rst
                 (stopped)
F4     a10948d+  routed, ECO round 1  +1.07     0      +0.083    0           clean  not taken    runs/slew_eco.rst
                 (stopped)
F5     a10948d+  finished             +1.54     0      +0.056    0           clean  549,741      runs/slew_eco.rst
F6     a10948d+  finished, ECO        +1.31     0      +0.083    0           clean  532,240      runs/slew_eco.rst
F7     2f3f335   finished, sign-off   +1.67     0      +0.083    0           clean  532,125      runs/slew_eco.rst
                 groups
S1     2241d2f   routed, sign-off     +1.20     0      +0.078    0           clean  537,687      runs/signoff_s1.rst
                 SIGNOFF PASS
P-0    2241d2f   placement            +1.43     0      +0.16     0           n/a    not taken    runs/output_bands.rst
P-A    7e7642b   placement            +1.19     0      +0.14     2 edges     n/a    not taken    runs/output_bands.rst
P-B    7e7642b+  placement            -0.32     -0.32  +0.10     4 edges     n/a    not taken    runs/output_bands.rst
P-A    7e7642b   routed, sign-off     +1.720    0      +0.089    0           clean  not taken    runs/output_bands.rst
                 groups (clock slew
                 FAIL)
P-A2   8413e40   routed, sign-off     +1.118    0      +0.057    0           clean  not taken    runs/output_bands.rst
                 groups
S2     66c219f   routed, sign-off     +1.118    0      +0.057    0           clean  551,196      runs/output_bands.rst
                 SIGNOFF PASS, own
                 chain check FAIL
P-A3   76420af   routed, sign-off     +1.180    0      +0.064    0           clean  not taken    runs/output_bands.rst
                 groups
S3     76420af   routed, sign-off     +1.180    0      +0.064    0           clean  546,829      runs/signoff_s3.rst
                 SIGNOFF PASS,
                 --release PASS
=====  ========  ===================  ========  =====  ========  ==========  =====  ===========  =================================

Runs F1 to F6 are on the frozen outline. The setup and hold figures of
runs C1 to C6 and F2 to F6 are the flow's own, on estimated wires at the
clock tree and global route stages and on OpenROAD's parasitics after
routing. The flow times mode func with ``scan_en`` free, so its worst setup
path is often ``scan_en`` into the ring node, which sign-off holds constant
in that mode. Runs C2 to C5 were not kept because of their hold buffers or
clock slew. In runs P-A and P-B "edges" counts the global route edges over
the adjusted capacity at placement, each with free tracks left; their DRC is
the router's own. A commit marked + is the commit with the working tree's changes
of that time on it, which later commits hold.
