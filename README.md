# Senna-SPM

Senna-SPM is the space-point and track duplicate-removal block of a barrel
strip-tracker trigger ASIC. It serves one phi sector: four point lanes, each
with a two-way bucket store of two 512x32 SRAMs, remove duplicate space points
in the overlap zones between sensor modules, and a track window of 32
candidates removes track candidates that share clusters with a better one of
the same trigger tower. A register ring node at 20 MHz holds the settings and
counters. The block is one flat level, `senna_spm`, built in sky130
(sky130_fd_sc_hd on an approved cell subset) at 75 MHz.

![Routed layout](runs/routed.png)

Release 1.2 is signed off (run S5, below). Its rule is now part of the
sources: rtl/ and tb/ hold release 1.2's RTL and testbench, and the next
layout is built from them. Each release is rebuilt from its own commit, as
the section on releases says.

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
applies the ECO from `eco/` and signs it off, and release 1.1 alone by
`make signoff-base` on that checkout. From the next commit on, the RTL
change is merged into `rtl/` and the testbench change into `tb/`, the
planted fault stands in `tests/faults/`, and `eco/` is gone.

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
commit 35850c3. Every later commit rebuilds it with `make signoff-layout`
and signs it off alone with `make signoff-base`, which on run S5's build
folder ended in `SIGNOFF PASS senna_spm: 30 passed` with the record group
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

Each figure comes from run S5 (release 1.2, commit 5d6444b) unless its
source says otherwise. Run S5 repeated every figure of run S4 (release 1.1)
but for the ECO's one cell. Runs are listed in `runs/runs.rst`, and
`runs/signoff.csv` holds the recorded figures of both configurations.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C | 75 MHz (13.333 ns) | setup slack +1.33 ns (func), +5.03 ns (shift) | S5 sign-off |
| Hold, every corner and mode | met | +0.091 ns (func), +0.090 ns (shift) at ff | S5 sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss (19 of 19) | S5 sign-off |
| SRAM input slew | at most 0.5 ns at ss | 0.460 ns worst | make checks (sram-slew), S5 |
| Cells | about 34,000 | 28,119 synthesized (release 1.1), 39,317 placed | S4 and S5 sign-off |
| Cell area | | 525,388 um2 (364,978 um2 synthesized, release 1.1) | S5 sign-off, runs/cell_breakdown.rst (S1) |
| Window depth | 16 to 32, nearest 34,000 cells | 32 (tower rate 2.34 MHz) | runs/window_depth.rst |
| Point throughput | 300 M points/s | 300.0 M/s | bench test=workload, S5 |
| Candidate throughput | 75 M candidates/s | 75.0 M/s | bench test=workload, S5 |
| Point latency | at most 7 cycles | 7 | bench test=workload, S5 |
| Candidate latency | at most depth + 6 | 37 (depth + 5) | bench test=workload, S5 |
| Outline | die 6.95 to 7.20 mm2, core 3.616 x 1.808 mm at 45% | die 3700 x 1893.12 um (7.005 mm2), core 3616.06 x 1803.36 um, 44.0% | S5 sign-off, make checks |
| Clock tree | about 8 levels, 3 ns at ss | not met: 12 to 15 cells, 4.35 ns mean at ss, skew 0.51 ns, port skew 0.27 ns, clock-pin slew 134.9 ps at tt | S5 sign-off, runs/clock_power.rst |
| Pins | inputs west, outputs east, same order; clocks and ring north | pass | make checks, S5 |
| Output registers | at the east end | every stream output within 200 um of its register (141 um worst) | make checks (output-registers), S5 |
| View read-back | model port times within 20 ps of the block | 14.9 ps worst (inputs at ss), outputs within 7.6 ps | make views-readback, S5 |
| Scan | 8 chains within 10% | 8 x 1392-1393 flops, shift simulation clean | make checks, S5 |
| Clock gating | every stage, slot and counter bank | 96.15% of flops gated | make checks, S5 |
| Approved cells | no off-list instance in any netlist | every netlist passes | make check-approved, S5 |
| Static IR drop | under 3% per rail | 0.039% (0.70 mV, SRAMs at 8 mW, estimate) | S5 sign-off |
| Hold buffers | under 8% of cell area | 2.69% | make checks, S5 |
| Cell power | at most 47.0 mW (clock + sequential + combinational) | 46.39 mW (clock 11.53, sequential 15.55, combinational 19.32) | S5 sign-off, goals group |
| Power | | 110.6 mW on the workload, typical corner, 64.2 mW of it in the SRAMs at 8 mW each (estimate) | S5 sign-off |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; all mutants killed, on the patched RTL | S5 sign-off |
| DRC, LVS, antennas | clean | clean | S5 sign-off |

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
| `make ci` | The test command: sign-off groups lock, design, bench, coverage and mutants, the model's hand-worked cases, synthesis, layout through placement, the approved-cell, floorplan and equivalence checks and the early sign-off run |
| `make synth` | Synthesis on the approved cells (`WINDOW_DEPTH=N` to try another depth) |
| `make place` | Floorplan, scan insertion, placement and stitching |
| `make cts route eco finish` | Clock tree, routing, the ECO stage on the routed layout, fill, GDS and parasitics |
| `make views` | Hand-off views in `build/handoff` (GDS, LEF, Liberty at ss and ff, netlists, SPEF, SDC, scan chain order) |
| `make views-readback` | Reads the views back with the chip's tools and compares the models' port timing with the block's (`views-readback-selftest` shows it failing on broken views) |
| `make datasheet-figures` | Prints the integration notes' tables of pin loads, clock insertion and port times from the views, the read-back and the sign-off run |
| `make checks` | The project's own checks on the final layout: scan shift, known outputs after reset, hold-buffer area, clock gating, floorplan, SRAM input slew |
| `make cell-breakdown` | Added and resized cells by kind and stage, from synthesis to the final layout |
| `make power-breakdown` | The sign-off power table of a run by cell kind and unit, with data-buffer power by stage, net length and source (`POWER_TABLE`, `LAYOUT_DIR`, `RUN_NAME`; `power-breakdown-selftest` shows it failing on broken tables) |
| `make sram-clock-report` | SRAM clock pin arrivals and slews against their lanes' flops at ss and ff, on the final layout |
| `make signoff` | The database from a clean checkout, its sign-off run (`SIGNOFF_ARGS=--record` records it), the project's own checks and the views' read-back |

`build/` should be a link to a folder outside the checkout.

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
| `constraints/` | SDC of modes func and shift |
| `flow/` | Floorplan, pins, power grid, scan, placement and later stages |
| `scripts/` | Approved-cell list and its check (deliverables for the chip team), the project's own checks, the views' read-back |
| `tools/` | Everything that names a particular tool |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run records, pictures and report excerpts |
