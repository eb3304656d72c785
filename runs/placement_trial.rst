=====================================
Run record: trial placement
=====================================

The whole design was placed on the designed floorplan twice, first at window
depth 24 (commit 823e56b) and then at the chosen depth of 32 (commit abfe66e),
with ``make synth place place-report``. Timing is at the slow corner (ss,
1.60 V, 100 C) with placement-estimated wires, scan flops, clock gates, 5%
derates and 0.4 ns setup uncertainty, and ideal clocks. The plan asks for a
worst slack no worse than -0.67 ns at this stage.

========================  ==============  ==============
Figure                    Depth 24        Depth 32
========================  ==============  ==============
Synthesized cells         26,024          29,148
Flops                     10,059          11,142
Utilization               45.1%           46.0%
Worst setup slack         +1.54 ns        +1.79 ns
Total negative slack      0               0
Worst hold slack (ideal)  +0.11 ns        +0.07 ns
Scan chains               8 x 1257-1258   8 x 1392-1393
Congested routing cells   8, 1 track      6, 1 track
========================  ==============  ==============

The worst path at depth 32 is the window compare, as planned (excerpt from
``reports/place_summary.rpt``)::

    Startpoint: u_window.compare_data[26]$_DFF_P_
    Endpoint: u_window.decide_match[7]$_DFF_PP0_
      2.75 ^ rebuffer6351/X (sky130_fd_sc_hd__buf_4)      fanout tree
      4.87 v _29253_/X (sky130_fd_sc_hd__or4_1)           cluster compare
     10.19 v _29398_/X (sky130_fd_sc_hd__maj3_2)          sharing count
     10.46   data arrival time
     12.25   data required time
      1.79   slack (MET)

The fanout of the 96 cluster bits to the 32 slot comparators takes 2.75 ns,
and the four full adders of the sharing count take another 4 ns. No RTL
change was needed at this stage. The congested routing cells lie beside the
ring node's counter banks, next to the north pins between SRAM columns 1 and
2. They are one track over in a global route estimate with the platform's
layer adjustment, and the route stage sets its own.

Two faults of the flow showed in these runs. Timing-driven placement put a
buffer between the two stages of the core reset synchronizer, so the
synchronizer nets are now kept from repair. The floorplan step resized cells
without the barred list and left 139 drive-0 cells (and2_0, o21ai_0, or2_0)
in the placed netlist, which the approved-list check found. The floorplan
hook now bars the cells before that step. Not checked at this stage: clock
tree, routing, hold at the fast corner, power and IR drop.
