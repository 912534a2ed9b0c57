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
