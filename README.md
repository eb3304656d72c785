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

The block is **not signed off**. The whole sign-off run on the routed layout
(run R2, commit 663891d) passed every check but one: four pins at the slow
corner exceed the 0.5 ns slew limit by up to 30 ps. That item stands in
`signoff/pending`, and an ECO stage on the routed database is the next step.
The RTL is frozen at commit b0771a7: from there on an RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

Each figure names the run record or report that gave it; runs are listed in
`runs/runs.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C | 75 MHz (13.333 ns) | setup slack +2.02 ns (func), +5.35 ns (shift) | R2 sign-off |
| Hold, every corner and mode | met | +0.10 ns at ff, func and shift | R2 sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | 4 pins over 0.5 ns by up to 30 ps | R2, runs/slew_margin.rst |
| Cells | about 34,000 | 29,148 synthesized at depth 32 | runs/window_depth.rst |
| Window depth | 16 to 32, nearest 34,000 cells | 32 (tower rate 2.34 MHz) | runs/window_depth.rst |
| Point throughput | 300 M points/s | 300.0 M/s | bench test=workload, R2 |
| Candidate throughput | 75 M candidates/s | 75.0 M/s | bench test=workload, R2 |
| Point latency | at most 7 cycles | 7 | bench test=workload, R2 |
| Candidate latency | at most depth + 6 | 37 (depth + 5) | bench test=workload, R2 |
| Outline | about 2:1 at 45% start | 4020 x 1700 um die, 46.4% | R2 sign-off |
| Pins | inputs west, outputs east, same order; clocks and ring north | pass | make checks, R2 layout |
| Scan | 8 chains within 10% | 8 x 1392-1393 flops, shift simulation clean | make checks, R2 layout |
| Clock gating | every stage, slot and counter bank | 96.2% of flops gated | make checks, R2 layout |
| Approved cells | no off-list instance in any netlist | every netlist passes | make check-approved, R2 |
| Static IR drop | under 3% per rail | 0.06% VDD, 0.04% VSS (SRAMs at 8 mW, estimate) | R2 sign-off |
| Hold buffers | under 8% of cell area | 1.64% | make checks, R2 layout |
| Power | | 151 mW on the workload, typical corner (estimate) | R2 sign-off |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30/30 and 20/20 | R2 sign-off |
| DRC, LVS, antennas | clean | clean | R2 sign-off |

The SRAM macros have a typical-only timing model and no power model, so every
SRAM timing, power and IR figure is an estimate.

## Use

The required tools are the sign-off command `signoff` (only `SIGNOFF PASS`
counts as signed off), OpenROAD-flow-scripts with the sky130A PDK and its
SRAM macros, Verilator, KLayout and tclsh with tcllib. Synthesis, layout,
simulation and equivalence run on the tools named in `tools/README.rst`,
which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off groups lock, design, bench, coverage and mutants, synthesis, layout through placement, the approved-cell, floorplan and equivalence checks and the early sign-off run |
| `make synth` | Synthesis on the approved cells (`WINDOW_DEPTH=N` to try another depth) |
| `make place` | Floorplan, scan insertion, placement and stitching |
| `make cts route finish views` | Clock tree, routing, fill, GDS, parasitics and hand-off views in `build/handoff` |
| `make checks` | The project's own checks on the final layout: scan shift, known outputs after reset, hold-buffer area, clock gating, floorplan |
| `make signoff` | Every stage from a clean checkout to GDS, then the sign-off run and the project's own checks |

`build/` should be a link to a folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Reference model and self-checking testbench |
| `tests/cases/` | Test inputs written for this project |
| `constraints/` | SDC of modes func and shift |
| `flow/` | Floorplan, pins, power grid, scan, placement and later stages |
| `scripts/` | Approved-cell list and the project's own checks |
| `tools/` | Everything that names a particular tool |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, design review |
| `runs/` | Run records, pictures and report excerpts |
