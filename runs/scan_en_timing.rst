=====================================================
Timing of scan_en in mode shift: runs Q1 to Q3 and S8
=====================================================

1 Cause
=======

Up to release 2.1, mode func held ``scan_en`` at 0 and mode shift held it
at 1, and the layout constraints cut its setup. So no mode timed its change
between shift and capture, and no timing model had a setup arc on it, while
the design review (H1, H3), the specification (section 6.3) and the README
said that the shift scenes timed it. The net runs from the west-edge pin to
11,183 scan enables and 163 clock-gate test enables, and in run G0 it had
missed a 5.3 ns budget at 10.0 ns by 1.71 ns.

From commit 8b5661b, ``constraints/shift.sdc`` gives ``scan_en`` no case
value. It takes the 20 ns input budget of every input of mode shift, and its
paths into the scan enables and the test enables are timed at 40 ns in the
flow's shift scenes, in the shift sign-off and in the models of mode shift.
The scan flops' data pins were timed in mode shift before, since the timer
does not drop them when ``scan_en`` is held at 1, so capture brings no new
check there.

2 Runs
======

Every run used 8 threads. Slacks are sign-off's, in ns; setup is at ss and
hold at ff.

=====  ==========  ===============================  =========  =========  =========  =========  ==========
Run    Commit      Layout and sign-off groups       Setup      Setup      Hold       Hold       Result
                                                    func 75    shift      func       shift
=====  ==========  ===============================  =========  =========  =========  =========  ==========
Q1     8b5661b     release 2.1's layout (run S7);   +3.596     +4.647     +0.081     +0.081     all pass
                   timing, clocks, sdc,                        (scan_en)
                   constrained, exceptions
Q2     8b5661b     new layout; timing, clocks,      +3.602     +5.312     +0.081     +0.064     electrical
                   goals, power                                                                 fails
Q3     9cffdf9     new layout; whole sign-off at    +3.603     +5.443     +0.081     +0.081     all pass
                   75 MHz                                                                       but record
=====  ==========  ===============================  =========  =========  =========  =========  ==========

Run Q1 read release 2.1's final DEF with the new file. Every group passed.
The worst setup of mode shift moved to ``scan_en``: +4.647 ns at ss into a
scan enable of the output register (``u_output.data_out[193]``), where it
arrived 13.9 ns after the pin through 23 cells, +11.484 ns at typical and
+14.461 ns at ff. The port skew of mode shift counted all 11,183 registers
as port registers and read 0.295 ns against its limit of 1.2 ns. So the
released layout met the new check as it stood.

The flow reads every constraint file at each stage, so a layout built from
commit 8b5661b differs from release 2.1's. In run Q2 the clock tree was the
same (1,836 clock cells), but the repair behind the tree, which sizes every
cell for slack and area, removed 1,009 and inserted 1,063 buffers, against
817 and 978 in run S7. It improved the ``scan_en`` tree, whose setup time
at the pin fell to 2.59 ns at ss in the shift model, and it folded
``pt0_in_valid``'s inverter into the nand2 that it drove (``remap1096``), so
that port met logic with no buffer and sign-off's electrical group failed::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: pt0_in_valid

Cell power at 75 MHz was 46.27 mW, and the views' read-back passed with
1,734 port times in mode shift, two more than before, the setup and hold of
``scan_en``.

Commit 9cffdf9 adds ``flow/port_buffers.tcl``: after each repair that can
fold a port's buffer (behind the tree, at global routing and in the ECO
stage), a switching port whose net reaches any cell but a buffer, inverter
or diode gets a buf_4 right behind its driver. In run Q3 the tree stage
inserted three (``pt0_in_valid``, ``pt0_in_data[15]`` and ``scan_out[5]``)
and global routing none. Every group of the 75 MHz sign-off passed but
record, which held the figures to release 2.1's rows of runs/signoff.csv
and failed on the two that the new constraints change: 10 exceptions
against 11 (the case value on ``scan_en`` is gone) and 64,061 timed
endpoints against 52,715 (the scan and test enables)::

    SIGNOFF FAIL senna_spm (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

Run S8 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 9cffdf9 with an empty build folder, which builds release 2.2. Its
record is runs/signoff_s8.rst, and release 2.2's release run, run S9, is
recorded in runs/signoff_s9.rst.
