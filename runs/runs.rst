Runs
====

One row for each run that reached a stage worth recording. Slack is at SS
(0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty, from placement
parasitics, with ideal clocks. Hold, global-route overflow and DRC are not
measured before the clock tree and routing, so those columns stay empty until
then.

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells synthesized
     - cells placed
     - std cell area (um2)
     - core area (um2)
   * - P1
     - 4
     - detailed placement
     - −257.0
     - −63,900
     -
     -
     -
     - 65,744
     - 74,851 with taps
     - 9,040
     - 57,970
   * - P2
     - 3
     - detailed placement
     - −137.5
     - −8,800
     -
     -
     -
     - 58,652
     -
     - 7,390 (synthesized)
     - 56,520
   * - P3
     - 3
     - detailed placement with setup repair
     - −3.9
     - −17.9
     -
     -
     -
     - 58,676
     - 57,663
     - 8,070
     - 56,520

   * - P4
     - 3
     - clock tree, stock tree settings
     - −330.4
     - −22,808
     - not met (767 buffers added)
     -
     -
     - 58,676
     -
     -
     - 56,520

   * - P5
     - 3
     - GDS, full sign-off run, before the ECO stage
     - +4.4 (routed, SS)
     - 0
     - −96.5 in shift mode, −8.8 at FF
     - 0
     - 0
     - 58,492
     - 65,811 with the tree and repair
     - 8,527
     - 56,239
   * - R1
     - 3
     - make signoff from a clean clone: GDS, ECO, full sign-off (FAIL, hold)
     - +5.0 (routed, SS)
     - 0
     - −18.0 in shift mode, −0.9 at FF
     - 0
     - 0
     - 58,492
     - 66,413
     - 8,571
     - 56,239
   * - R2
     - 3
     - make signoff again from the ECO stage: SIGNOFF PASS
     - +5.0 (routed, SS)
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 58,492
     - 66,422
     - 8,571
     - 56,239

From P5 on, slack is sign-off's, with extracted parasitics and propagated
clocks, and overflow and DRC are the global router's and the kit's deck.
Cells placed count standard cells without taps and end caps, except where
marked. Records of the
runs are in sizing.rst (P1, P2), placement.rst (P3), clock_tree.rst (P4 and
the tree of P5) and signoff.rst (P5, and the make signoff runs R1 and R2).
Cells placed from R1 on are sign-off's count. The placement picture of P3 is
placed.png, and routed.png is the routed block of R2 from the flow's final
report.
