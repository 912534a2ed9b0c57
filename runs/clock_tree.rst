Clock tree with stock settings (P4)
===================================

P4 continued P3 through ``make cts`` of ORFS with the tree builder's stock
settings, to see how far the tree is from its targets before the project's own
clock settings are written. It is not part of CI.

::

   cts final report_clock_skew
    669.74 source latency u_grid.port_data[69]$_DFF_P_/CLK ^
   -412.25 target latency u_seq.beat_y_i[37]$_DFF_P_/CLK ^
    278.37 setup skew
   worst slack max -330.42
   tns max -22807.58
   [INFO RSZ-0032] Inserted 767 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - P4
   * - insertion delay (ps)
     - ≤ 350
     - up to about 670 (the flow's report, not the project's script)
   * - skew (ps)
     - ≤ 80
     - 278 on the worst setup pair
   * - WNS at SS (ps)
     - ≥ 0
     - −330.4

The stock tree is far from every clock target, as the design review expected
(R6). The next runs need the clock wire RC of M5, a non-default rule on the
upper levels, the SRAM clock pins on the register tree and the port-budget
SDC read again after the tree. The project's own insertion and skew script
does not exist yet, so the figures above are the flow's.

Clock tree with the project's settings (P5)
===========================================

P5 is the full pass of commit a0e72ca, from synthesis to GDS, with the power
grid's V6 cut pitch corrected. The tree settings were chosen on its placed
database by building the tree alone with each setting and measuring it with
``scripts/clock_tree.tcl`` at SS, with placement parasitics and the M5 wire
RC. Each variant had the macro clock pins held back and given their own
buffers after the tree.

.. list-table::
   :header-rows: 1

   * - buffers
     - clustering and options
     - flops (ps)
     - insertion (ps)
     - skew (ps)
   * - BUFx12 LVT, BUFx24 LVT root
     - default
     - 276.7 to 403.3
     - 403.3
     - 126.6
   * - BUFx24 LVT
     - default
     - 299.7 to 403.4
     - 432.4
     - 132.7
   * - BUFx12 LVT, BUFx24 LVT root
     - 30 sinks, 60 um, balanced levels
     - 279.6 to 381.1
     - 381.1
     - 101.5
   * - BUFx12 SLVT, BUFx24 SLVT root
     - default, balanced levels
     - 252.0 to 365.9
     - 365.9
     - 113.9
   * - BUFx16f SLVT, BUFx24 SLVT root
     - 30 sinks, 60 um
     - 251.1 to 332.8
     - 332.8
     - 81.7
   * - as above, with leaf balancing
     - 113 delay buffers in three rounds
     - 273.0 to 332.8
     - 332.8
     - 64.0

With LVT buffers the tree has one or two more levels and misses the
insertion limit by 30 to 80 ps. The earliest sinks were the lane registers
behind their clock gates and registers on the shorter paths of the free
tree, which the leaf balancing delays by 15 to 20 ps a round. At FF the
balanced tree measures 255.5 ps of insertion and 67.9 ps of skew.

A first attempt hung each macro clock pin straight on the nearest register
leaf. The leaves near the pins lie about 100 um away, so three macros shared
one leaf through long wires and the last macro was clocked 120 ps after the
latest flop (521.2 ps at SS). Giving each pin its own buffer beside the macro,
fed one level higher, put the seven macro pins between 268.8 and 327.5 ps.
