Placement with setup repair (P3)
================================

P3 is the final RTL at three lanes through ``make place``: synthesis, the
project's floorplan and power grid, scan swap, global placement with scan
stitching, resizing and detailed placement, then a setup repair on the placed
design (``flow/post_place.tcl``).

Before the repair the worst path was again the twiddle multiply's final add
into the buffer write register, a ripple of MAJ cells left by synthesis::

   Startpoint: u_dft.u_twmul.partial_q[3]$_DFF_P_
   Endpoint: u_dft.g_port[0].u_port.wdata[33]$_DFFE_PP_
   -113.80   slack (VIOLATED)
   tns max -3804.9

137 endpoints failed, all in the DFT engine's multiply and butterfly sums. The
repair resized 371 cells, 302 of them by a swap to SLVT, and added 12
buffers::

   [INFO RSZ-0051] Resized 371 instances: 69 up, 0 up match, 0 down, 302 VT
   placed after repair
   worst slack max -3.9
   tns max -17.9

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - WNS at SS (ps)
     - −113.8
     - −3.9
   * - TNS at SS (ps)
     - −3,805
     - −17.9
   * - SLVT cells
     - not counted
     - 203 of 57,663 (0.4%)

The placed design passes the project's floorplan check (utilization 54.2% at
the floorplan, die 270.675 x 216.540 um, aspect 1.2500, macros in R0 and MY,
23 keep-outs, pins on their edges, eight chains of 778 flops) and signoff's
early check (lock, placement, sdc, constrained, exceptions).

Not run yet: clock tree, hold repair, routing and every check after them. The
hold slack of −10 ps seen here is with ideal clocks and is not a figure. The
MAJ ripple in the synthesized adders remains, and a parallel-prefix mapping of
the final adds (ORFS's wrapped operators need hierarchical OpenROAD, which this
flow does not use) is the next step if the routed design loses the margin.
