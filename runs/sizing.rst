Sizing: LANES from the first synthesis
======================================

Run P1 took the complete RTL at four lanes through synthesis and placement in
ORFS with the project's floorplan (density 0.60). Run P2 repeated it at three
lanes with density 0.70.

Synthesis of P1 gave 65,744 ASAP7 cells and placement 74,851 standard cells
with taps (``detailedplace__design__instance__count__stdcell``). A trial
synthesis of each module (Yosys, generic cells, hierarchy kept) put one lane at
about 7,100 cells, two 16x18 complex product trees of 3,065 cells each and 994
for the rest, and the DFT engine at about 24,000.

The count as placed also grows by the clock tree, hold repair (about five
buffers on each of the 792 SRAM inputs) and scan hold buffers, about 4,000 to
5,000 cells, so P1 projects to about 71,000 cells as placed after the tree.
Each lane less saves about 7,000.

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesized
     - projected as placed after the tree
     - symbol_cycles (bound)
   * - 5
     - about 72,800
     - about 78,000
     - 31,480 (34,704)
   * - 4
     - 65,744 (P1)
     - about 71,000
     - 32,788 (36,000)
   * - 3
     - 58,652 (P2)
     - about 63,000
     - 34,970 (38,160)

Three lanes come nearest the planned 52,000 and keep a margin of 8.4% on the
symbol bound, so ``srr_pkg`` sets LANES to 3. The count at three lanes is
still about 20% over the plan. The planned 45,000 synthesized cells did not
foresee that the exact radix-3 and radix-5 constant products and the
three-product twiddle multiply take about 12,000 and 5,000 cells. This stands
as an open item (see the README). The figures for five lanes are extrapolated,
not run. The symbol cycles come from the workload run of the testbench at each
lane count.

Timing
------

P1 missed setup by 257 ps, from the pass stage register through the
butterfly's operand select into its carry-save tree, a select with high
fanout that lost about 300 ps to buffers and wire::

   Startpoint: u_dft.u_pass.stage[0]$_DFF_P_
   Endpoint: u_dft.u_bfly.partial[69]$_DFF_P_
   -257.03   slack (VIOLATED)

In P2, after further changes to the butterfly, the worst path was the
twiddle multiply's final add, which synthesis leaves as a chain of MAJ cells::

   Startpoint: u_dft.u_twmul.partial_q[39]$_DFF_P_
   Endpoint: u_dft.g_port[0].u_port.wdata[33]$_DFFE_PP_
   -137.52   slack (VIOLATED)

On one netlist a placement density of 0.70 gave WNS −57 ps and TNS −3.6 ns
against −90 ps and −7.2 ns at the stock 0.60, so P2 and later runs use 0.70.
