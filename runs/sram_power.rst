=====================================
Run record: SRAM power at sign-off
=====================================

The specification (section 5.3) assumes 8 mW for each SRAM, and the sign-off
limits add exactly that figure to each macro. In release 1.0 the sign-off
also read the kit's Liberty view of the SRAM, whose clock pins carry a
scalar internal power of 13.8 (the library's energy unit) on every rising
and falling edge of each port, whether the port is selected or not. On the
sign-off workload that gave 4.17 mW for each SRAM, so each counted 12.17 mW
and the eight SRAMs 97.35 mW of the block's 150.74 mW (run S3).

The 8 mW of the limits is the specification's estimate of the whole macro,
so the view's per-edge figure counted a second time. scripts/sram_views.tcl
now writes a third run-time copy of the view for sign-off, which leaves out
the six internal power groups and keeps every other line, and
signoff/senna_spm.toml names it under ``[[macro]]``. Each SRAM then counts
8.0 mW plus its 17.7 uW of leakage.

The groups power, ir, macros and slack were run on release 1.0's database
(run S3, commit 76420af) with the new view. Their figures against those of
run S3 are listed below.

===========================  ============  ============
Figure                       S3            S3, new view
===========================  ============  ============
Block power, mW              150.74        117.61
SRAM power, mW               97.35         64.21
Cell power, mW               53.40         53.40
IR drop, % (mV)              0.059 (1.06)  0.039 (0.70)
Setup, func ss, ns           +1.180        +1.180
Hold, shift ff, ns           +0.064        +0.064
===========================  ============  ============

The timing groups read the same arcs, so every slack is unchanged. The SRAM
power remains an estimate: the kit has no power model of the macro beyond
the scalar figures, and the 8 mW is the specification's.
