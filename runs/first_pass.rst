==========================================
Run record: first full pass to GDS
==========================================

The design at depth 32 (commit abfe66e with the back-end settings that
landed in 663891d) was taken through clock tree, routing, fill and GDS, and
the whole sign-off ran once on it (``signoff run signoff/senna_spm.toml -v``,
63 minutes). The testbench was not yet named in design.json, so every check
that runs it could not run. The main figures are listed below.

==================================  ======================
Figure                              First routed layout
==================================  ======================
Setup slack, func, ss 1.60 V 100 C  +2.13 ns
Setup slack, shift, ss              +9.46 ns
Hold slack, func and shift, ff      +0.10 ns
Clock latency, skew                 4.22 ns, 0.35 ns
Port skew                           0.18 ns
Placed cells (no fill or tap)       48,730
Cell area                           603,011 um2
Utilization (cells, taps, macros)   46.4%
Wire length, vias                   4.04 m, 404,832
Router violations, DRC, LVS         0, pass, pass
==================================  ======================

The report's failing items were these::

    ERROR bench        the design's bench needs "top" and "files"
    ERROR equiv        yosys exited with 1: final.v:184265: Cannot add cell
                       `\scan_enable_0' because a signal with the same name
                       was already created
    FAIL  parasitics   164 of 49372 loaded nets have no or partial
                       parasitics: scan_enable_0, scan_enable_0_0, ...
    FAIL  electrical   slew/func/ss_100C_1v60: 21 pins over; worst
                       rebuffer127/A 1.263 ns (at most 0.5)
    ERROR goals        this run measured no figure bench_point_rate_mps
    ERROR record       runs/signoff.csv has no row for senna_spm

The netlist and parasitics faults had one cause. The scan stitch named each
buffer of the scan enable tree and its output net alike, which a Verilog
reader refuses, so the sign-off netlist could not be read and those nets were
not annotated. The nets now take a name of their own (commit d85b297). The
slew misses sat on one long repair chain, and the back end now repairs slew
in both modes after the tree. The bench entry of design.json followed in
commit b0771a7. A later routed layout on the same RTL passed structure,
equivalence, the RTL comparison, electrical, parasitics, slack, clocks,
routing, antenna, grid, placement and LVS; crossings then failed only on the
two held-data entries, which were added to the configuration and pass.

Not run in this pass: gate-level simulation, coverage and mutants on the
routed netlist, power and IR drop, which need the bench. They are judged in
the run of runs/signoff_run2.rst.
