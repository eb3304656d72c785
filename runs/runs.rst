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
E1     35415a6+  routed, sign-off     +1.963    0      +0.088    0           n/a    not taken    runs/clock_power.rst
                 groups
E2     35415a6+  routed, sign-off     +2.158    0      +0.078    0           n/a    not taken    runs/clock_power.rst
                 groups
E3     35415a6+  routed, sign-off     +1.900    0      +0.081    0           n/a    not taken    runs/clock_power.rst
                 groups
E4     35415a6+  routed, sign-off     +1.499    0      +0.078    0           n/a    not taken    runs/clock_power.rst
                 groups
E5     35415a6+  routed, sign-off     +1.265    0      +0.086    0           n/a    not taken    runs/clock_power.rst
                 groups
E6     35415a6+  routed, sign-off     +1.574    0      +0.093    0           n/a    not taken    runs/clock_power.rst
                 groups
E7     35415a6+  routed, sign-off     +1.228    0      +0.088    0           n/a    not taken    runs/clock_power.rst
                 groups (clock slew
                 FAIL)
E8     35415a6+  routed, sign-off     +1.345    0      +0.095    0           n/a    not taken    runs/clock_power.rst
                 groups
E9     35415a6+  routed, sign-off     +2.481    0      +0.089    0           n/a    not taken    runs/clock_power.rst
                 groups (clock slew
                 FAIL)
E10    35415a6+  routed, sign-off     +1.951    0      +0.094    0           n/a    not taken    runs/clock_power.rst
                 groups
E11    35415a6+  routed, sign-off     +2.258    0      +0.090    0           n/a    not taken    runs/clock_power.rst
                 groups (clock slew
                 FAIL)
E12    35415a6+  routed, sign-off     +2.175    0      +0.081    0           n/a    not taken    runs/clock_power.rst
                 groups
E13    35415a6+  routed, sign-off     +1.287    0      +0.089    0           n/a    not taken    runs/clock_power.rst
                 groups
E14    35415a6+  routed, sign-off     +1.327    0      +0.090    0           n/a    not taken    runs/clock_power.rst
                 groups
E15    35415a6+  routed, sign-off     +1.280    0      +0.087    0           n/a    not taken    runs/clock_power.rst
                 groups
D1     35415a6+  clock tree stage     +0.523    0      +0.100    n/a         n/a    not taken    runs/clock_power.rst
D2     35415a6+  clock tree stage     +1.315    0      +0.100    n/a         n/a    not taken    runs/clock_power.rst
D3     35415a6+  clock tree stage     +1.257    0      +0.100    n/a         n/a    not taken    runs/clock_power.rst
D4     35415a6+  clock tree stage     +0.982    0      +0.100    n/a         n/a    not taken    runs/clock_power.rst
D5     35415a6+  clock tree stage     +1.267    0      +0.100    n/a         n/a    not taken    runs/clock_power.rst
D6     35415a6+  clock tree stage     +0.457    0      +0.100    n/a         n/a    not taken    runs/clock_power.rst
D7     35415a6+  clock tree stage     +0.600    0      +0.070    n/a         n/a    not taken    runs/clock_power.rst
D8     35415a6+  clock tree stage     +0.514    0      +0.100    n/a         n/a    not taken    runs/clock_power.rst
D9     35415a6+  clock tree stage     +0.749    0      +0.100    n/a         n/a    not taken    runs/clock_power.rst
D10    35415a6+  clock tree stage     +0.234    0      +0.100    n/a         n/a    not taken    runs/clock_power.rst
D11    35415a6+  clock tree stage     +0.417    0      +0.100    n/a         n/a    not taken    runs/clock_power.rst
D12    35415a6+  clock tree stage     +0.134    0      +0.066    n/a         n/a    not taken    runs/clock_power.rst
D13    35415a6+  clock tree stage     not kept  n/a    n/a       n/a         n/a    not taken    runs/clock_power.rst
D14    35415a6+  clock tree stage     +0.952    0      +0.100    n/a         n/a    not taken    runs/clock_power.rst
D15    35415a6+  clock tree stage     stopped   n/a    n/a       n/a         n/a    not taken    runs/clock_power.rst
D16    35415a6+  routing (stopped)    stopped   n/a    n/a       n/a         n/a    not taken    runs/clock_power.rst
S3V    76420af+  sign-off groups      +1.180    0      +0.064    n/a         n/a    not taken    runs/sram_power.rst
S4     35850c3   routed, sign-off     +1.327    0      +0.090    0           clean  525,381      runs/signoff_s4.rst
                 SIGNOFF PASS,
                 --release PASS
X1     038fbf9   ECO, routed          n/a       n/a    n/a       0           0      not taken    runs/eco_late_candidate.rst
X2     038fbf9+  ECO, finished,       n/a       n/a    n/a       0           0      525,388      runs/eco_late_candidate.rst
                 views, own checks
X3     fa89128   ECO sign-off         +1.327    0      +0.090    0           clean  525,388      runs/eco_late_candidate.rst
                 (FAIL on record)
S5     5d6444b   ECO, sign-off        +1.327    0      +0.090    0           clean  525,388      runs/eco_late_candidate.rst
                 SIGNOFF PASS,
                 --release PASS
S5B    5d6444b   release 1.1 alone,   +1.327    0      +0.090    0           clean  525,381      runs/eco_late_candidate.rst
                 SIGNOFF PASS
G0     c003c24+  global route         -0.08     n/a    n/a       0           n/a    not taken    runs/grade_100.rst
                 (stopped at 10.0 ns
                 floor)
G1     4fac31c-  routed, ECO stage    -0.04     n/a    +0.106    0           n/a    not taken    runs/grade_100.rst
                 (stopped)
G2     4fac31c-  finished, sign-off   +0.082    0      +0.094    0           n/a    not taken    runs/grade_100.rst
                 groups, both grades
G3     4fac31c+  finished, sign-off   +0.275    0      +0.075    0           n/a    not taken    runs/grade_100.rst
                 groups, both grades
S6     0c723fe   routed, sign-off     +0.275    0      +0.075    0           clean  519,077      runs/signoff_s6.rst
                 of both grades,
                 SIGNOFF PASS
M0     0b20314+  finished, sign-off   +0.175    0      +0.098    0           n/a    not taken    runs/spares.rst
                 groups at 10.0 ns
V0     0b20314+  rehearsal on M0,     +0.175    0      +0.098    0           clean  554,950      runs/rehearsal.rst
                 sign-off (FAIL:
                 goals, record)
M1     0b20314+  finished, sign-off   +3.384    0      +0.075    0           n/a    not taken    runs/spares.rst
                 groups at 75 MHz
                 (48.46 mW, over)
M2     0b20314+  finished, sign-off   +0.263    0      +0.081    0           n/a    not taken    runs/spares.rst
                 groups, both grades
V1     2b7ffa7   rehearsal on M2,     +0.263    0      +0.081    0           clean  535,650      runs/rehearsal.rst
                 sign-off (FAIL:
                 goals, record)
S7     ab8cfe8   routed, sign-off     +0.263    0      +0.081    0           clean  535,652      runs/signoff_s7.rst
                 of both grades and
                 the rehearsal
Q1     8b5661b   S7's layout, sign-   +3.596    0      +0.081    0           n/a    535,652      runs/scan_en_timing.rst
                 off groups with the
                 new shift SDC
Q2     8b5661b   finished, sign-off   +3.602    0      +0.081    0           n/a    not taken    runs/scan_en_timing.rst
                 groups (FAIL:
                 electrical)
Q3     9cffdf9   routed, sign-off at  +3.603    0      +0.081    0           clean  535,336      runs/scan_en_timing.rst
                 75 MHz (FAIL:
                 record)
S8     9cffdf9   routed, sign-off     +0.270    0      +0.081    0           clean  535,336      runs/signoff_s8.rst
                 of both grades
                 (ended in the
                 rehearsal's sign-
                 off)
S8R    9cffdf9   S8's rehearsal,      +0.270    0      +0.081    0           clean  535,336      runs/signoff_s9.rst
                 sign-off
S9     6082ec9   routed, release      +0.270    0      +0.081    0           clean  535,336      runs/signoff_s9.rst
                 sign-off of both
                 grades and the
                 rehearsal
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
of that time on it, which later commits hold. Runs E1 to E15 start from the
placed layout of run S3 and ran the sign-off groups power, slack, clocks and
electrical only, so their DRC was not judged. Runs D1 to D16 stopped at the
clock tree stage, with the flow's own slack on estimated wires, and are
described in runs/clock_power.rst (D13 added 10,169 hold buffers, D15
stopped when the disk was full, and D16 was stopped as a repeat). Run S3V is the
sign-off groups power, ir, macros and slack on run S3's database with the
SRAM view without internal power. Runs X1 to X3 are the late-candidate ECO of
release 1.2 on a copy of run S4's database. X1 was the first run of the
edit script, before the review of the change, and X2 the run after its
fixes, through the finish stage, the views and the own checks; their DRC is
the router's own. X3 was the ECO's whole sign-off run on X2's layout, which
passed every group but record, since runs/signoff.csv had no rows of the
ECO's configuration yet. Run S5 is release 1.2's make signoff from a clean
checkout, and run S5B is make signoff-base on S5's build folder, which signs
off release 1.1's database alone with its own configuration. Runs G0 to
G3 build the layout at 10.0 ns (runs/grade_100.rst), and their setup is the
worst at 10.0 ns: G0 at the clock tree stage on estimated wires, G1 in the
flow's own timing at global route, G2 and G3 from the sign-off groups on the
finished layout. A commit marked - is an earlier state of the RTL that the
commit holds, with the read of the leaving slot one cycle ahead. Run S6 is
release 2.0's make signoff from a clean checkout, whose setup is the worst
at 10.0 ns (+3.608 ns at 13.333 ns).

Runs M0 to M2 place the spare cells of release 2.1 (runs/spares.rst): M0
and M1 before global placement, M2 behind the clock tree. Their setup is the
worst at 10.0 ns but for M1's, which is at 13.333 ns, and V0 and V1 are the
trial sign-off runs of the metal-only rehearsal on M0's and M2's layouts
(runs/rehearsal.rst). Run S7 is release 2.1's make signoff from a clean
checkout, whose setup is the worst at 10.0 ns.

Runs Q1 to Q3 time ``scan_en`` in mode shift (runs/scan_en_timing.rst), at
13.333 ns: Q1 reads release 2.1's layout with the new constraints, and Q2
and Q3 build new layouts, Q3 with the port buffers kept. Run S8 is release
2.2's make signoff from a clean checkout with --record, whose setup is the
worst at 10.0 ns; it was ended during the rehearsal's sign-off, its last
step. Run S8R is that sign-off on S8's build folder, and run S9 is release
2.2's make signoff from a clean checkout with --release (runs/signoff_s9.rst).
