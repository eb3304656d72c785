# Senna-SPM

Senna-SPM is the space-point and track duplicate-removal block of a barrel
strip-tracker trigger ASIC. It serves one phi sector: four point lanes, each
with a two-way bucket store of two 512x32 SRAMs, remove duplicate space points
in the overlap zones between sensor modules, and a track window of 32
candidates removes track candidates that share clusters with a better one of
the same trigger tower. A register ring node at 20 MHz holds the settings and
counters. The block is one flat level, `senna_spm`, built in sky130
(sky130_fd_sc_hd on an approved cell subset) at 75 MHz.

![Placed layout](runs/placed.png)

The block is **not signed off**. It is placed on its designed floorplan; clock
tree, routing and the whole sign-off run are the next step. Open items stand
in `signoff/pending` and `tb/pending`.

## Targets and results

Each figure names the run record or report that gave it and the commit it was
measured at.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C | 75 MHz (13.333 ns) | WNS +1.79 ns at placement, ideal clocks | runs/placement_trial.rst, abfe66e |
| Hold at the fast corner | met | not measured yet (no clock tree) | |
| Cells | about 34,000 | 29,148 synthesized at depth 32 | runs/window_depth.rst, ef44bcd |
| Window depth | 16 to 32, nearest 34,000 cells | 32 | runs/window_depth.rst |
| Point throughput | 300 M points/s | see bench | |
| Candidate throughput | 75 M candidates/s | see bench | |
| Point latency | at most 7 cycles | 7 by design | doc/interface.rst |
| Candidate latency | at most depth + 6 | depth + 5 (37) by design | doc/interface.rst |
| Outline | about 2:1 at 45% start | 4020 x 1700 um die, 46.0% | runs/placement_trial.rst |
| Pins | inputs west, outputs east, same order; clocks and ring north | check passes | make check-floorplan |
| Scan | 8 chains within 10% | 8 x 1392-1393 flops | runs/placement_trial.rst |
| Approved cells | no off-list instance in any netlist | synthesized and placed netlists pass | make check-approved |
| Static IR drop | under 3% per rail | not measured yet | |
| Hold buffers | under 8% of cell area | not measured yet | |

## Use

The required tools are the sign-off command `signoff` (only `SIGNOFF PASS`
counts as signed off), OpenROAD-flow-scripts with the sky130A PDK and its
SRAM macros, Verilator, KLayout and tclsh with tcllib. Synthesis, layout,
simulation and equivalence run on the tools named in `tools/README.rst`,
which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off groups lock, design, bench and mutants, synthesis, layout through placement, the approved-cell, floorplan and equivalence checks and the early sign-off run |
| `make synth` | Synthesis on the approved cells (`WINDOW_DEPTH=N` to try another depth) |
| `make place` | Floorplan, scan insertion, placement and stitching |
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
