Release 1.0 baseline
====================

The release 1.1 plan (Bouar-SRR architecture, "Release 1.1: area and power
recovery") starts from figures of the release 1.0 database. The tables below
are taken from the build of run R4, ``make signoff SIGNOFF_ARGS=--record``
from a clean clone of 3d41f6f. That commit differs from f6febf5 (release 1.0)
only in records, documents and the CI thread budget, and R4 reproduced R3.
``make cell-classes`` on R4's routed block gives R3's count in every class of
``runs/cells.rst`` (61,957 standard cells, 3,096 hold buffers, 3,695 repair
buffers, 814 clock tree cells).

A rebuild from a clean clone of f6febf5 (run B1) was stopped in detailed
routing, so its ECO stage, cell classes and sign-off power were not run. Its
floorplan, placed and clock tree databases are equal to R4's byte for byte,
and its synthesized netlist differs only in the source paths of its
attributes.

Each table is the output of a script in ``scripts/`` (``make baseline``), run on R4's
build with the paths in the environment variables that the script names, so
the same scripts serve the release 1.1 database. Each script stops with an
error when a file, a report section or a class that it counts is missing. The
routed tables read ``eco/6_final.odb`` with the flow's ``eco/6_final.spef``
(every loaded net annotated), the functional constraints and propagated
clocks, in one OpenROAD session per corner.

Hold buffers by endpoint
------------------------

``scripts/baseline_hold.tcl`` at SS, TT and FF, tabulated by
``scripts/baseline_ports.py``, run R4. Each hold buffer is counted to the
endpoint at the end of its chain, as ``make cell-classes`` counts it, with
SRAM, crossing and scan endpoints first. A buffer on a register data input
goes to an interface when the paths from that interface's input ports pass
through it.

================================================  ============
endpoint class                                    hold buffers
================================================  ============
register data inputs, cw_* port registers                  185
register data inputs, chan_* port registers                507
register data inputs, grid_* port registers                154
register data inputs, echo_tready port registers             1
register data inputs, APB port registers                     0
register data inputs, other registers                      702
scan inputs                                               1420
SRAM inputs                                                 96
crossings                                                   31
total                                                     3096
================================================  ============

Port registers are the registers on the paths of each group of ports. The
offset is a register's rising clock arrival, midway between early and late,
less that of the reference register that the functional constraints choose
at that corner, which is the register nearest the mean arrival
(``u_seq.beat_x_i[5]`` at SS, ``u_dft.u_twiddle.base_quarter[9]`` at TT,
``gen_lane[0].u_lane.high_i_3[4]`` at FF, each within 0.1 ps of the mean, and
pclk's own for the APB registers). A positive offset is a later clock.

===========  ======  ========  =========  ============  ======================  ======================  ======================
ports        side    clock     registers  hold buffers  SS min / mean / max ps  TT min / mean / max ps  FF min / mean / max ps
===========  ======  ========  =========  ============  ======================  ======================  ======================
cw_*         input   clk_core         67           185      -5.0 / -1.4 / +0.9    +7.7 / +11.5 / +13.8   +17.4 / +21.4 / +23.9
chan_*       input   clk_core        278           507   -18.5 / -10.0 / +16.5    -12.6 / +1.2 / +19.1    -12.8 / +9.4 / +21.3
grid_*       input   clk_core         99           154   -15.9 / +12.5 / +25.4    -8.5 / +14.7 / +31.9    -3.3 / +16.6 / +37.4
echo_tready  input   clk_core          1             1      -4.9 / -4.9 / -4.9      -7.5 / -7.5 / -7.5      -8.9 / -8.9 / -8.9
APB          input   pclk             96             0      -4.8 / -0.7 / +4.9      -4.3 / -0.6 / +4.9      -4.3 / -0.6 / +5.1
cw_tready    output  clk_core          1             -      -0.4 / -0.4 / -0.4   +12.5 / +12.5 / +12.5   +22.6 / +22.6 / +22.6
chan_tready  output  clk_core          1             -   -14.3 / -14.3 / -14.3      -1.8 / -1.8 / -1.8      +7.4 / +7.4 / +7.4
grid_tready  output  clk_core          1             -   -15.3 / -15.3 / -15.3      -7.9 / -7.9 / -7.9      -2.7 / -2.7 / -2.7
echo_*       output  clk_core        100             -    -15.7 / +2.9 / +17.5    -13.7 / +0.3 / +14.8    -12.7 / -1.6 / +13.0
APB          output  pclk             35             -      -4.3 / -0.7 / +4.9      -3.9 / -0.5 / +4.9      -4.0 / -0.5 / +5.1
===========  ======  ========  =========  ============  ======================  ======================  ======================

The input port registers hold 847 of the 1,549 buffers on register data
inputs. Inputs have a minimum delay of 0 from the reference, so a port
register that clocks later than the reference takes its hold from the pin
path. The codeword registers lie within 5 ps of the reference at SS and 17 to
24 ps after it at FF, and the grid registers reach 37.4 ps at FF, the
port-skew figure of R3. The output registers carry no count, since the buffers on their
data inputs serve internal paths.

Repaired nets by kind
---------------------

``scripts/baseline_repair.tcl`` on the routed block, run R4. A repaired net
is a driver with every sink that its repair buffers (``place*`` and
``wire*``), and any setup buffers behind them, reach. Its kind follows the
register or port that drives it, through buffers and inverters, and the
stall and reset kinds also take a gate that has one such input. HPWL spans
the driver and the final sinks, and the routed length adds up the detailed
routes of every part of the net.

======================  ====  =======  ===========  ============  ===============
kind                    nets  buffers  mean fanout  mean HPWL um  longest HPWL um
======================  ====  =======  ===========  ============  ===============
scan_en                    1      144       6241.0         440.5            440.5
stall fanout               6       13         10.7         153.0            306.1
resets                     3       21        101.7         270.8            376.8
X to lanes               115      372         70.7          51.5             78.9
H word                   114      198         67.2          49.7             74.9
Y east                    29       29          1.1          83.2            122.2
other, u_dft.u_bfly      777      991         12.4          13.6            132.8
other, removal lanes     305      454         19.1          21.8             73.7
other, u_chan            276      291          5.9          31.5            214.7
other, u_dft.u_twiddle   172      199         12.2          41.6            200.2
other, u_seq             150      193         19.9          93.5            230.5
other, u_dft.u_twmul     100      157         17.3          27.2             53.4
other, u_dft.u_pass      122      143         20.7          40.5            235.6
other, u_dft.g_port[0]    97      105          4.8          26.3            102.0
other, u_dft.u_sched      87      101         17.6          23.1            172.4
other, u_mapper           52       62         44.8          31.7             90.4
other, u_dft.g_port[1]    55       61          6.1          11.0             61.9
other, u_dft.u_unload     41       59         23.3          30.7            104.2
other, u_apb              32       35          6.2          60.5            183.5
other, u_grid              9       29         89.7          58.0            189.6
other, input ports        16       16          6.4         195.9            249.0
other, u_core_regs         6        8         42.7          34.6             55.9
other, u_echo              6        6         15.2           9.1             14.6
clock nets                 4        4          5.0         165.6            169.1
other, u_dft               2        2         24.5          44.0             62.3
other, u_dft.u_load        1        2         25.0          87.3             87.3
total                   2578     3695
======================  ====  =======  ===========  ============  ===============

=============================  ===================  =================================  =======  =========  ======  =======
net                            kind                 origin                             HPWL um  routed um  fanout  buffers
=============================  ===================  =================================  =======  =========  ======  =======
net490                         scan_en              port scan_en                         440.5     7510.8    6241      144
_006100_                       other, u_dft.u_bfly  u_dft.u_bfly.sum_first$_DFF_P_        69.1      634.8     529       19
u_seq.beat_end[0]              other, u_seq         u_seq.phase[0]$_SDFFE_PP0P_          103.3      718.4     834       15
_016569_                       resets               _064406_                             376.8     1076.5     151       12
_020297_                       other, u_dft.u_bfly  u_dft.u_bfly.sum_first$_DFF_P_        69.4      423.2     260       11
_000429_                       other, u_dft.u_bfly  u_dft.u_bfly.h_load$_SDFF_PP0_       111.0      627.4     419       10
_000432_                       other, u_dft.u_bfly  u_dft.u_bfly.sum_valid$_SDFF_PP0_     71.4      508.0     327       10
_016570_                       resets               _064406_                             330.1      682.4      85        8
u_seq.gen_lane[2].position[1]  other, u_seq         u_seq.phase[1]$_SDFFE_PP0P_           92.5      409.7     348        7
_004268_                       X to lanes           u_seq.beat_x_q[32]$_DFF_P_            54.7      117.9      76        7
=============================  ===================  =================================  =======  =========  ======  =======

scan_en is the one large net, 144 buffers over 6,241 pins. The long nets of
the data flow explain little: each of the sequencer's per-lane X and H beat
registers fans out to about 70 partial-product gates inside its own lane, so
those 570 buffers sit on nets of about 50 um, and the stall nets take 13. Of
the channel store's 291, 260 sit on the 257 write word nets, each of which
drives the write data pins of both banks. Most of the rest are short nets of high
fanout inside the butterflies and the lanes. The placed block of R4 (and of
B1) already holds 3,692 of the 3,695 repair buffers.

Setup slack by unit
-------------------

``scripts/baseline_slack.tcl`` at SS, run R4. After placement it reads
``base/3_place.odb`` with placement parasitics and the flow's constraints as
the flow reads them (``flow/srr.sdc``, ideal clocks, scan_en free). After the
ECO it reads the routed block as above. Scan enable and scan data pins and the
lockup latch are left out, since only shift mode uses their paths. Units are
named by instance: ``u_dft.u_bfly`` is the butterflies, ``u_dft.u_twmul`` the
twiddle multiply, ``u_dft.g_port[0]`` and ``[1]`` the buffer access ports,
``u_dft.u_b0`` to ``u_b3`` the working buffer macros' pins.

After placement (``3_place.odb``, 24 endpoints without a path left out):

===============  =========  ========  =======  ========  =========  =========
unit             endpoints  worst ps  under 0  under 50  under 100  under 200
===============  =========  ========  =======  ========  =========  =========
u_dft.u_bfly          1268      -4.6        9        52         77        314
u_dft.u_unload         207      -4.0        2        30         52         57
u_dft.u_pass           588      -2.4        2         8         22         44
u_dft.u_sched          186      -1.6        5        57         60         78
removal lanes          951      -1.5        3        69        249        420
u_dft.u_twmul          187       1.0        0        25         73        120
u_dft.u_twiddle        313       2.0        0        17         30         47
u_dft.g_port[0]        126       2.3        0        24         30         36
u_dft.g_port[1]        126       3.2        0        24         30         36
u_seq                  453       7.7        0         3         10        130
output ports           144      25.1        0         1          1          2
u_mapper               400      32.8        0         1          3         17
u_grid                 295      42.5        0        24        128        196
u_chan                1338      62.8        0         0          3         17
u_dft.u_load            24     134.5        0         0          0          1
u_dft                    3     135.5        0         0          0          2
u_core_regs            118     221.8        0         0          0          0
u_echo                 100     309.9        0         0          0          0
u_apb                  145     492.5        0         0          0          0
u_dft.u_b0              49     569.8        0         0          0          0
u_dft.u_b1              49     572.9        0         0          0          0
u_dft.u_b2              49     653.1        0         0          0          0
u_dft.u_b3              49     665.1        0         0          0          0
u_core_reset             2     784.5        0         0          0          0
u_apb_reset              2     791.2        0         0          0          0
total                 7172      -4.6       21       335        768       1517
===============  =========  ========  =======  ========  =========  =========

After the ECO (``eco/6_final.odb`` with its SPEF, 175 endpoints without a
path left out):

===============  =========  ========  =======  ========  =========  =========
unit             endpoints  worst ps  under 0  under 50  under 100  under 200
===============  =========  ========  =======  ========  =========  =========
removal lanes          951      10.6        0       142        321        441
u_dft.u_twmul          187      12.1        0        35         89        121
u_dft.g_port[0]        126      12.8        0        10         30         38
u_dft.g_port[1]        126      15.3        0        16         30         38
u_dft.u_twiddle        313      15.6        0        22         35         53
u_dft.u_sched          186      16.8        0        44         59         81
u_dft.u_bfly          1268      17.7        0        38        106        456
u_dft.u_pass           588      19.1        0        13         16         56
u_chan                1338      22.9        0         3         12        271
u_seq                  453      26.2        0         2          4        133
u_dft.u_unload         207      29.0        0         6         32         57
u_mapper               400      33.5        0        48         52         84
output ports           136      79.5        0         0          1          1
u_grid                 295     122.0        0         0          0        175
u_echo                 100     174.4        0         0          0          1
u_dft.u_load            24     189.1        0         0          0          1
u_dft                    3     193.2        0         0          0          1
u_dft.u_b3              49     244.3        0         0          0          0
u_dft.u_b2              49     248.7        0         0          0          0
u_core_regs            118     279.4        0         0          0          0
u_dft.u_b1              49     301.1        0         0          0          0
u_dft.u_b0              49     351.2        0         0          0          0
u_apb                  145     542.6        0         0          0          0
unattributed             2     620.2        0         0          0          0
u_apb_reset              2     674.9        0         0          0          0
u_core_reset             2     692.0        0         0          0          0
total                 7166      10.6        0       379        787       2008
===============  =========  ========  =======  ========  =========  =========

The placed worst, −4.6 ps, is the flow's own figure after placement, and the
routed worst, +10.6 ps on a lane's first sum register, is sign-off's setup
slack at SS in R3 and R4. The two unattributed endpoints are inputs of the
test-mode selects behind the reset pins. After the ECO, 379 endpoints have
less than 50 ps, 142 of them in the lanes, and the grid input, echo output,
load, APB and register units have none under 100 ps.

Power
-----

``scripts/baseline_power.py`` on the power folder of R4's sign-off run, whose
power check passed with 72.09 mW on the run ``test=workload`` in mode func at
corner TT, over a workload of 124.5 us. The script sums ``power/instances.tsv`` by
the classes that sign-off takes from its clock report and checks every class
and the total against sign-off's figures to 0.01 mW.

==============================  =====  ========  =========  =======  =====
sign-off class                  mW     internal  switching  leakage  share
==============================  =====  ========  =========  =======  =====
clock                            8.17      4.74       3.41     0.02  11.3%
sequential                       9.10      8.67       0.41     0.02  12.6%
combinational                    6.05      2.88       3.12     0.06   8.4%
macro, Liberty                  21.76     20.84       0.02     0.90  30.2%
macro, power.macro_mw estimate  27.00                                37.5%
total                           72.09
==============================  =====  ========  =========  =======  =====

==========================  ================  ==========  ===========  =====
macro instance              master            Liberty mW  estimate mW  mW
==========================  ================  ==========  ===========  =====
u_chan.u_ch0.u_ram          fakeram7_256x256        3.11         6.00   9.11
u_chan.u_ch1.u_ram          fakeram7_256x256        3.11         6.00   9.11
u_dft.u_b0.u_ram            fakeram7_2048x39        3.11         3.00   6.11
u_dft.u_b1.u_ram            fakeram7_2048x39        3.11         3.00   6.11
u_dft.u_b2.u_ram            fakeram7_2048x39        3.11         3.00   6.11
u_dft.u_b3.u_ram            fakeram7_2048x39        3.11         3.00   6.11
u_dft.u_twiddle.u_tw.u_ram  fakeram7_2048x39        3.11         3.00   6.11
total                                              21.76        27.00  48.76
==========================  ================  ==========  ===========  =====

===================================  ======  =====  ================================
cell class                           cells   mW     sign-off class
===================================  ======  =====  ================================
SRAM macros                               7  21.76  macro
registers (scan flops)                 6224   9.09  sequential
clock tree, buffers                     313   6.75  clock
logic                                 47166   4.51  clock, combinational, sequential
slew, capacitance and fanout repair    3695   1.50  clock, combinational
clock tree, balancing delay buffers     346   1.11  clock
hold buffers                           3096   0.15  combinational
clock tree, balancing loads             155   0.12  clock
setup repair                            323   0.05  combinational
port buffers                            617   0.03  combinational
clock gates                               9   0.03  clock
lockup latch                              1   0.00  sequential
tie cells                                12   0.00  combinational
taps, fill and decap                 124479   0.00  combinational
===================================  ======  =====  ================================

Every macro draws the same 3.11 mW from its Liberty view, nearly all of it
internal power, whether the workload reads it once per resource block or
leaves it idle, because each is clocked at every edge. The cell classes are
named as in ``runs/cells.rst``, with the clock gates and fill apart. The
cells that the recovery removes draw little, 0.15 mW for the hold buffers and
1.50 mW for the repair buffers.

What was not run
----------------

B1's ECO stage, ``make cell-classes`` and sign-off's power check were not
run, so no table rests on B1. No sign-off check was run for these tables.
The macros' power and timing rest on the typical-only fakeram views, and the
SRAM power is the specification's estimate, so the macro rows and the totals
are estimates. The routed tables use the flow's extraction, not sign-off's,
and cover the functional mode alone.
