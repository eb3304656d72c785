# Senna-SPM

Senna-SPM is the space-point and track duplicate-removal block of a barrel
strip-tracker trigger ASIC. It serves one phi sector: four point lanes, each
with a two-way bucket store of two 512x32 SRAMs, remove duplicate space points
in the overlap zones between sensor modules, and a track window of 32
candidates removes track candidates that share clusters with a better one of
the same trigger tower. A register ring node at 20 MHz holds the settings and
counters. The block is one flat level, `senna_spm`, built in sky130
(sky130_fd_sc_hd on an approved cell subset).

One layout is signed off in two grades, which differ only in the core clock.
The grades are listed below.

| Grade | Core clock (ss, 1.60 V, 100 C) | Points, candidates | Sign-off configuration |
|---|---|---|---|
| 75 MHz | 13.333 ns | 300 M/s, 75 M/s | `signoff/senna_spm.toml` (`senna_spm`) |
| 100 MHz | 10.0 ns | 400 M/s, 100 M/s | `signoff/senna_spm_100.toml` (`senna_spm-100`) |

![Routed layout](runs/routed.png)

The block is **signed off at both grades** as release 2.2. Run S9, `make
signoff SIGNOFF_ARGS=--release` from a clean checkout of commit 6082ec9
(release 2.2's build commit 9cffdf9 with its run records), built the layout
and exited 0: the sign-off of each grade and of the metal-only rehearsal
ended in `SIGNOFF PASS` against the release bars (`senna_spm: 31 passed`,
`senna_spm-100: 31 passed`, `senna_spm-rehearsal: 32 passed`), and the own
checks, self-tests, spare check, read-back of the hand-off views, RTL checks
against release 1.2 and paths by class that it ran passed
(runs/signoff_s9.rst).

## Release 2.2

Release 2.2 times `scan_en` in mode shift. Up to release 2.1 mode shift
held it at 1 and mode func at 0, so no mode timed its change between shift
and capture and no model had its setup. It is the database that run S9
built, the same final DEF as run S8's from commit 9cffdf9. The behaviour at
the ports is release 2.1's, cycle for cycle, at both grades, and the
testbench is the locked one. What changed, each with its run record
(runs/scan_en_timing.rst):

- `constraints/shift.sdc` gives `scan_en` no case value, so its change is
  timed as data against the 20 ns input budget of mode shift, in the flow's
  shift scenes, in the shift sign-off and in the models of mode shift. Its
  setup at the pin is 2.58 ns at ss and 0.88 ns at ff, and its hold 2.06 and
  0.80 ns (integration notes, section 6.2). On release 2.1's layout the new
  check passed at +4.647 ns (run Q1).
- The flow reads every constraint file at each stage, so the layout is new.
  Its repair behind the clock tree folded a port's buffer into logic (run
  Q2), and `flow/port_buffers.tcl` now gives a switching port that lost its
  buffer a new one after each repair (three at the tree stage).
- The interface document states the STATUS timing after a ring reset
  correctly and the outcome of cases that it left open (its revision line),
  and the specification's remedy for a silent lane (section 2.5).

The figures of release 2.2 at both grades are listed below against release
2.1, each from its whole sign-off run: for release 2.2, run S8's, which
run S9 repeated on the same final layout, each recorded figure equal
(runs/signoff_s9.rst).

| Figure | Release 2.1 (S7), 75 MHz | Release 2.2 (S8), 75 MHz | Release 2.1 (S7), 100 MHz | Release 2.2 (S8), 100 MHz |
|---|---|---|---|---|
| Setup, func, ss / tt / ff | +3.596 / +4.810 / +5.189 ns | +3.603 / +4.795 / +5.172 ns | +0.263 / +1.477 / +1.949 ns | +0.270 / +1.462 / +1.938 ns |
| Setup, shift, ss / tt / ff | +5.338 / +12.165 / +14.937 ns | +5.443 / +12.096 / +14.870 ns | same as 75 MHz | same as 75 MHz |
| Setup of `scan_en` at the pin, shift, ss / ff (model) | not timed | 2.58 / 0.88 ns | not timed | same as 75 MHz |
| Hold, func, ss / tt / ff | +0.415 / +0.190 / +0.081 ns | +0.401 / +0.188 / +0.081 ns | same as 75 MHz | same as 75 MHz |
| Hold, shift, ss / tt / ff | +0.324 / +0.171 / +0.081 ns | +0.374 / +0.184 / +0.081 ns | same as 75 MHz | same as 75 MHz |
| Clock latency, ss / tt / ff (mean) | 4.02 / 2.24 / 1.50 ns | 4.06 / 2.27 / 1.52 ns | same | same |
| Clock skew, port skew, clock-pin slew at tt | 0.54, 0.272 ns, 135.4 ps | 0.55, 0.301 ns (mode shift, 11,183 port registers), 136.3 ps | same | same |
| Cells synthesized, placed | 29,321, 41,100 | 29,321, 40,892 | same | same |
| Cell area | 535,652 um2, of which 17,837 um2 spares | 535,336 um2, of which 17,837 um2 spares | same | same |
| Hold buffers | 1,541 (1.18%) | 1,452 (1.10%) | same | same |
| Cell power (clock / sequential / combinational) | 46.295 mW (11.11 / 15.97 / 19.22) | 46.300 mW (11.14 / 15.96 / 19.20) | 59.607 mW (14.47 / 20.57 / 24.57) | 59.617 mW (14.51 / 20.56 / 24.54) |
| Cell power goal | at most 47.0 mW | at most 47.0 mW | at most 62.7 mW | at most 62.7 mW |
| Block power (SRAMs at 8 mW each), IR drop | 110.50 mW, 0.039% | 110.50 mW, 0.039% | 123.83 mW, 0.039% | 123.83 mW, 0.039% |
| Points, candidates | 300, 75 M/s | 300, 75 M/s | 400, 100 M/s | 400, 100 M/s |
| Point and candidate latency | 7, 37 cycles | 7, 37 cycles | 7, 37 cycles | 7, 37 cycles |

The metal-only rehearsal's edit list (`eco/rehearsal.txt`) fits release
2.2's layout as it stands: it names the same pins and nets as in release
2.1's, and replaces the same three gates by spares. On release 2.2's layout
run S9 signed it off against the release bars: no cell added, removed,
resized or moved, 17 nets rerouted (16 listed and the fill) against a
ceiling of 17, and the own checks on its layout passed. The lane's path through its spare lost
0.036 ns of setup at 10.0 ns, where on release 2.1's layout it gained
0.15 ns (runs/rehearsal.rst).

Open, none of them a sign-off item: the clock tree is still up to 13 stages
deep (4.06 ns mean at ss), and the candidate valid keeps the least setup
margin at 10.0 ns (+0.270 ns). The metal-only stage refuses no edit on a
scan or clock pin, and the rehearsal moves no spare diode. The items of
earlier releases still stand, and the integration notes (section 12) list
them.

## Release 2.1

Release 2.1 is release 2.0 with spare cells in its base layers, a metal-only
ECO stage proven by a rehearsal that changes no function, and timing views
of mode shift. It is the database that run S7 built from commit ab8cfe8.
The behaviour at the ports is release 2.0's, cycle for cycle, at both
grades, and the testbench is the locked one. What changed, each with its run
record:

- 144 spare groups of 15 approved cells (inverters, nand2, nor2, a21oi,
  o21ai, mux2, xor2, a reset flop, a diode and a tie cell each) stand FIXED
  on a diamond lattice of 132.08 um over the rows, every input tied low and
  every output open (Senna-SPM specification, section 5.5). The plan placed
  them before global placement, but there they moved the clock tree builder's
  result from 4.05 to 5.12 ns and took cell power at 75 MHz to 48.46 mW
  (runs M0 and M1), so they go in behind the clock tree, where placement and
  tree stay release 2.0's (run M2; runs/spares.rst). `make check-spares`
  holds every group whole, fixed at its planned site, tied and unloaded, and
  every register within 150 um of a group, on the layout behind the tree and
  on the final layout. CI runs it behind the tree, where the spares first
  stand.
- `make metal-eco` makes a later change by pin reconnections alone: the
  touched nets are routed again with every other wire held, spliced back and
  checked (no cell added, removed, resized or moved, no other net's wire
  changed, no router or antenna violation), and the finish stage draws fill
  and the GDS (specification, section 5.6). `make eco-rehearsal` replaces
  three gates on real paths in a lane, the window and the ring node by the
  nearest spares of the same function, and `signoff/senna_spm_rehearsal.toml`
  signs it off at 10.0 ns against the final layout (runs/rehearsal.rst).
- `make views` writes Liberty models of mode shift at ss and ff, which the
  read-back holds to the block within 20 ps (but for `rst_n`, whose setup
  the two timers read 27 ps apart in mode shift), and the read-back also holds
  the powered netlist to the final layout and every supply pin to its rail
  (integration notes, sections 6.2, 6.3 and 12).
- The spare plan and the stage were reviewed before the first sign-off run
  (design review, section 8), and `make signoff` runs the rehearsal, its
  sign-off, the own checks on its layout and its slack record after the two
  grades.

The figures of release 2.1 at both grades are listed below against release
2.0, each from its whole sign-off run.

| Figure | Release 2.0 (S6), 75 MHz | Release 2.1 (S7), 75 MHz | Release 2.0 (S6), 100 MHz | Release 2.1 (S7), 100 MHz |
|---|---|---|---|---|
| Setup, func, ss / tt / ff | +3.608 / +4.812 / +5.162 ns | +3.596 / +4.810 / +5.189 ns | +0.275 / +1.487 / +1.948 ns | +0.263 / +1.477 / +1.949 ns |
| Setup, shift, ss / tt / ff | +5.661 / +12.321 / +15.025 ns | +5.338 / +12.165 / +14.937 ns | same as 75 MHz | same as 75 MHz |
| Hold, func, ss / tt / ff | +0.412 / +0.176 / +0.075 ns | +0.415 / +0.190 / +0.081 ns | same as 75 MHz | same as 75 MHz |
| Hold, shift, ss / tt / ff | +0.321 / +0.130 / +0.068 ns | +0.324 / +0.171 / +0.081 ns | same as 75 MHz | same as 75 MHz |
| Clock latency, ss / tt / ff (mean) | 4.05 / 2.26 / 1.51 ns | 4.02 / 2.24 / 1.50 ns | same | same |
| Clock skew, port skew, clock-pin slew at tt | 0.55, 0.264 ns, 134.7 ps | 0.54, 0.272 ns, 135.4 ps | same | same |
| Cells synthesized, placed | 29,321, 38,777 | 29,321, 41,100 (2,160 spares among them) | same | same |
| Cell area | 519,077 um2 | 535,652 um2, of which 17,837 um2 spares (517,815 without) | same | same |
| Spare groups, spare share of cell area | none | 144 groups of 15 cells, 3.33% | same | same |
| Register to nearest spare group, 99th percentile and worst | | 133.8 and 145.6 um | same | same |
| Hold buffers | 1,451 (1.14%) | 1,541 (1.18%) | same | same |
| Cell power (clock / sequential / combinational) | 46.329 mW (11.09 / 16.00 / 19.24) | 46.295 mW (11.11 / 15.97 / 19.22) | 59.657 mW (14.45 / 20.61 / 24.60) | 59.607 mW (14.47 / 20.57 / 24.57) |
| Cell power goal | at most 47.0 mW | at most 47.0 mW | at most 62.7 mW | at most 62.7 mW |
| Block power (SRAMs at 8 mW each), IR drop | 110.54 mW, 0.039% | 110.50 mW, 0.039% | 123.88 mW, 0.039% | 123.83 mW, 0.039% |
| Points, candidates | 300, 75 M/s | 300, 75 M/s | 400, 100 M/s | 400, 100 M/s |
| Point and candidate latency | 7, 37 cycles | 7, 37 cycles | 7, 37 cycles | 7, 37 cycles |

The metal-only rehearsal (run S7) replaced a nand2 of lane 1, an a21oi of
the window and a nand2 of the ring node by spares: no cell was added,
removed, resized or moved, and 17 nets were rerouted, the 16 of the edit
list and the metal fill. Setup through the replaced gates at 10.0 ns went
from +1.394, +4.271 and +4.847 ns to +1.545, +4.256 and +4.818 ns, and hold
at ff from +1.074, +0.422 and +0.338 ns to +1.035, +0.424 and +0.355 ns.

## Release 2.0

Release 2.0 is the database that run S6 built from commit 0c723fe. The
behaviour at the ports is release 1.2's, cycle for cycle, at both grades:
point latency 7, candidate latency D + 5, window depth 32, every counter and
setting. What changed, each with its run record:

- Release 1.2's rule is merged into the sources: `rtl/` and `tb/` hold
  release 1.2's RTL and testbench (the testbench is locked), and the ECO's
  folder and configuration are gone.
- The layout is built and repaired at 10.0 ns, and both configurations sign
  it off (`signoff/senna_spm.layout.toml` holds their common part). The port
  budgets stay absolute delays, so only the core period and the crossing
  bound change (`constraints/func_100.sdc`).
- Three RTL changes, each at the cause that the paths showed at 10.0 ns
  (Senna-SPM specification, section 6.3; runs/grade_100.rst): the window's
  shared-layer count is a sorting network's thermometer code with the
  tower's threshold held decoded, in place of four full adders in series and
  a compare; each lane has its own copy of the bands and windows; and the
  candidate input data has eight clock gates of 16 flops in place of one.
  A read of the leaving slot one cycle ahead was tried and dropped, since it
  cost 0.9 mW at 75 MHz (run G2).
- The layout constraints leave `scan_en` free but cut its setup, since
  timed in mode func at 10.0 ns it bound the whole layout (run G0). Mode
  shift held it at 1, so no mode timed its setup until release 2.2.
- `make check-lockstep` runs release 1.2's RTL beside the new RTL on random
  traffic, settings, resets and mode changes, and every port must agree in
  every cycle; `make check-window-count` checks the new count in every case.
  The review of the plan and the changes is the design review, section 7.
- `make signoff` runs both sign-off configurations, and `make class-paths`
  reports the worst path of each timing class.
- The hand-off views hold the constraints of both grades
  (`senna_spm.sdc` at 10.0 ns, `senna_spm_75.sdc`, `senna_spm_shift.sdc`).

The figures of release 2.0 at both grades are listed below against release
1.2, each from its whole sign-off run.

| Figure | Release 1.2 (S5), 75 MHz | Release 2.0 (S6), 75 MHz | Release 2.0 (S6), 100 MHz |
|---|---|---|---|
| Setup, func, ss / tt / ff | +1.327 / +3.848 / +4.687 ns | +3.608 / +4.812 / +5.162 ns | +0.275 / +1.487 / +1.948 ns |
| Setup, shift, ss / tt / ff | +5.032 / +11.905 / +14.715 ns | +5.661 / +12.321 / +15.025 ns | +5.661 / +12.321 / +15.025 ns |
| Hold, func, ss / tt / ff | +0.381 / +0.188 / +0.091 ns | +0.412 / +0.176 / +0.075 ns | +0.412 / +0.176 / +0.075 ns |
| Hold, shift, ss / tt / ff | +0.386 / +0.165 / +0.090 ns | +0.321 / +0.130 / +0.068 ns | +0.321 / +0.130 / +0.068 ns |
| Clock latency, ss / tt / ff (mean) | 4.35 / 2.40 / 1.60 ns | 4.05 / 2.26 / 1.51 ns | 4.05 / 2.26 / 1.51 ns |
| Clock skew, port skew | 0.51, 0.27 ns | 0.55, 0.264 ns | 0.55, 0.264 ns |
| Clock-pin slew at tt | 134.9 ps | 134.7 ps | 134.7 ps |
| Cells synthesized, placed | 28,119 (release 1.1), 39,317 | 29,321, 38,777 | 29,321, 38,777 |
| Cell area, flops | 525,388 um2, 11,142 | 519,077 um2, 11,183 | 519,077 um2, 11,183 |
| Hold buffers | 3,308 (2.69% of cell area) | 1,451 (1.14%) | 1,451 (1.14%) |
| Cell power (clock / sequential / combinational) | 46.394 mW (11.53 / 15.55 / 19.32) | 46.329 mW (11.09 / 16.00 / 19.24) | 59.657 mW (14.45 / 20.61 / 24.60) |
| Cell power goal | at most 47.0 mW | at most 47.0 mW | at most 62.7 mW |
| Block power (SRAMs at 8 mW each), IR drop | 110.60 mW, 0.039% | 110.54 mW, 0.039% | 123.88 mW, 0.039% |
| Points, candidates | 300, 75 M/s | 300, 75 M/s | 400, 100 M/s |
| Point and candidate latency | 7, 37 cycles | 7, 37 cycles | 7, 37 cycles |

Open, none of them a sign-off item: the clock tree is still up to 13 stages
deep (4.05 ns mean at ss), and each candidate input gate sees the clock
about 1.5 ns before the mean of the port registers, so the candidate valid
keeps the least setup margin of the block at 10.0 ns (+0.275 ns). The items
of earlier releases below still stand, and the integration notes (section
12) list them.

## Releases and how to rebuild them

Each release is rebuilt from a clean checkout of its commit, with `build/`
a link to an empty folder outside the checkout.

| Release | Commit | Command | Run |
|---|---|---|---|
| 2.2, both grades and the rehearsal | 6082ec9 (build commit 9cffdf9 with its records) | `make signoff`, in run S9 with `SIGNOFF_ARGS=--release` (needs the git history back to ad896ba) | S9 |
| 2.1, both grades and the rehearsal | ab8cfe8 | `make signoff` (needs the git history back to ad896ba) | S7 |
| 2.0, both grades | 0c723fe | `make signoff` | S6 |
| 1.2 | 5d6444b | `make signoff` (release 1.1's database and the late-candidate ECO on it) | S5 |
| 1.1 | 5d6444b or 35850c3 | `make signoff-base` at 5d6444b, or `make signoff` at 35850c3 | S5B, S4 |
| 1.0 | 76420af | `make signoff` | S3 |

## Release 1.2

Release 1.2 changes one rule of the track window (Senna-SPM interface,
section 4.1). A candidate accepted D or more cycles after its tower's start
is still counted as a violation, but it is never compared: it leaves with
its keep flag set, D + 5 cycles after acceptance, and drops no resident.
Releases 1.0 and 1.1 compared it with the members of its tower still held.

The change was an ECO on release 1.1's routed database
(runs/eco_late_candidate.rst): one nor2b gate (`eco_late_gate`) in front of
`u_window.compare_active`'s D pin, with every other cell locked, and a
sign-off configuration of its own with a [frozen] table on release 1.1's
final DEF. Release 1.2 is rebuilt and signed off by `make signoff` on a
clean checkout of commit 5d6444b, which builds release 1.1's database,
applies the ECO from that commit's `eco/` and signs it off. Release 2.0
merged the change into `rtl/` and `tb/`.

![Late-candidate ECO](runs/eco_late_candidate.png)

The figures of release 1.1 and 1.2 are listed below, each from its whole
sign-off run.

| Figure | Release 1.1 (S4) | Release 1.2 (S5) |
|---|---|---|
| Cells added / removed / resized / moved (goals 1 / 0 / 0 / 0) | | 1 / 0 / 0 / 0 |
| Nets rerouted (goal at most 4, metal fill as one) | | 3 |
| Frozen: ports, pins, pin order, outline, clock tree, placement | | 0 changes each |
| Setup, func, ss / tt / ff | +1.327 / +3.848 / +4.687 ns | +1.327 / +3.848 / +4.687 ns |
| Setup, shift, ss / tt / ff | +5.032 / +11.905 / +14.715 ns | +5.032 / +11.905 / +14.715 ns |
| Hold, func, ss / tt / ff | +0.381 / +0.188 / +0.091 ns | +0.381 / +0.188 / +0.091 ns |
| Hold, shift, ss / tt / ff | +0.386 / +0.165 / +0.090 ns | +0.386 / +0.165 / +0.090 ns |
| Cell power, goal at most 47.0 mW | 46.394 mW | 46.394 mW |
| Block power (SRAMs at 8 mW each), IR drop | 110.60 mW, 0.039% | 110.60 mW, 0.039% |
| Placed cells, cell area | 39,316, 525,381 um2 | 39,317, 525,388 um2 |
| Worst SRAM input slew at ss | 0.460 ns | 0.460 ns |
| Bench runs (sign-off bench), coverage, mutants | 10, 100% lines and branches, all caught | 11 (test=late added), 100%, all caught |

Open: the same items as release 1.1 (below), and the weaknesses of the
change listed in the design review (section 6): a late candidate still
enters its slot as a tower member, and a late candidate in flight at a core
reset is covered by the reset runs of release 1.1, not by `test=late`.

## Release 1.1

Release 1.1 is the database that run S4 built from a clean checkout of
commit 35850c3. Commit 5d6444b rebuilds it with `make signoff-layout` and
signs it off alone with `make signoff-base`, which on run S5's build folder
ended in `SIGNOFF PASS senna_spm: 30 passed` with the record group
passing 22 of 22 items (run S5B). It cuts the power of the block's own cells with the RTL and
the outline unchanged, and every limit of release 1.0 still holds.
`signoff run signoff/senna_spm.toml --release` on that database ended in
`SIGNOFF PASS senna_spm: 29 passed; not applicable: lock, frozen, rebuilt,
levels, faults`, with the record group passing 22 of 22 items against
runs/signoff.csv (the lock group compares against the locked limits, which
the build clone did not hold; `signoff lock` in this checkout passes).

What changed, each with its run record:

- The clock tree is built by the flow's tree builder, after
  `flow/clock_builder.tcl` has placed each clock gate at its registers'
  centroid and held the flip-flops where the scan chains were stitched, in
  leaves of up to 50 clock pins within 200 um. The own tree's balance pads,
  clkinv_16 leaves and middle level cost 3.5 mW more in its best form, and
  leaves of 60 broke the clock-pin slew limit (runs/clock_power.rst, runs E1
  to E15; reviewed in the design review, section 5).
- The SRAM channel buffers are kept from timing repair at every stage, so
  all 440 stand and the worst SRAM input slew is 0.460 ns (0.493 ns in
  release 1.0).
- The sign-off counts each SRAM at the specification's 8 mW and no more: its
  copy of the SRAM view leaves out the kit's per-edge internal power, which
  had added 4.17 mW to each (runs/sram_power.rst).
- `make power-breakdown` classes a run's sign-off power by kind, unit, stage,
  net length and source (runs/power/), and `make sram-clock-report` gives the
  SRAM clock pins against their lanes' flops.

The figures of the two releases are listed below, each from its whole
sign-off run (S3 and S4).

| Figure | Release 1.0 (S3) | Release 1.1 (S4) |
|---|---|---|
| Cell power (clock + sequential + combinational), goal at most 47.0 mW | 53.40 mW | 46.39 mW |
| Clock / sequential / combinational power | 18.85 / 15.47 / 19.08 mW | 11.53 / 15.55 / 19.32 mW |
| Block power (SRAMs at 8 mW each) | 117.61 mW (run S3V; 150.74 with the view's SRAM power) | 110.60 mW |
| Static IR drop | 0.039% (run S3V; 0.059% with the view's SRAM power) | 0.039% (0.70 mV) |
| Setup, func, ss / tt / ff | +1.180 / +3.934 / +4.747 ns | +1.327 / +3.848 / +4.687 ns |
| Setup, shift, ss | +5.177 ns | +5.032 ns |
| Hold, func / shift, ff | +0.091 / +0.064 ns | +0.091 / +0.090 ns |
| Clock latency, ss / tt / ff (mean) | 4.44 / 2.47 / 1.65 ns | 4.35 / 2.40 / 1.60 ns |
| Clock skew / port skew | 0.59 / 0.26 ns | 0.51 / 0.27 ns |
| Clock-pin slew at tt | 116.3 ps | 134.9 ps |
| Clock cells, stages from pin to register | 2,551, 11 to 17 | 1,823, 12 to 15 |
| Hold buffers | 2,901 (2.21% of cell area) | 3,308 (2.69%) |
| Cells placed, cell area | 39,921, 546,829 um2 | 39,316, 525,381 um2 |
| Worst SRAM input slew at ss | 0.493 ns | 0.460 ns |
| View read-back, worst difference | 13.4 ps (inputs), outputs within 5.9 ps | 14.9 ps (inputs), outputs within 7.6 ps |

Open: the clock tree's aim of about 8 stages and 3 ns (12 to 15 cells,
4.35 ns at ss), the long west-to-east data crossings that carry most of the
data-buffer power (runs/repair_buffers.rst), the SRAM clock pins reported but
not judged by an own check, and the items of release 1.0 that still stand:
the input registers beside their lanes rather than at the west edge, and the
estimates that rest on the SRAMs' typical-only model (integration notes,
section 12).

## Release 1.0

Release 1.0 is the database that run S3 built from a clean checkout of
commit 76420af. `signoff run signoff/senna_spm.toml --release` on that
database ended in `SIGNOFF PASS senna_spm: 29 passed; not applicable: lock,
frozen, rebuilt, levels, faults`, with the record group passing 21 of 21
items against runs/signoff.csv of that commit (the lock group compares
against the locked limits, which the build clone did not hold). It is
rebuilt by `make signoff` on a clean checkout of commit 76420af; its power
figures there count each SRAM at 12.17 mW, the view's 4.17 mW on top of the
8 mW estimate.

Closed in release 1.0: the frozen outline, the block's own clock tree, the
slew misses (at their cause and by the ECO stage), the cell growth, and the
hand-off views with their read-back (both corners and the GDS) and the
integration notes. The read-back's one miss of run S1 (an output 21.4 ps off
in the ss model) was closed at its cause: the output registers stand at the
east edge as the plan places them (runs/output_bands.rst).

To rebuild the views, run `make signoff` on a clean checkout of the release
commit (or `make views` after `make signoff-layout`); they appear in
`build/handoff`, and `make views-readback` reads them back.

## Targets and results

Each figure comes from run S8 (release 2.2, commit 9cffdf9), which run S9
repeated on the same final layout, unless its source says otherwise, and
holds at both grades where only one figure is given. Runs are listed in `runs/runs.rst`, and `runs/signoff.csv` holds the
recorded figures of both grades and of the rehearsal.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C | 75 MHz (13.333 ns) | setup slack +3.603 ns (func), +5.443 ns (shift, `scan_en` timed) | S8 sign-off, `senna_spm` |
| 100 MHz grade, ss 1.60 V 100 C | 10.0 ns | setup slack +0.270 ns (func) | S8 sign-off, `senna_spm-100` |
| Hold, every corner and mode | met | +0.081 ns (func), +0.081 ns (shift) at ff | S8 sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss (19 of 19) | S8 sign-off |
| SRAM input slew | at most 0.5 ns at ss | 0.445 ns worst | make checks (sram-slew), S8 |
| Cells | about 34,000 | 29,321 synthesized, 40,892 placed (2,160 spares among them) | S8 sign-off |
| Cell area | | 535,336 um2 with 17,837 um2 of spares (367,410 um2 synthesized) | S8 sign-off |
| Window depth | 16 to 32, nearest 34,000 cells | 32 (tower rate 2.34 MHz at 75 MHz, 3.13 MHz at 100 MHz) | runs/window_depth.rst |
| Point throughput | 300 M points/s (400 M at 100 MHz) | 300.0 and 400.0 M/s | bench test=workload, S8 |
| Candidate throughput | 75 M candidates/s (100 M at 100 MHz) | 75.0 and 100.0 M/s | bench test=workload, S8 |
| Point latency | at most 7 cycles | 7 | bench test=workload, S8 |
| Candidate latency | at most depth + 6 | 37 (depth + 5) | bench test=workload, S8 |
| Outline | die 6.95 to 7.20 mm2, core 3.616 x 1.808 mm at 45% | die 3700 x 1893.12 um (7.005 mm2), core 3616.06 x 1803.36 um, 44.1% | S8 sign-off, make checks |
| Clock tree | about 8 levels, 3 ns at ss | not met: up to 13 stages, 4.06 ns mean at ss, skew 0.55 ns, port skew 0.268 ns (func) and 0.301 ns (shift), clock-pin slew 136.3 ps at tt | S8 sign-off |
| Pins | inputs west, outputs east, same order; clocks and ring north | pass | make checks, S8 |
| Output registers | at the east end | every stream output within 200 um of its register (136 um worst) | make checks (output-registers), S8 |
| View read-back | model port times within 20 ps of the block | 10.2 ps worst (inputs at ss), outputs within 4.9 ps, in modes func and shift, `scan_en` in mode shift among them; powered netlist as the layout | make views-readback, S8 |
| Scan | 8 chains within 10% | 8 x 1397-1398 flops, shift simulation clean | make checks, S8 |
| Clock gating | every stage, slot and counter bank | 95.80% of flops gated (spare flops apart) | make checks, S8 |
| Approved cells | no off-list instance in any netlist | every netlist passes | make check-approved, S8 |
| Static IR drop | under 3% per rail | 0.039% (0.70 mV, SRAMs at 8 mW, estimate) | S8 sign-off |
| Hold buffers | under 8% of cell area | 1.10% | make checks, S8 |
| Cell power, 75 MHz | at most 47.0 mW (clock + sequential + combinational) | 46.30 mW (clock 11.14, sequential 15.96, combinational 19.20) | S8 sign-off, goals group |
| Cell power, 100 MHz | at most 62.7 mW | 59.62 mW (clock 14.51, sequential 20.56, combinational 24.54) | S8 sign-off, goals group |
| Power | | 110.5 mW at 75 MHz and 123.8 mW at 100 MHz on the workload, typical corner, 64.2 mW of it in the SRAMs at 8 mW each (estimate) | S8 sign-off |
| Ports against release 1.2 | cycle for cycle | every port equal in 3 x 200,000 cycles | make check-lockstep, S8 |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines, 99.3% branches; all mutants killed | S8 sign-off |
| DRC, LVS, antennas | clean | clean | S8 sign-off |
| Spare cells | 2% to 4% of cell area, every register within about 150 um of a group | 144 groups, 3.33%, 145.6 um worst (133.8 um 99th percentile) | make check-spares, S8 |
| Metal-only rehearsal | no cell added, removed, resized or moved; nets as listed | 0 / 0 / 0 / 0, 17 nets (16 listed and the fill), SIGNOFF PASS | S9 sign-off, `senna_spm-rehearsal` |

The SRAM macros have a typical-only timing model and only a scalar power
figure, so every SRAM timing, power and IR figure is an estimate. Open items and the known
weaknesses are listed in the integration notes (`doc/integration.rst`,
section 12).

## Use

The required tools are the sign-off command `signoff` (only `SIGNOFF PASS`
counts as signed off), OpenROAD-flow-scripts with the sky130A PDK and its
SRAM macros, Verilator, KLayout and tclsh with tcllib. Synthesis, layout,
simulation and equivalence run on the tools named in `tools/README.rst`,
which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off groups lock, design, bench, coverage and mutants of the 75 MHz grade and design and bench of the 100 MHz grade, the model's hand-worked cases, the RTL checks, the rehearsal's ceiling, synthesis, layout through the clock tree, the approved-cell, floorplan, equivalence and spare checks and the early sign-off runs of both grades |
| `make synth` | Synthesis on the approved cells (`WINDOW_DEPTH=N` to try another depth) |
| `make place` | Floorplan, scan insertion, placement and stitching |
| `make cts route eco finish` | Clock tree and spare cells, routing, the ECO stage on the routed layout, fill, GDS and parasitics |
| `make check-spares` | Every spare group whole, fixed at its planned site, tied and unloaded, and every register within 150 um of a group, on the layout behind the tree and the final layout (`check-spares-selftest` shows it failing) |
| `make metal-eco` | A metal-only change on the final layout from an edit list of pin reconnections (`METAL_ECO_EDITS`, `METAL_ECO_BUILD`) |
| `make eco-rehearsal` | The metal-only rehearsal of `eco/rehearsal.txt` in `build/rehearsal`, with `eco-rehearsal-signoff`, `eco-rehearsal-checks` and `eco-rehearsal-slacks`; `plan-rehearsal` writes the edit list from a final layout |
| `make views` | Hand-off views in `build/handoff` (GDS, LEF, Liberty at ss and ff, netlists, SPEF, SDC of both grades and of mode shift, scan chain order) |
| `make views-readback` | Reads the views back with the chip's tools and compares the models' port timing with the block's (`views-readback-selftest` shows it failing on broken views) |
| `make datasheet-figures` | Prints the integration notes' tables of pin loads, clock insertion and port times from the views, the read-back and the sign-off run |
| `make checks` | The project's own checks on the final layout: scan shift, known outputs after reset, hold-buffer area, clock gating, floorplan, SRAM input slew |
| `make cell-breakdown` | Added and resized cells by kind and stage, from synthesis to the final layout |
| `make power-breakdown` | The sign-off power table of a run by cell kind and unit, with data-buffer power by stage, net length and source (`POWER_TABLE`, `LAYOUT_DIR`, `RUN_NAME`; `power-breakdown-selftest` shows it failing on broken tables) |
| `make sram-clock-report` | SRAM clock pin arrivals and slews against their lanes' flops at ss and ff, on the final layout |
| `make check-lockstep`, `check-window-count` | The RTL against release 1.2 at every port, and the window's count in every case (each with a `-selftest` that must fail) |
| `make class-paths` | The worst setup path of each timing class at ss and the worst hold path at ff, on a sign-off run's parasitics (`CLASS_RUN`, `CLASS_SDC`) |
| `make signoff` | The database from a clean checkout, the sign-off runs of both grades (`SIGNOFF_ARGS=--record` records them), the project's own checks, the RTL checks, the views' read-back, the paths by class, and the metal-only rehearsal with its sign-off, own checks and slacks |

`build/` should be a link to a folder outside the checkout. `make signoff`
and `make ci` need the git history back to commit ad896ba, since
`make check-lockstep` takes release 1.2's RTL from it; a shallow clone or a
release archive fails that check, which names the missing commit.

The approved-cell list and its check are deliverables for the chip team.
`make cells` writes the list into `build/cells/approved.txt` with
`scripts/approved_cells.tcl`, and `make check-approved` checks every netlist
under `build/` against it. A netlist that the chip team writes is checked with
`tclsh scripts/check_approved.tcl build/cells/approved.txt -macro
sky130_sram_2kbyte_1rw1r_32x512_8 -macro senna_spm chip.v` (exit 0 when every
instance is on the list). The integration notes (`doc/integration.rst`,
section 11) give the details.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Reference model and self-checking testbench (locked) |
| `tests/` | Test inputs written for this project and planted faults |
| `constraints/` | SDC of modes func (both grades) and shift, and of the layout |
| `flow/` | Floorplan, pins, power grid, scan, placement and later stages |
| `scripts/` | Approved-cell list and its check (deliverables for the chip team), the project's own checks, the views' read-back |
| `eco/` | Edit list of the metal-only rehearsal, generated by `make plan-rehearsal` |
| `tools/` | Everything that names a particular tool |
| `signoff/` | Sign-off configurations of both grades, of the metal-only rehearsal and their common part, locked limits and open items |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run records, pictures and report excerpts |
