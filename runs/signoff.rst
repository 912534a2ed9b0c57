Sign-off runs
=============

First routed block (P5)
-----------------------

P5 is the first pass from synthesis to GDS, with the clock tree of
``runs/clock_tree.rst``. ``signoff run signoff/srr.toml`` was run in full on
its routed database before the ECO stage existed, in both modes at SS, TT and
FF with extracted parasitics. It took 24 minutes with six jobs.

::

   SIGNOFF FAIL srr (not signed off): 23 passed; failed: rtl, structure, slack, clocks, electrical, record
   fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1]
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
   fail hold/func/FF: -0.008828 ns (at least 0), u_echo.echo_tdata[85]$_DFF_P_/QN to u_chan.write_data[239]$_DFF_P_/SI; 5 of 13237 endpoints miss
   fail hold/shift/SS: -0.096462 ns (at least 0), u_apb.event_ack_toggle[0]$_SDFF_PP0_/QN to u_core_regs.u_event_ack_sync.stage1[0]$_DFF_P_/D; 40 of 13253 endpoints miss
   fail slew/func/TT: 89.695 ps (at most 60), scan_lockup_7_0/CLK; 2 of 6240 pins over
   fail registers: 14 of 6399 registers' next states differ from the RTL: u_dft.u_bfly.partial[113], ...

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - P5
   * - setup WNS, func, SS / TT / FF (ps)
     - ≥ 0
     - +4.4 / +144.6 / +200.5
   * - hold WNS, func, SS / TT / FF (ps)
     - ≥ 0
     - +5.8 / +3.7 / −8.8
   * - setup WNS, shift, SS / TT / FF (ps)
     - ≥ 0
     - +1,615 / +1,715 / +1,770
   * - hold WNS, shift, SS / TT / FF (ps)
     - ≥ 0
     - −96.5 / −79.7 / −79.2
   * - clk_core mean arrival, SS / TT / FF (ps)
     -
     - 260.4 / 211.0 / 185.8
   * - clock skew, port skew (ps)
     - ≤ 80, sign-off's window
     - 64.0, 43.6
   * - static IR drop, VDD / VSS
     - ≤ 3%
     - 2.39% / 2.03% (16.7 mV), 71.7 mW at TT
   * - DRC, LVS, router markers
     - clean
     - 0, pass, 0
   * - cells placed (without fill), utilization
     -
     - 65,811, 55.6%
   * - mutants, lines, branches
     - 85%, 70%, 90%
     - 96.7% and 95.0%, 99.4%, 99.2%

The shift-mode hold misses sit on paths from pclk registers into clk_core
synchronizers and along the chains. The two clocks are timed together in that
mode, and pclk's small tree reaches its registers about 120 ps before clk_core,
while the flow repairs with the functional constraints only, in which these
paths are crossings without a hold check. The FF misses of the functional mode
are on scan inputs. The scan outputs leave from the AND gates that hold them
low in the functional mode, which the stitching adds after the port buffers.
The lockup latch and one flop stand 60 to 70 um from their leaf buffer.
paddr[1:0] are not decoded, since the registers are 32-bit words. The
registers that the rtl check finds different all take data from 28 RTL
registers that synthesis removes, listed as removed in the configuration.

Each of these is fixed on the routed database by ``flow/eco.tcl``
(``make eco``): a buffer at each scan output, a clock buffer beside the lockup
latch, hold repair with the shift constraints and then with the functional
ones at both corners, and an incremental route. The runs of ``make signoff``
follow below.

First make signoff (R1)
-----------------------

``make signoff SIGNOFF_ARGS=--record`` was run in a clean clone of commit
b5ba4f7 with an empty HOME and the build folder inside the clone, eight flow
threads and eight sign-off jobs. The ECO stage was then one round
(buffers, hold repair and routing in one session, on the parasitics from
before the edits). Every step of ``make signoff`` ran; all but the last
passed.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - layout (synthesis to GDS)
     - pass
     - 4,358 s
   * - eco
     - pass; shift mode −96.5 ps before repair, 515 hold buffers;
       functional mode −8.8 ps, 78 hold buffers; 602 cells, 950 nets routed
       again
     - 1,666 s
   * - views
     - pass
     - 91 s
   * - clock-tree
     - SS: insertion 303.1 ps, skew 67.9 ps; FF: 229.3 ps, 62.2 ps
     - 47 s
   * - clock-tree-skew-fault, final-check, check-faults
     - pass (all 24 floorplan, scan and routed checks; every damaged copy
       fails its named checks)
     - 187 s
   * - sim-reset-final, sim-scan-final
     - SIM RESET PASS, SIM SCAN PASS on the ECO netlist
     - 153 s
   * - signoff-run
     - SIGNOFF FAIL, 26 passed; failed: slack; not applicable: lock (the
       clone has no locked limits beside it), frozen, antenna, rebuilt,
       levels, faults, record
     - 1,317 s

::

   fail hold/func/FF: -0.000866 ns (at least 0), u_echo.echo_tlast$_SDFF_PP0_/QN to u_chan.h_odd[1]$_DFFE_PP_/SI; 1 of 13237 endpoints miss
   fail hold/shift/SS: -0.018027 ns (at least 0), core_rst_n to u_core_reset.stage1$_DFF_P_/D; 1 of 13253 endpoints miss
   fail hold/shift/TT: -0.016032 ns (at least 0), core_rst_n to u_core_reset.stage1$_DFF_P_/D; 1 of 13253 endpoints miss
   fail hold/shift/FF: -0.014282 ns (at least 0), core_rst_n to u_core_reset.stage1$_DFF_P_/D; 2 of 13253 endpoints miss

Both causes lay in the ECO stage. Its hold repair read the constraints before
the parasitics, and the constraints choose the register nearest the mean
clock arrival as the reference of the port delays when they are read: the
reference that the stage timed core_rst_n from arrived later than sign-off's
(u_dft.u_bfly.held[24], 241.5 ps at SS), so one BUFx2 looked enough there.
The stage also timed the leaf net that the lockup buffer relieves with its
parasitics from before the edit; routed, the net is lighter, and the flop
u_echo.echo_tlast on it launches about 10 ps earlier. A session on the
routed ECO database with one corner loaded gave −18.03 ps at the reset input
with the flow's extracted parasitics and with sign-off's alike; in the base
block the same session gave +11.3 ps on the scan path from u_echo.echo_tlast
at FF, against sign-off's −0.9 ps after the ECO. The ECO stage now reads the
parasitics first and derates the relieved leaf net (floorplan chapter, Repair
and ECO).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - R1
   * - setup WNS, func, SS / TT / FF (ps)
     - ≥ 0
     - +5.0 / +144.6 / +201.8
   * - hold WNS, func, SS / TT / FF (ps)
     - ≥ 0
     - +11.4 / +5.4 / −0.9
   * - setup WNS, shift, SS / TT / FF (ps)
     - ≥ 0
     - +1,606 / +1,710 / +1,768
   * - hold WNS, shift, SS / TT / FF (ps)
     - ≥ 0
     - −18.0 / −16.0 / −14.3
   * - clk_core mean arrival, SS / TT / FF (ps)
     -
     - 260.4 / 211.1 / 185.9
   * - clock skew, port skew, clock slew at TT
     - ≤ 80 ps, ≤ 45.2 ps, ≤ 60 ps
     - 76.4 ps, 43.5 ps, 58.3 ps
   * - static IR drop, VDD / VSS
     - ≤ 3%
     - 2.39% (16.7 mV) / 2.03% (14.2 mV), 71.7 mW at TT
   * - DRC, LVS, router markers
     - clean
     - 0, pass, 0
   * - cells placed (sign-off's count, without fill), utilization
     -
     - 66,413, 55.7%
   * - SLVT share (own check)
     - ≤ 25%
     - 1.9% (1,234 of 66,413)
   * - mutants, lines, branches
     - 85%, 70%, 90%
     - 96.7% and 95.0%, 99.4%, 99.2%

Second make signoff (R2): SIGNOFF PASS
--------------------------------------

After the ECO stage was changed (parasitics read before the constraints, an
early derate on the leaf net that the lockup buffer relieves, results emptied
before the stage runs), ``make signoff SIGNOFF_ARGS=--record`` was run again
in the same clone at commit 80ef9d4. The layout stages, whose inputs had not
changed since R1, were up to date and were not run again (11 s); every later
step ran. An intermediate version of the stage in two rounds, in the same
clone, crashed in its second detailed route and is not a run of record.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - layout
     - up to date from R1
     - 11 s
   * - eco
     - pass; shift mode −96.5 ps before repair, 518 hold buffers;
       functional mode −22.7 ps with the derate, 84 hold buffers; 611 cells
       added or resized, 964 nets routed again, 0 router markers
     - 1,433 s
   * - views
     - pass (GDS, LEF, netlist, SPEF, SS and FF Liberty, SDC)
     - 76 s
   * - clock-tree
     - SS: insertion 303.0 ps, skew 67.9 ps; FF: 229.3 ps, 62.2 ps
     - 41 s
   * - clock-tree-skew-fault, final-check, check-faults
     - pass
     - 156 s
   * - sim-reset-final
     - SIM RESET PASS on the ECO netlist
     - 12 s
   * - sim-scan-final
     - SIM SCAN PASS, 6,224 scan flops in eight chains, 1,035 shift cycles
     - 101 s
   * - signoff-run
     - SIGNOFF PASS srr: 27 passed; not applicable: lock, frozen, antenna,
       rebuilt, levels, faults, record
     - 1,046 s

``lock`` is not applicable in the clone, which has no locked limits beside
it; ``signoff lock`` in the project's checkout passes. ``record`` wrote the
16 recorded figures to ``runs/signoff.csv`` (committed as written by this
run), against which later runs compare.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - R2
   * - setup WNS, func, SS / TT / FF (ps)
     - ≥ 0
     - +5.0 / +144.7 / +200.7
   * - hold WNS, func, SS / TT / FF (ps)
     - ≥ 0
     - +11.4 / +9.7 / +7.3
   * - setup WNS, shift, SS / TT / FF (ps)
     - ≥ 0
     - +1,585 / +1,696 / +1,758
   * - hold WNS, shift, SS / TT / FF (ps)
     - ≥ 0
     - +11.4 / +9.7 / +7.3
   * - clk_core insertion and skew over every flop and macro pin, own
       script, SS / FF (ps)
     - ≤ 350, ≤ 80
     - 303.0 and 67.9 / 229.3 and 62.2
   * - clk_core mean arrival, SS / TT / FF (ps), sign-off
     -
     - 260.4 / 211.1 / 185.9
   * - pclk mean arrival, SS / TT / FF (ps), sign-off
     -
     - 140.4 / 113.1 / 99.5
   * - clock skew, port skew, clock slew at TT, sign-off
     - ≤ 45.2 ps port skew, ≤ 60 ps slew
     - 76.2 ps, 43.5 ps, 58.3 ps
   * - static IR drop, VDD / VSS, 20 feed points a rail
     - ≤ 3%
     - 2.39% (16.7 mV) / 2.03% (14.2 mV), 71.7 mW at TT
   * - DRC, LVS, router markers
     - clean
     - 0, pass, 0
   * - cells placed (sign-off's count, without fill), cell area, utilization
     -
     - 66,422, 8,571 um2, 55.7%
   * - SLVT share, own check
     - ≤ 25%
     - 1.9% (1,234 of 66,422)
   * - wire length, vias
     -
     - 347,116 um, 658,149
   * - mutants, lines, branches
     - 85%, 70%, 90%
     - 96.7% and 95.0%, 99.4%, 99.2%

The worst hold paths after the stage are u_echo.valid, the flop that moved
to the lockup buffer, at +7.3 ps at FF in both modes, and scan paths at
+9.8 ps. Clock slew is 58.3 ps against 60 ps and port skew 43.5 ps against
45.2 ps, the smallest margins of the run after setup at SS (+5.0 ps).
runs/routed.png is the routed block of R2 from the flow's final report.

What sign-off's notes in R2 leave out: the DRC deck ran on 119 of the die's
594 windows (others are drawn with --seed), and 47,195 markers in 16 rules
that stock blocks break too were not judged; the SRAMs are black boxes taken
as their LEF pins in DRC and LVS; LVS traced the GDS's metal and vias to the
cells' pins and extracted no device, since the kit has no LVS deck; the
activity for power and drop comes from a run without cell delays, and the
SRAM power is what their Liberty and the configured estimates give; equivalence
and the rtl check compare with scan_en = 0 only, and 28 of 19,862 compare
points rest on 20,000 random cycles behind the registers that synthesis
removes, and two of those (u_dft.u_bfly.partial[113] and [227]) never
changed in them.

Release bars on R2
------------------

``signoff run signoff/srr.toml --release`` was then run on the R2 block in
the same clone (``--out build/signoff/release``, eight jobs): ``SIGNOFF PASS
srr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults``. Its ``record`` check (18 items) compared the recorded figures with
``runs/signoff.csv`` and passed. Its DRC ran on the same 119 windows as R2's.

Trial of the clock and hold changes (T1)
----------------------------------------

T1 ran ``make signoff`` from a clean clone at commit 6f8b82f on eight threads,
with the lockup latch placed beside its launching flop, the tree stage's clock
buffers for registers more than 50 um from their buffer, a balance window of
45 ps, the delay cells freed for hold repair, and an ECO stage that repaired
hold only. Layout and ECO took 1 h 48 min, the whole run 2 h 6 min.

The tree stage found two such registers, one of them R2's worst clock slew
pin, and balanced 232 leaves in four rounds::

   clkbuf_reach_0 drives 1 pins from clknet_4_8_0_clk_core_regs
   round 0: 232 leaves, sinks from 252.0 to 349.4 ps
   round 3: 232 leaves, sinks from 304.4 to 349.4 ps
   delay buffers in the clock tree: 346

Hold repair after the tree inserted 2,594 buffers (R2: 6,960), and the ECO
stage needed 106 where R2's needed 602. Sign-off failed on one path::

   setup/func/SS fail -0.006926 ns (at least 0), u_seq.beat_h_i[17]$_DFF_P_/QN
     to gen_lane[1].u_lane.sum_i[19]$_DFF_P_/D; 1 of 13255 endpoints miss

The same path was R2's worst at +5.0 ps. Repair after global routing had left
it at −0.08 ps with placement-style estimates, and the routed wires took the
rest. The ECO stage now repairs setup first, in a session of its own with the
functional constraints alone, by threshold swaps and upsizing, which add no
net (``flow/eco_setup.tcl``). Rerun on T1's routed block, it changed 20 cells
(19 to SLVT) and left +10.9 ps before the hold repair::

   worst slack max -6.7
   [INFO RSZ-0051] Resized 20 instances: 1 up, 0 up match, 0 down, 19 VT
   worst slack max 10.9

A sign-off run on that block with everything but the bench and DRC groups
(the bench groups had passed at the same commit) passed every check it ran.
Its layout inputs are those of R3, whose figures follow.

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - T1
   * - setup WNS, func, SS (ps), before the setup stage
     - +5.0
     - −6.9
   * - hold WNS, func, SS / TT / FF (ps)
     - +11.4 / +9.7 / +7.3
     - +10.2 / +8.6 / +6.7
   * - clock slew at TT (ps)
     - 58.3
     - 46.2
   * - port registers from the mean arrival, func, SS / TT / FF (ps)
     - 42.6 / 42.3 / 43.5
     - 26.8 / 32.5 / 38.0
   * - hold buffers, clock tree cells, placed cells (T1 after the setup stage)
     - 7,866, 565, 66,422
     - 3,096, 814, 61,957

Release run (R3): SIGNOFF PASS
------------------------------

R3 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
f6febf5 with an empty build folder, on eight threads (``FLOW_CORES=8``,
``SIGNOFF_CORES=8``). Its routed database equals T1's after the setup stage
byte for byte, and so do the views that it built and the committed ones::

   SIGNOFF PASS srr: 29 passed; not applicable: lock, frozen, antenna, levels, record
   13 passed, 0 failed

``lock`` has no locked limits beside a clone (``signoff lock`` passes in the
checkout), and ``record`` renews ``runs/signoff.csv`` in a run with
``--record``. ``signoff run --release`` on the same build followed.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - result
   * - layout (synthesis to GDS)
     - 4,063
     - PASS
   * - eco (setup session, hold session, incremental route)
     - 1,599
     - PASS, 20 cells changed for setup, hold repaired in both modes
   * - views
     - 232
     - PASS, LEF check passes
   * - clock-tree, clock-tree-skew-fault
     - 47, 12
     - PASS
   * - cell-classes, final-check, check-faults
     - 4, 8, 146
     - PASS
   * - sim-reset-final, sim-scan-final
     - 28, 107
     - PASS
   * - signoff-run
     - 1,452
     - SIGNOFF PASS, 29 passed
   * - views-check, views-check-fault
     - 87, 36
     - PASS, every port path within 0.001 ps of sign-off; the broken cases fail
   * - total
     - 7,821 (2 h 10 min)
     -

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - R2
     - R3
   * - setup WNS, func, SS / TT / FF (ps)
     - ≥ 0
     - +5.0 / +144.7 / +200.7
     - +10.6 / +149.8 / +220.0
   * - hold WNS, func, SS / TT / FF (ps)
     - ≥ 0
     - +11.4 / +9.7 / +7.3
     - +10.2 / +8.6 / +9.0
   * - setup WNS, shift, SS / TT / FF (ps)
     - ≥ 0
     - +1,585 / +1,696 / +1,758
     - +1,527 / +1,651 / +1,721
   * - hold WNS, shift, SS / TT / FF (ps)
     - ≥ 0
     - +11.4 / +9.7 / +7.3
     - +10.2 / +8.6 / +9.0
   * - clk_core insertion and skew, own script, SS / FF (ps)
     - ≤ 350, ≤ 80
     - 303.0 and 67.9 / 229.3 and 62.2
     - 322.9 and 68.4 / 248.8 and 63.7
   * - clk_core mean arrival, SS / TT / FF (ps), sign-off
     -
     - 260.4 / 211.1 / 185.9
     - 288.6 / 232.2 / 202.5
   * - pclk mean arrival, SS / FF (ps), sign-off
     -
     - 140.4 / 99.5
     - 135.7 / 96.3
   * - port registers from the mean arrival, func, worst corner (ps)
     - ≤ 45.2
     - 43.5 (FF)
     - 37.4 (FF)
   * - clock slew at TT (ps)
     - ≤ 60
     - 58.3
     - 46.2
   * - static IR drop, VDD / VSS
     - ≤ 3%
     - 2.39% / 2.03%, 71.7 mW
     - 2.38% / 2.22%, 72.1 mW
   * - DRC, LVS, router markers
     - clean
     - 0, pass, 0
     - 0, pass, 0
   * - cells placed, cell area, utilization routed
     -
     - 66,422, 8,571 um2, 55.7%
     - 61,957, 8,339 um2, 55.3%
   * - SLVT share, own check
     - ≤ 25%
     - 1.9%
     - 2.2% (1,364 of 61,957)
   * - wire length, vias
     -
     - 347,116 um, 658,149
     - 337,865 um, 629,311
   * - lines, branches, mutants, faults
     - 90%, 90%, 85%, 70%
     - 99.4%, 99.2%, 96.7%, 95.0%, none listed
     - 99.4%, 99.2%, 96.7%, 95.0%, 17 of 17

The smallest margins and what sets them. Setup at SS, +10.6 ps, is the lane
product path from the sequencer's H beat register (u_seq.beat_h_i) into a
lane's first sum register, the broadcast of H to the three lanes followed by
the product tree; routing took about 7 ps from it after global routing, and
the ECO setup stage restored it. Hold, +8.6 ps at TT and +9.0 ps at FF, lies
on scan paths (QN to SI between consecutive flops of a chain) that hold
repair left at its 10 ps margin, less the change that the incremental route
made. The port registers lie at most 37.4 ps from the mean arrival (FF,
u_grid.port_data[19] on the west edge, 7.8 ps inside the limit). The worst
clock slew, 46.2 ps, is on the sequencer's gated leaf (u_seq.beat_y_i[31]).
Insertion delay at SS is 322.9 ps, 27 ps inside its limit.

What sign-off's notes in R3 leave out is what they left out in R2: DRC on 119
of 594 windows (45,384 markers in 16 stock-broken rules not judged; two more
draws are in drc.rst), the SRAMs as black boxes, LVS by metal tracing without
devices, and equivalence and the rtl check with scan_en = 0 only.
runs/routed.png is the routed block of R3 from the flow's final report.

``signoff run signoff/srr.toml --release -j 14`` on R3's build, with the
``runs/signoff.csv`` that R3 wrote, took 23 minutes::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srr: 30 passed; not applicable: lock, frozen, antenna, levels

Reproduction run (R4)
---------------------

R4 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
3d41f6f, on a machine laid anew, with an empty build folder and eight threads
as in R3. Commit 3d41f6f differs from the release commit f6febf5 only in run
records, documentation, the script that tabulates the DRC windows
(``scripts/drc_windows.py``) and the CI thread budget; no RTL, constraint,
flow script or view changed. An earlier try at this run was cut off when its machine was shut
down during the sign-off step, and left no record.

::

   SIGNOFF PASS srr: 29 passed; not applicable: lock, frozen, antenna, levels, record
   13 passed, 0 failed

The ECO setup stage logged the same repair as R3 (``worst slack max -6.7``,
20 cells resized, ``worst slack max 10.9``), the clock script the same
insertion and skew (SS 322.9 and 68.4 ps, FF 248.8 and 63.7 ps), and sign-off
the same cell count and SLVT share (1,364 of 61,957). Its ``rebuilt`` check
found the seven committed views equal to the rebuilt ones, and the
``runs/signoff.csv`` that ``--record`` wrote in the clone equals R3's in every
row, so the figures of R3 above stand for R4 as well. Most steps took a little
longer than in R3, 8,427 s (2 h 20 min) in all.

.. list-table::
   :header-rows: 1

   * - step
     - R3 (s)
     - R4 (s)
   * - layout
     - 4,063
     - 4,449
   * - eco
     - 1,599
     - 1,749
   * - views
     - 232
     - 230
   * - clock-tree, clock-tree-skew-fault
     - 47, 12
     - 47, 15
   * - cell-classes, final-check, check-faults
     - 4, 8, 146
     - 4, 11, 168
   * - sim-reset-final, sim-scan-final
     - 28, 107
     - 39, 122
   * - signoff-run
     - 1,452
     - 1,470
   * - views-check, views-check-fault
     - 87, 36
     - 89, 34
   * - total
     - 7,821
     - 8,427

``signoff run signoff/srr.toml --release -j 14`` on R4's build
(``--out build/signoff/release``) took 1,050 s::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srr: 30 passed; not applicable: lock, frozen, antenna, levels

Release run of 1.1 (R10, R10b): SIGNOFF PASS
--------------------------------------------

R10 is ``make signoff SIGNOFF_ARGS=--record`` on eight threads from a clean
clone of 768753f, the commit that starts a table access only while PSEL is
high, with the locked files beside it and an empty build folder. The bench
case of that fix, its fault and the document changes (3394b1e, nothing that
the layout reads) were pulled into the clone while the layout stage ran.
Layout took 5,583 s: synthesis 53,546 cells, setup −2.9 ps after placement,
the tree's sinks from 338.0 to 383.0 ps after balancing with 17 far-register
buffers, setup −7.0 and hold +4.8 ps after the tree's repair, 0 router
violations.

R10's ECO stage (6,061 s) failed in its slew step. Its setup session took the
routed block from −5.6 to +15.3 ps (23 cells resized), its hold session split
76 scan inputs off critical nets and added 1,092 shift-mode and 7 functional
hold buffers (hold +15.0 ps), and its incremental route stopped on DRT-1231
(``u_apb.tw_address[10]/D``) after 30 minutes; the route of every signal net
then ended with 0 violations. The slew step found the 62 loads of
``place11229`` (BUFx10) at up to 348.2 ps against 320, and its SLVT twin left
34 of them over, so the step stopped as it must. The layout stage's final
report already showed the net at 347 ps: the layout repairs slew 10% under the
limit on global-route parasitics, and routing took this net 20% past its
estimate.

77675df runs ``repair_design`` 5% under each limit on the routed block's
extracted parasitics in the ECO's hold session, and routes every signal net
from the first attempt. R10b is ``make signoff`` again in R10's checkout at
that commit: the layout was up to date (12 s), and every step from the ECO
stage on ran again. The slew repair found that one net and buffered it; the
route of every signal net took 55 minutes and ended with 0 violations; the
slew step then found no pin within 2% of the limit. The rebuilt views were
copied into the checkout's ``views/`` (``make views-update``) after the views
step and before sign-off, and committed as they were::

   SIGNOFF PASS srr: 30 passed; not applicable: frozen, antenna, levels, record
   13 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - step
     - R10 (s)
     - R10b (s)
   * - layout
     - 5,583
     - 12 (up to date)
   * - eco
     - 6,061, failed in the slew step
     - 3,870
   * - views
     -
     - 190
   * - clock-tree, clock-tree-skew-fault
     -
     - 44, 15
   * - cell-classes, final-check, check-faults
     -
     - 5, 10, 159
   * - sim-reset-final, sim-scan-final
     -
     - 26, 109
   * - signoff-run
     -
     - 1,531
   * - views-check, views-check-fault
     -
     - 91, 36

.. list-table::
   :header-rows: 1

   * - figure
     - limit or 1.1 target
     - R3 (1.0)
     - R10b (1.1)
   * - setup WNS, func, SS / TT / FF (ps)
     - ≥ 0, 1.1: ≥ +8 at SS
     - +10.6 / +149.8 / +220.0
     - +11.7 / +137.8 / +204.1
   * - hold WNS, func and shift, SS / TT / FF (ps)
     - ≥ 0, 1.1: ≥ +8 each
     - +10.2 / +8.6 / +9.0
     - +23.8 / +21.9 / +11.3
   * - setup WNS, shift, SS / TT / FF (ps)
     - ≥ 0
     - +1,527 / +1,651 / +1,721
     - +1,491 / +1,628 / +1,704
   * - clk_core insertion and skew, own script, SS / FF (ps)
     - ≤ 350, ≤ 80
     - 322.9 and 68.4 / 248.8 and 63.7
     - 340.1 and 47.6 / 237.9 and 38.0
   * - clk_core mean arrival, SS / TT / FF (ps), sign-off
     -
     - 288.6 / 232.2 / 202.5
     - 319.5 / 252.2 / 217.4
   * - pclk mean arrival, SS / FF (ps), sign-off
     -
     - 135.7 / 96.3
     - 191.7 / 131.4
   * - port registers from the mean arrival, func, worst corner (ps)
     - ≤ 45.2
     - 37.4 (FF)
     - 26.4 (SS)
   * - clock slew at TT (ps)
     - ≤ 60
     - 46.2
     - 48.7
   * - static IR drop, VDD / VSS
     - ≤ 3%
     - 2.38% / 2.22%, 72.1 mW
     - 1.95% / 2.09%, 51.9 mW
   * - DRC, LVS, router markers
     - clean
     - 0, pass, 0
     - 0, pass, 0
   * - cells placed, cell area, utilization
     - 1.1: ≤ 58,000, ≤ 8,100 um2
     - 61,957, 8,339 um2, 55.3%
     - 57,618, 8,075 um2, 54.8%
   * - workload power at TT
     - 1.1: ≤ 60 mW
     - 72.1 mW
     - 51.9 mW
   * - SLVT share, own check
     - ≤ 25%
     - 2.2%
     - 3.3% (1,897 of 57,618)
   * - wire length, vias
     -
     - 337,865 um, 629,311
     - 318,702 um, 572,160
   * - lines, branches, mutants, faults
     - 90%, 90%, 85%, 70%
     - 99.4%, 99.2%, 96.7%, 95.0%, 17 of 17
     - 99.4%, 99.2%, 96.7%, 95.0%, 18 of 18

The smallest margins. Functional and shift hold at FF, +11.3 ps, is the
closest to the 8 ps target; the ECO's repair ended at +15.0 ps before its
route. Setup at SS is +11.7 ps, 3.6 ps under the setup session's +15.3 ps.
Insertion delay at SS, 340.1 ps, is 9.9 ps inside its limit, 10.5 ps later
than R9's (329.6 ps); the tree's latest sink after balancing was 383.0 ps
(R9: 370.8 ps). The worst clock slew at TT, 48.7 ps, is on the sequencer's
gated leaf (``u_seq.window_1_i[0]``), and the worst data slew at SS
303.4 ps at ``gen_lane[1].u_lane.carry_q[15]/SE``. The largest drops lie at
clock buffers: VSS 14.6 mV at ``clkbuf_delay_23`` (96.3, 47.5 um), VDD
13.7 mV at ``clkbuf_leaf_26_clk_core_regs`` (210.9, 204.9 um).
``make views-check`` matched sign-off to 0.000 ps on 1,295 and 1,290 port
paths of the functional mode (SS, FF) and 1,647 and 1,640 of the shift mode.
runs/routed_r10.png is R10b's routed block after the ECO stage. Power over
the symbols alone on R10b's block (``make power-symbols``, three threads,
beside the release check below): 55.6 mW over 94,729 ns, against 51.9 mW over
the whole run.

``signoff run signoff/srr.toml --release -D flow=build/flow -j 12`` on R10b's
build (``--out build/signoff/release``), with the ``runs/signoff.csv`` that
R10b wrote and the views as committed, took about 21 minutes::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srr: 31 passed; not applicable: frozen, antenna, levels
