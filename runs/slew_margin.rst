==================================
Run record: slew after routing
==================================

The whole sign-off of the routed layout at commit 663891d (run R2) failed
one electrical item, in both modes at the slow corner::

    fail slew/func/ss_100C_1v60: 4 pins over; worst load_slew20254/A
         0.5303 ns (at most 0.5), rebuffer48/A 0.5289 ns (at most 0.5)

The limit is the design-wide 0.5 ns that the constraints set in place of the
SRAM view's 0.04 ns. The flow repairs slew after global routing against the
router's wire estimate, and the extraction with maximum RC gives a few
percent more slew on long nets. Two runs tried a slew margin on that repair,
each from the same netlist in a layout folder of its own
(``make finish LAYOUT_DIR=build/layout_eco``, then ``signoff run ...
-D layout=build/layout_eco --only slack,electrical``).

=============  ===========  =================================================
Slew margin    Pins over    Worst
=============  ===========  =================================================
none (R2)      4            load_slew20254/A 0.530 ns
10%            1            u_way0.u_macro/din0[27] of lane 2, 0.506 ns
20%            4            same SRAM pin 0.549 ns, antbuf4355/A 0.537 ns
=============  ===========  =================================================

Setup and hold passed in all three. A larger margin made it worse, because the
antenna repair that follows the slew repair adds buffers whose own nets are
not repaired again, and the SRAM data pin at the end of the 40 um port-0
channel stays on a long wire. A margin alone therefore does not close the
item, and the flow was left as it was in R2. The fix that follows is an ECO
stage on the routed database: slew repair after the antenna repair,
incremental global and detailed routing of the touched nets, and a stronger
driver for the SRAM port-0 data nets. The item stands in signoff/pending.
