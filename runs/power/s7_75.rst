Power breakdown, run S7
=======================

The sign-off power table build/signoff/senna_spm/power/instances.tsv holds 526,872 rows, which sum
to 46.504 mW. Its 8 SRAMs carry only what their Liberty view gives (0.026 mW each). Sign-off adds 8
mW for each SRAM on top of the table, so its block power is 110.504 mW and its macro power 64.209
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
SRAMs                               8     0.000      0.067       141.81   0.209    0.4%
----------------------------  -------  --------  ---------  -----------  ------  ------
clock tree, other buffers           1     0.001      0.000         0.00   0.001    0.0%
clock tree, builder stage 1         2     0.017      0.024         0.00   0.041    0.1%
clock tree, builder stage 2         1     0.013      0.011         0.00   0.024    0.1%
clock tree, builder stage 3         5     0.009      0.032         0.00   0.041    0.1%
clock tree, builder stage 4         7     0.015      0.101         0.00   0.116    0.2%
clock tree, builder stage 5         8     0.019      0.150         0.00   0.170    0.4%
clock tree, builder stage 6        14     0.032      0.174         0.00   0.206    0.4%
clock tree, builder stage 7        13     0.117      0.236         0.00   0.352    0.8%
clock tree, builder stage 8        23     0.200      0.360         0.00   0.560    1.2%
clock tree, builder stage 9        57     0.227      0.326         0.00   0.554    1.2%
clock tree, builder stage 10      134     0.605      1.165         0.00   1.770    3.8%
clock tree, builder stage 11      497     1.044      2.514         0.00   3.558    7.7%
clock tree, builder stage 12      723     0.604      1.970         0.00   2.574    5.5%
clock tree, builder stage 13      353     0.091      0.331         0.00   0.422    0.9%
clock gates                       163     0.527      0.185         0.00   0.712    1.5%
clock muxes                         1     0.002      0.003         0.00   0.005    0.0%
----------------------------  -------  --------  ---------  -----------  ------  ------
flip-flops                     11,327    12.888      3.078         0.13  15.967   34.3%
----------------------------  -------  --------  ---------  -----------  ------  ------
data buffers and inverters      6,986     1.838     13.496         0.03  15.334   33.0%
hold buffers                    1,541     0.291      0.138         0.00   0.430    0.9%
logic gates                    18,602     1.827      1.632         0.04   3.459    7.4%
tie cells                         206     0.000      0.000         0.00   0.000    0.0%
----------------------------  -------  --------  ---------  -----------  ------  ------
fill, taps, decap, diodes     486,200     0.000      0.000         0.00   0.000    0.0%
----------------------------  -------  --------  ---------  -----------  ------  ------
total                         526,872    20.367     25.995       142.03  46.504  100.0%
============================  =======  ========  =========  ===========  ======  ======

The rows add up to 46.504 mW, and the table sums to 46.504 mW. The block's own cells (all but the
SRAMs, fill, taps, decap and diodes) draw 46.295 mW, which is 11.105 mW of clock, 15.967 mW of
sequential and 19.223 mW of combinational cells.

2. Data buffers and inverters by stage
--------------------------------------

A data buffer or inverter is counted at the first stage whose DEF holds it, or at synthesis when the
synthesized netlist holds it. Its prefix is its name without the number. The stages added these:

==============  ==============  =====  ======  ======
Stage           Prefix          Cells  Total   Share
==============  ==============  =====  ======  ======
synthesis       _<n>_             494   0.733    4.8%
--------------  --------------  -----  ------  ------
placement       rebuffer        3,490  10.564   68.9%
placement       channel_buffer    440   1.420    9.3%
placement       load_slew         208   0.875    5.7%
placement       output            403   0.587    3.8%
placement       input             216   0.347    2.3%
placement       wire                3   0.008    0.1%
placement       max_cap             2   0.007    0.0%
placement       scan_enable       126   0.000    0.0%
placement       scan_in_buffer      8   0.000    0.0%
--------------  --------------  -----  ------  ------
clock tree      rebuffer          971   0.632    4.1%
clock tree      remap              32   0.016    0.1%
clock tree      spare_g000_inv      3   0.000    0.0%
clock tree      spare_g001_inv      3   0.000    0.0%
clock tree      spare_g002_inv      3   0.000    0.0%
clock tree      spare_g003_inv      3   0.000    0.0%
clock tree      spare_g004_inv      3   0.000    0.0%
clock tree      spare_g005_inv      3   0.000    0.0%
clock tree      spare_g006_inv      3   0.000    0.0%
clock tree      spare_g007_inv      3   0.000    0.0%
clock tree      spare_g008_inv      3   0.000    0.0%
clock tree      spare_g009_inv      3   0.000    0.0%
clock tree      spare_g010_inv      3   0.000    0.0%
clock tree      spare_g011_inv      3   0.000    0.0%
clock tree      spare_g012_inv      3   0.000    0.0%
clock tree      spare_g013_inv      3   0.000    0.0%
clock tree      spare_g014_inv      3   0.000    0.0%
clock tree      spare_g015_inv      3   0.000    0.0%
clock tree      spare_g016_inv      3   0.000    0.0%
clock tree      spare_g017_inv      3   0.000    0.0%
clock tree      spare_g018_inv      3   0.000    0.0%
clock tree      spare_g019_inv      3   0.000    0.0%
clock tree      spare_g020_inv      3   0.000    0.0%
clock tree      spare_g021_inv      3   0.000    0.0%
clock tree      spare_g022_inv      3   0.000    0.0%
clock tree      spare_g023_inv      3   0.000    0.0%
clock tree      spare_g024_inv      3   0.000    0.0%
clock tree      spare_g025_inv      3   0.000    0.0%
clock tree      spare_g026_inv      3   0.000    0.0%
clock tree      spare_g027_inv      3   0.000    0.0%
clock tree      spare_g028_inv      3   0.000    0.0%
clock tree      spare_g029_inv      3   0.000    0.0%
clock tree      spare_g030_inv      3   0.000    0.0%
clock tree      spare_g031_inv      3   0.000    0.0%
clock tree      spare_g032_inv      3   0.000    0.0%
clock tree      spare_g033_inv      3   0.000    0.0%
clock tree      spare_g034_inv      3   0.000    0.0%
clock tree      spare_g035_inv      3   0.000    0.0%
clock tree      spare_g036_inv      3   0.000    0.0%
clock tree      spare_g037_inv      3   0.000    0.0%
clock tree      spare_g038_inv      3   0.000    0.0%
clock tree      spare_g039_inv      3   0.000    0.0%
clock tree      spare_g040_inv      3   0.000    0.0%
clock tree      spare_g041_inv      3   0.000    0.0%
clock tree      spare_g042_inv      3   0.000    0.0%
clock tree      spare_g043_inv      3   0.000    0.0%
clock tree      spare_g044_inv      3   0.000    0.0%
clock tree      spare_g045_inv      3   0.000    0.0%
clock tree      spare_g046_inv      3   0.000    0.0%
clock tree      spare_g047_inv      3   0.000    0.0%
clock tree      spare_g048_inv      3   0.000    0.0%
clock tree      spare_g049_inv      3   0.000    0.0%
clock tree      spare_g050_inv      3   0.000    0.0%
clock tree      spare_g051_inv      3   0.000    0.0%
clock tree      spare_g052_inv      3   0.000    0.0%
clock tree      spare_g053_inv      3   0.000    0.0%
clock tree      spare_g054_inv      3   0.000    0.0%
clock tree      spare_g055_inv      3   0.000    0.0%
clock tree      spare_g056_inv      3   0.000    0.0%
clock tree      spare_g057_inv      3   0.000    0.0%
clock tree      spare_g058_inv      3   0.000    0.0%
clock tree      spare_g059_inv      3   0.000    0.0%
clock tree      spare_g060_inv      3   0.000    0.0%
clock tree      spare_g061_inv      3   0.000    0.0%
clock tree      spare_g062_inv      3   0.000    0.0%
clock tree      spare_g063_inv      3   0.000    0.0%
clock tree      spare_g064_inv      3   0.000    0.0%
clock tree      spare_g065_inv      3   0.000    0.0%
clock tree      spare_g066_inv      3   0.000    0.0%
clock tree      spare_g067_inv      3   0.000    0.0%
clock tree      spare_g068_inv      3   0.000    0.0%
clock tree      spare_g069_inv      3   0.000    0.0%
clock tree      spare_g070_inv      3   0.000    0.0%
clock tree      spare_g071_inv      3   0.000    0.0%
clock tree      spare_g072_inv      3   0.000    0.0%
clock tree      spare_g073_inv      3   0.000    0.0%
clock tree      spare_g074_inv      3   0.000    0.0%
clock tree      spare_g075_inv      3   0.000    0.0%
clock tree      spare_g076_inv      3   0.000    0.0%
clock tree      spare_g077_inv      3   0.000    0.0%
clock tree      spare_g078_inv      3   0.000    0.0%
clock tree      spare_g079_inv      3   0.000    0.0%
clock tree      spare_g080_inv      3   0.000    0.0%
clock tree      spare_g081_inv      3   0.000    0.0%
clock tree      spare_g082_inv      3   0.000    0.0%
clock tree      spare_g083_inv      3   0.000    0.0%
clock tree      spare_g084_inv      3   0.000    0.0%
clock tree      spare_g085_inv      3   0.000    0.0%
clock tree      spare_g086_inv      3   0.000    0.0%
clock tree      spare_g087_inv      3   0.000    0.0%
clock tree      spare_g088_inv      3   0.000    0.0%
clock tree      spare_g089_inv      3   0.000    0.0%
clock tree      spare_g090_inv      3   0.000    0.0%
clock tree      spare_g091_inv      3   0.000    0.0%
clock tree      spare_g092_inv      3   0.000    0.0%
clock tree      spare_g093_inv      3   0.000    0.0%
clock tree      spare_g094_inv      3   0.000    0.0%
clock tree      spare_g095_inv      3   0.000    0.0%
clock tree      spare_g096_inv      3   0.000    0.0%
clock tree      spare_g097_inv      3   0.000    0.0%
clock tree      spare_g098_inv      3   0.000    0.0%
clock tree      spare_g099_inv      3   0.000    0.0%
clock tree      spare_g100_inv      3   0.000    0.0%
clock tree      spare_g101_inv      3   0.000    0.0%
clock tree      spare_g102_inv      3   0.000    0.0%
clock tree      spare_g103_inv      3   0.000    0.0%
clock tree      spare_g104_inv      3   0.000    0.0%
clock tree      spare_g105_inv      3   0.000    0.0%
clock tree      spare_g106_inv      3   0.000    0.0%
clock tree      spare_g107_inv      3   0.000    0.0%
clock tree      spare_g108_inv      3   0.000    0.0%
clock tree      spare_g109_inv      3   0.000    0.0%
clock tree      spare_g110_inv      3   0.000    0.0%
clock tree      spare_g111_inv      3   0.000    0.0%
clock tree      spare_g112_inv      3   0.000    0.0%
clock tree      spare_g113_inv      3   0.000    0.0%
clock tree      spare_g114_inv      3   0.000    0.0%
clock tree      spare_g115_inv      3   0.000    0.0%
clock tree      spare_g116_inv      3   0.000    0.0%
clock tree      spare_g117_inv      3   0.000    0.0%
clock tree      spare_g118_inv      3   0.000    0.0%
clock tree      spare_g119_inv      3   0.000    0.0%
clock tree      spare_g120_inv      3   0.000    0.0%
clock tree      spare_g121_inv      3   0.000    0.0%
clock tree      spare_g122_inv      3   0.000    0.0%
clock tree      spare_g123_inv      3   0.000    0.0%
clock tree      spare_g124_inv      3   0.000    0.0%
clock tree      spare_g125_inv      3   0.000    0.0%
clock tree      spare_g126_inv      3   0.000    0.0%
clock tree      spare_g127_inv      3   0.000    0.0%
clock tree      spare_g128_inv      3   0.000    0.0%
clock tree      spare_g129_inv      3   0.000    0.0%
clock tree      spare_g130_inv      3   0.000    0.0%
clock tree      spare_g131_inv      3   0.000    0.0%
clock tree      spare_g132_inv      3   0.000    0.0%
clock tree      spare_g133_inv      3   0.000    0.0%
clock tree      spare_g134_inv      3   0.000    0.0%
clock tree      spare_g135_inv      3   0.000    0.0%
clock tree      spare_g136_inv      3   0.000    0.0%
clock tree      spare_g137_inv      3   0.000    0.0%
clock tree      spare_g138_inv      3   0.000    0.0%
clock tree      spare_g139_inv      3   0.000    0.0%
clock tree      spare_g140_inv      3   0.000    0.0%
clock tree      spare_g141_inv      3   0.000    0.0%
clock tree      spare_g142_inv      3   0.000    0.0%
clock tree      spare_g143_inv      3   0.000    0.0%
--------------  --------------  -----  ------  ------
global route    rebuffer           51   0.079    0.5%
global route    antbuf             84   0.063    0.4%
global route    antload             4   0.000    0.0%
global route    load_slew           1   0.000    0.0%
--------------  --------------  -----  ------  ------
detailed route  antbuf             17   0.003    0.0%
detailed route  antload             4   0.000    0.0%
--------------  --------------  -----  ------  ------
total                           6,986  15.334  100.0%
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
g_lane[0]           3,906  0.052      2.399  0.178         1.260         0.059   1.797   5.744   12.4%
g_lane[1]           3,790  0.059      2.179  0.231         1.483         0.038   1.418   5.409   11.6%
g_lane[2]           3,708  0.048      2.209  0.222         1.593         0.011   1.432   5.514   11.9%
g_lane[3]           3,832  0.051      2.345  0.220         2.222         0.001   1.559   6.398   13.8%
u_window           17,731  0.000      4.377  2.574         4.237         0.111   3.303  14.602   31.4%
u_ring and resets   3,468  0.000      1.094  0.019         0.015         0.005   0.847   1.981    4.3%
u_output            2,221  0.000      1.363  0.014         4.523         0.206   0.750   6.856   14.7%
ports               2,016  0.000      0.000  0.000         0.000         0.000   0.000   0.000    0.0%
-----------------  ------  -----  ---------  -----  ------------  ------------  ------  ------  ------
total              40,672  0.209     15.967  3.459        15.334         0.430  11.105  46.504  100.0%
=================  ======  =====  =========  =====  ============  ============  ======  ======  ======

4. Data buffers by net length
-----------------------------

The nets that data buffers drive are classed by the half-perimeter of the bounding box of their pins
in build/layout/final.def. Clock and hold buffers are left out. Fanout is the mean number of loads,
and per cell the mean power of one buffer:

===========  =======  ======  ======  ============  ======
Length, um   Buffers  Fanout  Total   Per cell, uW  Share
===========  =======  ======  ======  ============  ======
under 50         942     1.9   0.438          0.46    2.9%
50 to 200      2,432    10.0   2.427          1.00   15.8%
200 to 500     1,575     5.4   3.191          2.03   20.8%
500 to 1000    1,125     2.0   5.255          4.67   34.3%
over 1000        472     1.2   4.023          8.52   26.2%
no load          440     0.0   0.000          0.00    0.0%
-----------  -------  ------  ------  ------------  ------
total          6,986          15.334                100.0%
===========  =======  ======  ======  ============  ======

5. Data buffers by source
-------------------------

Each data buffer is traced back through buffers and inverters to the register, SRAM output, port or
gate that drives its chain. The bits of one bus form one group. From is the unit of the source, and
To the unit that takes the largest share of the group's buffer power. Of 222 groups, the 15 that
draw the most are:

===========================  ========  =========  =========  =======  ==========  ======  =====
Source                       Kind      From       To         Buffers  Length, um  Total   Share
===========================  ========  =========  =========  =======  ==========  ======  =====
u_window.compare_data[*]     register  u_window   u_window       340         238   1.578  10.3%
g_lane[0].u_lane.p5_data[*]  register  g_lane[0]  u_output       172         879   1.343   8.8%
pt3_in_data[*]               port      ports      g_lane[3]      129        1119   1.133   7.4%
u_window.out_data[*]         register  u_window   u_output       286         506   1.114   7.3%
u_window.input_data[*]       register  u_window   u_window       181         721   1.027   6.7%
g_lane[1].u_lane.p5_data[*]  register  g_lane[1]  u_output       143         872   0.947   6.2%
unnamed logic                logic     u_window   u_window       301         409   0.903   5.9%
pt2_in_data[*]               port      ports      g_lane[2]      129         689   0.653   4.3%
pt1_in_data[*]               port      ports      g_lane[1]      128         405   0.470   3.1%
g_lane[2].u_lane.p5_data[*]  register  g_lane[2]  u_output       129         521   0.429   2.8%
u_output.data_out[*]         register  u_output   u_output       263         106   0.423   2.8%
unnamed logic                logic     g_lane[3]  g_lane[3]      279         251   0.398   2.6%
unnamed logic                logic     g_lane[0]  g_lane[0]      246         362   0.386   2.5%
unnamed logic                logic     g_lane[1]  g_lane[1]      219         276   0.382   2.5%
u_window.decide_data[*]      register  u_window   u_window        90         251   0.352   2.3%
---------------------------  --------  ---------  ---------  -------  ----------  ------  -----
15 groups                                                      3,035              11.538  75.2%
===========================  ========  =========  =========  =======  ==========  ======  =====
