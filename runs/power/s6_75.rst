Power breakdown, run S6, senna_spm
==================================

The sign-off power table build/signoff/senna_spm/power/instances.tsv holds 525,879 rows, which sum
to 46.537 mW. Its 8 SRAMs carry only what their Liberty view gives (0.026 mW each). Sign-off adds 8
mW for each SRAM on top of the table, so its block power is 110.537 mW and its macro power 64.208
mW. Every figure below is in mW unless its column says otherwise, and every SRAM figure is an
estimate.

1. Power by kind
----------------

Clock cells are found by tracing back from the clock pins of the registers, clock gates and SRAMs.
The levels of the own clock tree are known by the names that its script gives, and the tree
builder's cells by their stage, counted in clock cells from the clock pin. Every other buffer or
inverter is a data buffer unless it is a hold buffer. The power of each kind is given below.

============================  =======  ========  =========  ===========  ======  ======
Kind                          Cells    Internal  Switching  Leakage, uW  Total   Share
============================  =======  ========  =========  ===========  ======  ======
SRAMs                               8     0.000      0.066       141.81   0.208    0.4%
----------------------------  -------  --------  ---------  -----------  ------  ------
clock tree, other buffers           4     0.005      0.000         0.00   0.005    0.0%
clock tree, builder stage 1         2     0.017      0.024         0.00   0.041    0.1%
clock tree, builder stage 2         1     0.013      0.011         0.00   0.024    0.1%
clock tree, builder stage 3         5     0.009      0.032         0.00   0.041    0.1%
clock tree, builder stage 4         7     0.015      0.103         0.00   0.118    0.3%
clock tree, builder stage 5         8     0.019      0.147         0.00   0.167    0.4%
clock tree, builder stage 6        14     0.032      0.176         0.00   0.208    0.4%
clock tree, builder stage 7        13     0.117      0.236         0.00   0.353    0.8%
clock tree, builder stage 8        23     0.200      0.356         0.00   0.556    1.2%
clock tree, builder stage 9        57     0.227      0.329         0.00   0.557    1.2%
clock tree, builder stage 10      134     0.605      1.154         0.00   1.758    3.8%
clock tree, builder stage 11      497     1.044      2.510         0.00   3.554    7.6%
clock tree, builder stage 12      723     0.604      1.968         0.00   2.572    5.5%
clock tree, builder stage 13      353     0.091      0.330         0.00   0.421    0.9%
clock gates                       163     0.527      0.185         0.00   0.712    1.5%
clock muxes                         1     0.002      0.003         0.00   0.005    0.0%
----------------------------  -------  --------  ---------  -----------  ------  ------
flip-flops                     11,183    12.911      3.090         0.12  16.000   34.4%
----------------------------  -------  --------  ---------  -----------  ------  ------
data buffers and inverters      6,479     1.829     13.494         0.03  15.323   32.9%
hold buffers                    1,451     0.276      0.127         0.00   0.403    0.9%
logic gates                    17,299     1.852      1.659         0.04   3.511    7.5%
tie cells                          62     0.000      0.000         0.00   0.000    0.0%
----------------------------  -------  --------  ---------  -----------  ------  ------
fill, taps, decap, diodes     487,392     0.000      0.000         0.00   0.000    0.0%
----------------------------  -------  --------  ---------  -----------  ------  ------
total                         525,879    20.394     26.001       142.02  46.537  100.0%
============================  =======  ========  =========  ===========  ======  ======

The rows add up to 46.537 mW, and the table sums to 46.537 mW. The block's own cells (all but the
SRAMs, fill, taps, decap and diodes) draw 46.329 mW, which is 11.091 mW of clock, 16.000 mW of
sequential and 19.238 mW of combinational cells.

2. Data buffers and inverters by stage
--------------------------------------

A data buffer or inverter is counted at the first stage whose DEF holds it, or at synthesis when the
synthesized netlist holds it. Its prefix is its name without the number. The stages added these:

==============  ==============  =====  ======  ======
Stage           Prefix          Cells  Total   Share
==============  ==============  =====  ======  ======
synthesis       _<n>_             494   0.769    5.0%
--------------  --------------  -----  ------  ------
placement       rebuffer        3,456  10.463   68.3%
placement       channel_buffer    440   1.466    9.6%
placement       load_slew         207   0.893    5.8%
placement       output            403   0.586    3.8%
placement       input             216   0.355    2.3%
placement       wire                3   0.008    0.1%
placement       max_cap             2   0.006    0.0%
placement       scan_enable       124   0.000    0.0%
placement       scan_in_buffer      8   0.000    0.0%
--------------  --------------  -----  ------  ------
clock tree      rebuffer          928   0.547    3.6%
clock tree      remap              39   0.015    0.1%
--------------  --------------  -----  ------  ------
global route    rebuffer           52   0.148    1.0%
global route    antbuf             82   0.059    0.4%
global route    load_slew           5   0.006    0.0%
global route    antload             4   0.000    0.0%
global route    remap               2   0.000    0.0%
--------------  --------------  -----  ------  ------
detailed route  antload             4   0.000    0.0%
detailed route  antbuf             10   0.000    0.0%
--------------  --------------  -----  ------  ------
total                           6,479  15.323  100.0%
==============  ==============  =====  ======  ======

No data buffer or inverter of the final layout was added at ECO or finish.

3. Power by unit
----------------

A cell with a hierarchical name belongs to its unit. A flat-named cell is shared among the units of
the hierarchical cells that it drives, one share for each load pin, and a flat-named load (a buffer
or gate) passes its share on in its own proportions. A flat-named cell whose loads reach no
hierarchical cell takes the units of its drivers in the same way, and one that reaches neither is
counted under ports. A clock tree cell is shared by the number of register and SRAM clock pins below
it, through the clock gates. The ring node, its clock mux and the two reset synchronizers form one
unit.

Cells counts each cell once, in the unit of its largest share. Clock holds the clock tree, the clock
gates and the clock mux. Fill, taps, decap and diodes are left out. The units draw these:

=================  ======  =====  =========  =====  ============  ============  ======  ======  ======
Unit               Cells   SRAMs  Registers  Logic  Data buffers  Hold buffers  Clock   Total   Share
=================  ======  =====  =========  =====  ============  ============  ======  ======  ======
g_lane[0]           3,887  0.053      2.400  0.181         1.262         0.043   1.791   5.731   12.3%
g_lane[1]           3,763  0.055      2.182  0.235         1.447         0.036   1.418   5.373   11.5%
g_lane[2]           3,691  0.047      2.217  0.228         1.568         0.015   1.426   5.501   11.8%
g_lane[3]           3,820  0.052      2.352  0.224         2.217         0.001   1.562   6.409   13.8%
u_window           17,690  0.000      4.392  2.607         4.298         0.112   3.297  14.706   31.6%
u_ring and resets   3,437  0.000      1.095  0.020         0.015         0.004   0.847   1.981    4.3%
u_output            2,199  0.000      1.363  0.015         4.516         0.192   0.750   6.836   14.7%
-----------------  ------  -----  ---------  -----  ------------  ------------  ------  ------  ------
total              38,487  0.208     16.000  3.511        15.323         0.403  11.091  46.537  100.0%
=================  ======  =====  =========  =====  ============  ============  ======  ======  ======

4. Data buffers by net length
-----------------------------

The nets that data buffers drive are classed by the half-perimeter of the bounding box of their pins
in build/layout/final.def. Clock and hold buffers are left out. Fanout is the mean number of loads,
and per cell the mean power of one buffer:

===========  =======  ======  ======  ============  ======
Length, um   Buffers  Fanout  Total   Per cell, uW  Share
===========  =======  ======  ======  ============  ======
under 50         883     2.0   0.402          0.46    2.6%
50 to 200      2,412    10.0   2.341          0.97   15.3%
200 to 500     1,573     5.5   3.226          2.05   21.1%
500 to 1000    1,128     2.0   5.308          4.71   34.6%
over 1000        475     1.2   4.045          8.52   26.4%
no load            8     0.0   0.001          0.06    0.0%
-----------  -------  ------  ------  ------------  ------
total          6,479          15.323                100.0%
===========  =======  ======  ======  ============  ======

5. Data buffers by source
-------------------------

Each data buffer is traced back through buffers and inverters to the register, SRAM output, port or
gate that drives its chain. The bits of one bus form one group. From is the unit of the source, and
To the unit that takes the largest share of the group's buffer power. Of 221 groups, the 15 that
draw the most are:

===========================  ========  =========  =========  =======  ==========  ======  =====
Source                       Kind      From       To         Buffers  Length, um  Total   Share
===========================  ========  =========  =========  =======  ==========  ======  =====
u_window.compare_data[*]     register  u_window   u_window       335         241   1.619  10.6%
g_lane[0].u_lane.p5_data[*]  register  g_lane[0]  u_output       172         879   1.335   8.7%
pt3_in_data[*]               port      ports      g_lane[3]      128        1126   1.144   7.5%
u_window.out_data[*]         register  u_window   u_output       282         513   1.115   7.3%
u_window.input_data[*]       register  u_window   u_window       180         726   1.044   6.8%
g_lane[1].u_lane.p5_data[*]  register  g_lane[1]  u_output       143         872   0.940   6.1%
unnamed logic                logic     u_window   u_window       303         412   0.911   5.9%
pt2_in_data[*]               port      ports      g_lane[2]      129         689   0.651   4.3%
pt1_in_data[*]               port      ports      g_lane[1]      126         402   0.462   3.0%
g_lane[2].u_lane.p5_data[*]  register  g_lane[2]  u_output       129         521   0.430   2.8%
u_output.data_out[*]         register  u_output   u_output       264         105   0.424   2.8%
unnamed logic                logic     g_lane[3]  g_lane[3]      284         247   0.396   2.6%
unnamed logic                logic     g_lane[0]  g_lane[0]      245         364   0.380   2.5%
unnamed logic                logic     g_lane[1]  g_lane[1]      217         279   0.377   2.5%
unnamed logic                logic     g_lane[2]  g_lane[2]      198         268   0.355   2.3%
---------------------------  --------  ---------  ---------  -------  ----------  ------  -----
15 groups                                                      3,135              11.584  75.6%
===========================  ========  =========  =========  =======  ==========  ======  =====
