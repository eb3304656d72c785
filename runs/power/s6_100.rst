Power breakdown, run S6, senna_spm-100
======================================

The sign-off power table build/signoff/senna_spm-100/power/instances.tsv holds 525,879 rows, which
sum to 59.883 mW. Its 8 SRAMs carry only what their Liberty view gives (0.028 mW each). Sign-off
adds 8 mW for each SRAM on top of the table, so its block power is 123.883 mW and its macro power
64.226 mW. Every figure below is in mW unless its column says otherwise, and every SRAM figure is an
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
SRAMs                               8     0.000      0.084       141.81   0.226    0.4%
----------------------------  -------  --------  ---------  -----------  ------  ------
clock tree, other buffers           4     0.006      0.000         0.00   0.006    0.0%
clock tree, builder stage 1         2     0.021      0.032         0.00   0.053    0.1%
clock tree, builder stage 2         1     0.018      0.014         0.00   0.032    0.1%
clock tree, builder stage 3         5     0.011      0.041         0.00   0.052    0.1%
clock tree, builder stage 4         7     0.019      0.136         0.00   0.155    0.3%
clock tree, builder stage 5         8     0.025      0.195         0.00   0.221    0.4%
clock tree, builder stage 6        14     0.040      0.228         0.00   0.268    0.4%
clock tree, builder stage 7        13     0.156      0.315         0.00   0.470    0.8%
clock tree, builder stage 8        23     0.267      0.475         0.00   0.742    1.2%
clock tree, builder stage 9        57     0.301      0.436         0.00   0.737    1.2%
clock tree, builder stage 10      134     0.784      1.498         0.00   2.282    3.8%
clock tree, builder stage 11      497     1.368      3.263         0.00   4.631    7.7%
clock tree, builder stage 12      723     0.777      2.539         0.00   3.316    5.5%
clock tree, builder stage 13      353     0.116      0.422         0.00   0.538    0.9%
clock gates                       163     0.695      0.244         0.00   0.939    1.6%
clock muxes                         1     0.002      0.003         0.00   0.005    0.0%
----------------------------  -------  --------  ---------  -----------  ------  ------
flip-flops                     11,183    16.668      3.946         0.12  20.614   34.4%
----------------------------  -------  --------  ---------  -----------  ------  ------
data buffers and inverters      6,479     2.338     17.249         0.03  19.587   32.7%
hold buffers                    1,451     0.353      0.162         0.00   0.515    0.9%
logic gates                    17,299     2.371      2.122         0.04   4.493    7.5%
tie cells                          62     0.000      0.000         0.00   0.000    0.0%
----------------------------  -------  --------  ---------  -----------  ------  ------
fill, taps, decap, diodes     487,392     0.000      0.000         0.00   0.000    0.0%
----------------------------  -------  --------  ---------  -----------  ------  ------
total                         525,879    26.335     33.405       142.02  59.883  100.0%
============================  =======  ========  =========  ===========  ======  ======

The rows add up to 59.883 mW, and the table sums to 59.883 mW. The block's own cells (all but the
SRAMs, fill, taps, decap and diodes) draw 59.657 mW, which is 14.447 mW of clock, 20.614 mW of
sequential and 24.595 mW of combinational cells.

2. Data buffers and inverters by stage
--------------------------------------

A data buffer or inverter is counted at the first stage whose DEF holds it, or at synthesis when the
synthesized netlist holds it. Its prefix is its name without the number. The stages added these:

==============  ==============  =====  ======  ======
Stage           Prefix          Cells  Total   Share
==============  ==============  =====  ======  ======
synthesis       _<n>_             494   0.984    5.0%
--------------  --------------  -----  ------  ------
placement       rebuffer        3,456  13.374   68.3%
placement       channel_buffer    440   1.872    9.6%
placement       load_slew         207   1.141    5.8%
placement       output            403   0.749    3.8%
placement       input             216   0.454    2.3%
placement       wire                3   0.011    0.1%
placement       max_cap             2   0.008    0.0%
placement       scan_enable       124   0.000    0.0%
placement       scan_in_buffer      8   0.000    0.0%
--------------  --------------  -----  ------  ------
clock tree      rebuffer          928   0.700    3.6%
clock tree      remap              39   0.019    0.1%
--------------  --------------  -----  ------  ------
global route    rebuffer           52   0.191    1.0%
global route    antbuf             82   0.076    0.4%
global route    load_slew           5   0.007    0.0%
global route    antload             4   0.000    0.0%
global route    remap               2   0.000    0.0%
--------------  --------------  -----  ------  ------
detailed route  antload             4   0.001    0.0%
detailed route  antbuf             10   0.000    0.0%
--------------  --------------  -----  ------  ------
total                           6,479  19.587  100.0%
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
g_lane[0]           3,887  0.058      3.095  0.232         1.612         0.055   2.336   7.387   12.3%
g_lane[1]           3,763  0.060      2.816  0.300         1.849         0.046   1.856   6.927   11.6%
g_lane[2]           3,691  0.051      2.861  0.291         2.003         0.019   1.864   7.088   11.8%
g_lane[3]           3,820  0.057      3.033  0.287         2.832         0.002   2.046   8.256   13.8%
u_window           17,690  0.000      5.648  3.338         5.504         0.143   4.272  18.906   31.6%
u_ring and resets   3,437  0.000      1.418  0.026         0.020         0.005   1.101   2.570    4.3%
u_output            2,199  0.000      1.743  0.019         5.768         0.246   0.972   8.748   14.6%
-----------------  ------  -----  ---------  -----  ------------  ------------  ------  ------  ------
total              38,487  0.226     20.614  4.493        19.587         0.515  14.447  59.883  100.0%
=================  ======  =====  =========  =====  ============  ============  ======  ======  ======

4. Data buffers by net length
-----------------------------

The nets that data buffers drive are classed by the half-perimeter of the bounding box of their pins
in build/layout/final.def. Clock and hold buffers are left out. Fanout is the mean number of loads,
and per cell the mean power of one buffer:

===========  =======  ======  ======  ============  ======
Length, um   Buffers  Fanout  Total   Per cell, uW  Share
===========  =======  ======  ======  ============  ======
under 50         883     2.0   0.514          0.58    2.6%
50 to 200      2,412    10.0   2.993          1.24   15.3%
200 to 500     1,573     5.5   4.132          2.63   21.1%
500 to 1000    1,128     2.0   6.781          6.01   34.6%
over 1000        475     1.2   5.166         10.88   26.4%
no load            8     0.0   0.001          0.08    0.0%
-----------  -------  ------  ------  ------------  ------
total          6,479          19.587                100.0%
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
u_window.compare_data[*]     register  u_window   u_window       335         241   2.068  10.6%
g_lane[0].u_lane.p5_data[*]  register  g_lane[0]  u_output       172         879   1.705   8.7%
pt3_in_data[*]               port      ports      g_lane[3]      128        1126   1.461   7.5%
u_window.out_data[*]         register  u_window   u_output       282         513   1.424   7.3%
u_window.input_data[*]       register  u_window   u_window       180         726   1.333   6.8%
g_lane[1].u_lane.p5_data[*]  register  g_lane[1]  u_output       143         872   1.201   6.1%
unnamed logic                logic     u_window   u_window       303         412   1.167   6.0%
pt2_in_data[*]               port      ports      g_lane[2]      129         689   0.832   4.2%
pt1_in_data[*]               port      ports      g_lane[1]      126         402   0.590   3.0%
g_lane[2].u_lane.p5_data[*]  register  g_lane[2]  u_output       129         521   0.549   2.8%
u_output.data_out[*]         register  u_output   u_output       264         105   0.542   2.8%
unnamed logic                logic     g_lane[3]  g_lane[3]      284         247   0.506   2.6%
unnamed logic                logic     g_lane[0]  g_lane[0]      245         364   0.486   2.5%
unnamed logic                logic     g_lane[1]  g_lane[1]      217         279   0.481   2.5%
unnamed logic                logic     g_lane[2]  g_lane[2]      198         268   0.453   2.3%
---------------------------  --------  ---------  ---------  -------  ----------  ------  -----
15 groups                                                      3,135              14.799  75.6%
===========================  ========  =========  =========  =======  ==========  ======  =====
