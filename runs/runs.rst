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
   * - T1
     - 3
     - make signoff from a clean clone, clock and hold changes (FAIL, setup)
     - −6.9 (routed, SS)
     - −6.9
     - +6.7 (FF)
     - 0
     - 0
     - 58,492
     - 61,926
     - 8,336
     - 56,239
   * - R3
     - 3
     - make signoff from a clean clone, ECO setup stage: SIGNOFF PASS, release 1.0
     - +10.6 (routed, SS)
     - 0
     - +8.6 (TT)
     - 0
     - 0
     - 58,492
     - 61,957
     - 8,339
     - 56,239
   * - R4
     - 3
     - make signoff from a clean clone of 3d41f6f, a machine laid anew: SIGNOFF PASS, figures equal to R3
     - +10.6 (routed, SS)
     - 0
     - +8.6 (TT)
     - 0
     - 0
     - 58,492
     - 61,957
     - 8,339
     - 56,239
   * - T2
     - 3
     - clock tree: macro clock gates, hold at TT
     - −1.9 (after the tree)
     - −6.0
     - +4.3
     -
     -
     - 58,731
     -
     -
     -
   * - T3
     - 3
     - clock tree on T2's placement, gates fed from the measured level; stopped in hold repair
     -
     -
     - −23.2 (stopped)
     -
     -
     - 58,731
     -
     -
     -
   * - T4
     - 3
     - clock tree with area mapping, leaf-ordered chains and scan_en tree; outline moved, balancing ran away
     - −5.5 (placed)
     - −33.5
     - −185.6 (before repair)
     -
     -
     - 57,970
     -
     -
     - 55,947
   * - R5
     - 3
     - make signoff from a clean clone of f42d846; stopped in the tree stage (balancing)
     - −6.7 (placed)
     - −31.3
     -
     -
     -
     - 57,970
     -
     -
     - 56,239
   * - R6
     - 3
     - R5's clone continued at 46782d1 from the tree; stopped in the setup repair after the tree
     - −41.2 (after the tree)
     - −8,760
     -
     -
     -
     - 57,970
     -
     -
     - 56,239
   * - T7
     - 3
     - clock tree on R6's placement, delay buffers on a leaf's own sinks; stopped in setup repair
     - −44.6 (after the tree)
     - −9,577
     -
     -
     -
     - 57,970
     -
     -
     - 56,239
   * - R7
     - 3
     - make signoff from a clean clone of 1ba3d92, continued at 3f627e7 from placement; routed, ECO stopped (DRT-1231)
     - −17.7 (routed, SS, flow's report)
     - −48.2
     - −134.3 in shift mode (before the ECO)
     - 0
     - 0 (router)
     - 58,731
     - 59,509 (before the ECO)
     -
     - 56,239
   * - R7b
     - 3
     - R7's routed block, ECO stage with the route's recovery (a324ff3) and the steps after it; sign-off failed (rtl, slack, electrical, rebuilt, record)
     - −12.0 (sign-off, after the ECO)
     - −19.7
     - +9.8 (FF)
     - 0
     - 0 (deck and router)
     - 58,731
     - 59,747
     - 8,158
     - 56,239
   * - R8
     - 3
     - make layout from a clean clone of 79ed7dd (register gates), ECO of 6bd478c with a6495f4's route (E2), steps after it; sign-off failed (slack in shift mode, clocks, rebuilt)
     - +6.1 (sign-off, after the ECO)
     - 0
     - −109.2 in shift mode (SS), +7.8 func (FF)
     - 0
     - 0 (deck and router)
     - 53,373
     - 56,687
     - 7,975
     - 56,239
   * - R9
     - 3
     - make signoff from a clean clone of e521801 beside the locked files, ECO scripts of 1d20413 (15 ps margins) taken in before the ECO stage; first sign-off failed (slew at FF on one net, rebuilt); slew step of fc628dd run on its routed block and the steps after the ECO again (R9b): failed routing, drc and lvs (wires ordered by the step's extraction, fixed in 3de1ac4) and rebuilt
     - +13.4 (sign-off, after the ECO)
     - 0
     - +9.6 func and shift (FF)
     - 0
     - 0 (router), deck failed in R9b
     - 53,373
     - 57,586
     - 8,063
     - 56,239
   * - R10
     - 3
     - make signoff from a clean clone of 768753f (PSEL in the table handshake's start) beside the locked files, bench and records of 3394b1e pulled in before sign-off; ECO stopped in its slew step (a net at 348 ps that the SLVT twin could not mend, already at 347 ps in the layout stage's final report)
     -
     -
     -
     - 0
     - 0 (router)
     - 53,546
     -
     -
     - 56,239
   * - R10b
     - 3
     - R10's checkout at 77675df (slew repair on routed parasitics in the ECO's hold session, one route of every signal net), make signoff again from the ECO stage on R10's layout: SIGNOFF PASS, 30 passed
     - +11.7 (sign-off)
     - 0
     - +11.3 func and shift (FF)
     - 0
     - 0 (router and deck)
     - 53,546
     - 57,618
     - 8,075
     - 56,239

From P5 on, slack is sign-off's, with extracted parasitics and propagated
clocks, and overflow and DRC are the global router's and the kit's deck.
Cells placed count standard cells without taps and end caps, except where
marked. Records of the
runs are in sizing.rst (P1, P2), placement.rst (P3), clock_tree.rst (P4 and
the tree of P5), signoff.rst (P5, and the make signoff runs R1, R2, T1, R3 and
R4, and the release 1.1 runs R10 and R10b) and recovery.rst (T2 to T7, R5 to R7, R7b, trials C1, E1 to E4, R8 and R9). The cells of R3, R9 and R10b by class are in cells.rst.
Cells placed from R1 on are sign-off's count. The placement picture of P3 is
placed.png, and routed.png is the routed block of R3 from the flow's final
report.

CI time
-------

``make ci`` ran its twelve steps one after another. On a clean clone with an
empty home folder, FLOW_CORES=4 and SIGNOFF_CORES=4 it took 28 min 1 s at
commit f49c87d and 35 min at 961d64a, which added three reset fault cases.
The second run shared the machine with a routing job of eight threads.
Placement (place-ci) was 14 to 16 min of it, and the fault simulations took
6 min on two threads.

Only the checks of the placed block need place-ci, and none of them needs
another. The sign-off function run, the benches at four and five lanes and
the model checks now run beside place-ci, and the placed checks start together
when it ends and take its database without placing again. Each step states
the threads that it keeps busy, and a step starts only while the sum stays at
or under eight. The fault
simulations, the longest placed check, run three at a time in CI. Every step
writes its own log under ``build/ci``, which is printed when the step ends,
followed by its PASS or FAIL line.

Both runs below are clean clones of 961d64a, run one after the other with the
same settings. Other work on the machine changes a step's time by up to a
fifth, and the run before shared it with the routing job.

.. list-table::
   :header-rows: 1

   * - step
     - before (s)
     - after (s)
   * - model-check
     - 17
     - 13
   * - function
     - 195
     - 161
   * - bench-lanes4
     - 112
     - 109
   * - bench-lanes5
     - 118
     - 103
   * - place-ci
     - 971
     - 858
   * - floorplan-check
     - 5
     - 5
   * - early-check
     - 65
     - 58
   * - check-faults-placed
     - 90
     - 96
   * - sim-reset
     - 25
     - 26
   * - sim-scan
     - 130
     - 114
   * - sim-faults
     - 367 (two at a time)
     - 178 (three at a time)
   * - clock-tree-fault
     - 4
     - 5
   * - whole run
     - 2,099 (35 min)
     - 1,036 (17 min 16 s)

Both runs ended with ``12 passed, 0 failed`` and exit 0. In the run after,
place-ci ended at 858 s and the last placed check 178 s later, so placement
and the fault simulations now set the time. A first run after, with the fault
simulations two at a time, took 1,200 s. The running threads of the CI
processes, sampled every 2 s, averaged 3.1 and passed eight in 5 of 514
samples, once at 17 when the model checks started and their numerical library
started a thread for each core. The load of the whole machine was 1.7 to 13
during the run after. A step that fails is counted and named, and the steps
that wait for it still run.

The bench fault step (bench-faults) came after 961d64a. The runs above
were made with FLOW_CORES=4 and SIGNOFF_CORES=4 on the command line, but
``.ci/run`` runs ``make ci`` with the defaults, eight threads for each. A
clean clone of b884467 with an empty home folder then took 27 min 5 s (run
C1 below): place-ci held all eight threads of the budget, so that every other
step waited for it. The budget is now fourteen threads, and CI runs the
function step on four, so that it, the benches, the bench faults and the
model checks end beside place-ci (eight threads), and the placed checks start
together when it ends (run C2, a clean clone of b884467 with that change
alone). Each run was alone on the machine, and both ended with ``13 passed, 0
failed``. Run C3 is a clean clone of 3d41f6f (the change of C2) with an
empty home folder on a machine laid anew, which ``scripts/install_tools.sh``
found complete; it ended with ``13 passed, 0 failed`` as well.

.. list-table::
   :header-rows: 1

   * - step
     - C1, 8 threads (s)
     - C2, 14 threads (s)
     - C3, 14 threads (s)
   * - place-ci
     - 1,027
     - 978
     - 969
   * - function
     - 149 (8 jobs)
     - 217 (4 jobs)
     - 172 (4 jobs)
   * - bench-lanes4 / bench-lanes5
     - 119 / 123
     - 131 / 126
     - 118 / 116
   * - bench-faults
     - 256
     - 215
     - 223
   * - model-check
     - 15
     - 20
     - 13
   * - early-check
     - 68
     - 70
     - 64
   * - check-faults-placed
     - 131
     - 132
     - 115
   * - sim-faults
     - 252
     - 212
     - 215
   * - sim-scan / sim-reset
     - 126 / 42
     - 118 / 41
     - 143 / 35
   * - floorplan-check / clock-tree-fault
     - 7 / 6
     - 8 / 6
     - 5 / 6
   * - whole run
     - 1,625 (27 min 5 s)
     - 1,190 (19 min 50 s)
     - 1,184 (19 min 44 s)

Placement now sets the time: the placed checks end 212 s after it.
