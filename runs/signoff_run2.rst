==========================================
Run record: R2, whole sign-off
==========================================

Run R2 rebuilt every stage from the RTL at commit 663891d (RTL frozen at
b0771a7) with ``make signoff-layout`` (synthesis to hand-off views in about
five minutes on eight threads) and ran the whole sign-off on the result with
``signoff run signoff/senna_spm.toml -v --record``. Every group of checks ran,
in both modes and at the slow, typical and fast corners. The report's group
lines were these::

    PASS  design       14 of 14      PASS  corners      12 of 12
    PASS  size          2 of 2       PASS  slack        48 of 48
    PASS  structure     6 of 6       PASS  gatesim      20 of 20
    PASS  bench        14 of 14      PASS  power         4 of 4
    PASS  coverage      3 of 3       PASS  exceptions    3 of 3
    PASS  equiv         6 of 6       PASS  clocks       13 of 13
    PASS  crossings     8 of 8       PASS  constrained  19 of 19
    PASS  grid          7 of 7       PASS  routing       6 of 6
    PASS  placement     4 of 4       PASS  sdc          21 of 21
    PASS  antenna       1 of 1       PASS  ir            2 of 2
    PASS  rtl           6 of 6       PASS  lvs          10 of 10
    PASS  mutants       2 of 2       PASS  drc           3 of 3
    PASS  macros        7 of 7       PASS  goals         4 of 4
    PASS  parasitics    3 of 3       FAIL  electrical   17 of 19
    SIGNOFF FAIL senna_spm (not signed off): 28 passed; failed: electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Some of the figures behind them::

    pass setup/func/ss_100C_1v60: 2.0215 ns, u_ring.u_settings.z_band[0] to
         g_lane[0].u_lane.u_store.p1_flag
    pass hold/func/ff_n40C_1v95: 0.10119 ns, u_window.g_slot[20].stored_data[2]
         to u_window.g_slot[22].stored_data[10]/SCD
    pass output_setup/func/ss_100C_1v60: 3.3138 ns, u_output.data_out[63] to
         pt0_out_data[63]
    pass lines: 100 %, 437 of 437; branches: 100 %, 138 of 138
    pass all: 30 of 30 caught; control: 20 of 20 caught
    pass total: 151 mW on the run test=workload, mode func, corner tt_025C_1v80
    pass drop/VDD: 0.0605 %, 1.09 mV; drop/VSS: 0.040944 %, 0.737 mV
    fail slew/func/ss_100C_1v60: 4 pins over; worst load_slew20254/A 0.5303 ns
         (at most 0.5), rebuffer48/A 0.5289 ns (at most 0.5)

The worst setup path runs from the working band setting to the bucket flag
register of P1, through the zone decode, the hash and the 512-to-1 flag
selection, as the plan expected. Hold at the fast corner is set by the scan
path between window slots, which the flow repairs with 0.1 ns in hand. The
one failing item is the slew of four pins, whose cause and the runs that
followed are in runs/slew_margin.rst. Its two rows were added to
signoff/pending while the run was going, so the verdict line reads FAIL
rather than OPEN. The run took 70 minutes, 57 of them in DRC, and wrote
runs/signoff.csv with ``--record``.

The IR drop is that of the block fed at all 59 of its met5 supply pins, as
the chip's straps will feed it, with 8 mW assumed for each SRAM, so it is an
estimate. The SRAM timing and power figures rest on a typical-only model and
are estimates too. The project's own checks on the same layout (``make
checks``) passed: scan shift through the eight chains, known control outputs
after reset on the RTL and the netlist, hold buffers at 1.64% of cell area,
96.15% of flops behind a clock gate, and the floorplan targets.
