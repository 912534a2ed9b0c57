Area and power recovery runs
============================

These runs carry the changes of the release 1.1 plan from the release 1.0
flow toward a full run. T2 to T5 stop at the clock tree and judge one change
each. Figures are the flow's own, at SS with placement parasitics and the
clock wires at M5's resistance, unless a line says otherwise.

T2: macro clock gates behind ICGx2
----------------------------------

T2 placed the RTL with a clock gate in each SRAM wrapper, enabled by the
macro's chip enable, and repaired hold at SS, TT and FF. The tree stage fed
each gate, as it had fed the SRAM clock buffers of release 1.0, from the net
one level above the register leaf nearest the pin. The gate of the netlist is
ICGx2 in LVT, and the 25 fF macro clock pin loaded it to 121 ps of slew and
80 ps of delay at SS::

  1   25.7  161.3   75.1  441.6 ^ u_chan.u_ch0.u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
            121.2    3.8  445.4 ^ u_chan.u_ch0.u_ram/clk (fakeram7_256x256)

The macros became the latest sinks, and balancing chased them in every round
(sinks from 263.7 to 423.6 ps in round 0, to 453.6 ps in round 3) with 850
delay buffers, against 346 in release 1.0. With ICGx8DC in SLVT on the same
database the pin saw 30 ps of slew and the gate 32 ps of delay, and the tree
stage now swaps each macro gate to it. Fed one level above the nearest leaf
(run T2 again), the far buffers B0 to B2 still arrived 20 to 30 ps after the
latest register and the latest sink stood at 381.5 ps, against 349.4 ps in
release 1.0.

On T2's placement the scan chains reordered by leaf took the leaf crossings
from 2,997 to 238, the hold endpoints that the repair after the tree found from
2,828 to 1,352, and the hold buffers after that repair from 2,708 to 1,348.
The planned scan_en tree replaced 148 buffers of the placer's repair by 88.

T3: gates fed from the measured level
-------------------------------------

T3 rebuilt T2's tree with each gate fed from the lowest level whose edge
reaches the macro pin no later than the nearest leaf's registers, measured at
SS. Every gate took the level two above its leaf, and the macros arrived 8 to
40 ps before those registers (B0 309.5 ps against 317.4 ps). Balancing kept
the latest sink at 376.4 ps after its first round (244 delay buffers). T3 was
stopped during hold repair, where the worst endpoint, a scan input of the
butterflies that the chains of T3 did not yet reorder, stayed at −23.2 ps
through 1,800 buffers.

T4: all changes, outline moved
------------------------------

T4 took every change from synthesis on: the area mapping outside the delay
cones, the macro gates, the planned scan_en tree, the chains reordered by leaf
and hold at TT. Synthesis gave 53,421 cells that enter the floorplan, against
53,944 in T2, and setup after placement was −5.5 ps (TNS −33.5 ps) against
−4.6 ps (−36.6 ps) in release 1.0. Two faults showed:

- The floorplan derived the outline from the netlist's area, so the smaller
  netlist moved the die to 269.325 x 215.460 um, off the outline that the
  locked limits fix. The floorplan script now keeps 270.0 x 216.0 um, and the
  utilization at the floorplan is 53.7%.
- Balancing ran away: sinks from 229.3 to 380.6 ps in round 0, then latest
  sinks of 393.2, 441.5 and 489.8 ps, with 890 delay buffers and hold at
  −185.6 ps before repair.

R5 and R6: balancing and the area mapping
------------------------------------------

Run R5 was ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
f42d846 (T4's changes with the outline fixed and a balancing rule that left a
leaf alone once its latest sink lay within 30 ps of the latest). Its
floorplan kept 270.0 x 216.0 um at 53.7%, and setup after placement was
−6.7 ps (TNS −31.3 ps). Its tree still raised the latest sink from 309.6 ps in
round 0 to 316.7, 340.8 and 365.0 ps, with 528 delay buffers, because a delay
buffer adds 25 to 70 ps, not the 25 to 30 ps that the rule assumed. R5 was
stopped in its tree stage.

Run R6 continued R5's clone from the tree stage at 46782d1, whose rule takes
a delay buffer out again in the next round when it carried its leaf past the
latest sink of the tree as built::

  round 0: 232 leaves, sinks from 236.4 to 309.6 ps
  round 1: 3 delay buffers taken out again
  round 1: 232 leaves, sinks from 258.1 to 309.6 ps
  round 2: 232 leaves, sinks from 259.0 to 330.1 ps
  round 3: 232 leaves, sinks from 270.8 to 330.1 ps
  round 4: 232 leaves, sinks from 285.1 to 330.1 ps
  delay buffers in the clock tree: 216

The latest sink still rose by 20.5 ps in round 2, on a leaf that took no
buffer of its own. The rule checked only the buffered leaf, while a buffer
ahead of a leaf whose net also feeds a clock gate or a far-register buffer
delays the leaves below it as well.

Setup before the repair after the tree was −93.0 ps, against −58.6 ps in
release 1.0, and the repair stopped improving at −41.2 ps on the unload's
digit counter (``u_dft.u_unload.digits[16]``), a unit that the split mapped
for area::

   2400* |       9 |     120 |       79 |      0 |    49 |    +0.0% |  -41.224 |    -8759.5 |    -1610.5 |    154 | u_dft.u_unload.digits\[16\]$_SDFFE_PP0P_/D

R6 was stopped there, and the area mapping was taken out of the flow. A second
split that also kept for delay every unit whose worst endpoint after placement
in release 1.0 lay within 10 ps of the period (unload, pass control, schedule,
twiddle, buffer ports and sequencer) gave 55,617 cells at synthesis that enter
the floorplan, 1,673 more than the full delay mapping, and was not placed.

T7: delay buffers on a leaf's own sinks
---------------------------------------

T7 rebuilt R6's tree with the present balancing. Where a leaf's net also feeds
the clock pins of gates or far-register buffers, its delay buffer, a copy of
the leaf's driver, takes only the leaf's own sinks, so that the leaves below
keep their edge. Any buffer of the last round on the way to a leaf past the
latest sink of the tree as built is taken out again::

  round 0: 232 leaves, sinks from 236.4 to 309.6 ps
  round 1: 232 leaves, sinks from 258.1 to 309.6 ps
  round 2: 232 leaves, sinks from 259.0 to 309.6 ps
  round 3: 232 leaves, sinks from 264.7 to 309.6 ps
  delay buffers in the clock tree: 69

The latest sink stayed where the tree builder left it, 20.5 ps below R6's and
40 ps below release 1.0's, and every leaf ended within the 45 ps window with
69 delay buffers. T7 was stopped in the setup repair after the tree, which on
R6's area-mapped placement stood at −44.6 ps. A run before it (T6) took out
buffers along the whole way up but still put every buffer ahead of the
leaf's driver. It took out 4 buffers in round 1, among them that of the leaf
with the earliest sink, which then stayed at 236.4 ps, 73 ps before the
latest.

R7: development run to the ECO stage
------------------------------------

R7 was ``make signoff SIGNOFF_ARGS=--record`` on eight threads from a clean
clone of 1ba3d92 (every cone mapped for delay again). It was stopped in
placement once T7 had shown the newer balancing, and continued from there at
3f627e7, which changes only ``flow/cts_balance.tcl``. The layout step passed
(4,465 s from the restart). The ECO stage failed in its detailed route, as the
router found no access point on a pin of a net that the stage had not
touched::

  [ERROR DRT-1231] Pin u_dft.u_twiddle.fold_index\[1\]$_DFF_P_/D does not have access point
  Error: eco.tcl, 42 DRT-1231

Every later step needs the ECO's block, so the views, the checks of the
routed block, the netlist simulations and the sign-off run did not run
(``2 passed, 11 failed``). The figures below come from the routed block before
the ECO (``base/6_final.odb`` with its SPEF), read by ``make cell-classes``,
``make clock-tree`` and the flow's final report.

============================================  ===============  =====================
figure                                        release 1.0, R3  R7, before the ECO
============================================  ===============  =====================
setup after placement, SS                     −4.6 ps          −2.4 ps
setup and hold after the tree                 −1.6 / −0.2 ps   −0.1 / +4.8 ps
setup after routing, SS, before the ECO       −6.7 ps          −17.7 ps
setup after the ECO's setup session           +10.9 ps         +10.4 ps
hold before the ECO, shift / func             not recorded     −134.3 / −0.9 ps
insertion delay and skew, SS                  322.9 / 68.4 ps  307.0 / 64.3 ps
insertion delay and skew, FF                  248.8 / 63.7 ps  232.2 / 65.2 ps
balancing delay buffers                       346              346
standard cells placed                         61,957           59,509
hold buffers                                  3,096            1,231
hold buffers on scan inputs                   1,420            104
slew, capacitance and fanout repair           3,695            2,992
============================================  ===============  =====================

The R3 column before the ECO is that of T1, whose layout R3 rebuilt. The
ECO's setup session did run in R7 and brought setup from −17.7 ps to +10.4 ps
before the hold session failed. R7's balancing ended with sinks from 293.3 to
348.7 ps at placement parasitics: the leaves that took a copy of their driver
in round 3 unloaded nets whose other leaves then came 9 ps earlier, and round 4
was the last. The DRT-1231 stop is the trap that the flow notes give for an
ECO route on a routed block, and the ECO stage does not yet recover from it.

Sign-off's power check was run on the same block before the ECO
(``signoff run signoff/srr.toml --only power,size,slack,clocks`` with the
flow folder pointed at it), on the workload run and window of release 1.0. It
passed with 28.58 mW from Liberty and the 27.0 mW SRAM estimate, 55.6 mW in
all against 72.1 mW in R4. The seven macros draw 5.12 mW from Liberty in place
of 21.76 mW: 0.14 mW for each channel bank, 0.75 to 1.21 mW for each working
buffer and 0.93 mW for the twiddle table. The SRAM figures rest on the
typical-only fakeram views and the specification's estimate, so they are
estimates. The slack and clock checks of that run are not recorded here.

R7, continued: ECO stage and sign-off (R7b)
-------------------------------------------

The ECO stage was changed to route in sessions of its own (``flow/eco.tcl``
writes the legalized block, ``flow/eco_route.tcl`` routes it, and ``make
eco-route`` routes again after DRT-1231 with the nets on the reported pins'
cells unrouted, four attempts at most). The steps from ``eco`` on were then
run on R7's routed block in R7's clone with that change (``scripts/ci.sh eco
views clock-tree ... views-check-fault`` on eight threads, without
``--record``). The first route stopped on the same pin as R7; the second
unrouted 5 nets on that flop and ended with 0 violations (19 min 40 s). The
ECO stage took 3,244 s in all. The run ended ``11 passed, 1 failed``: every
own step passed, and the sign-off run failed.

Sign-off on that block (``SIGNOFF FAIL srr: 25 passed; failed: rtl, slack,
electrical, rebuilt, record``, 1,481 s):

============================================  ===============  =======================  ================
figure                                        release 1.0, R3  R7b, after the ECO       1.1 target
============================================  ===============  =======================  ================
workload power at TT (power check)            72.09 mW         55.59 mW                 ≤ 60.0 mW
standard cells placed (placement check)       61,957           59,747                   ≤ 58,000
cell area (placement check)                   8,339.4 um2      8,157.8 um2              ≤ 8,100 um2
setup WNS, func, SS                           +10.6 ps         −12.0 ps (2 endpoints)   ≥ +8 ps
hold WNS, SS / TT / FF (func and shift)       +10.2/+8.6/+9.0  +21.8 / +15.4 / +9.8     ≥ +8 ps each
clock skew (clocks check) / latency, SS       not recorded     59.6 / 287.6 ps
port registers from the mean, SS / TT / FF    37.4 ps (FF)     34.6 / 25.4 / 30.6 ps    ≤ 45.2 ps
clock slew at TT                              46.2 ps          45.6 ps                  ≤ 60 ps
IR drop                                       2.38%            2.09%                    ≤ 3%
insertion and skew, own script, SS            322.9 / 68.4 ps  307.3 / 64.2 ps          ≤ 350 / 80 ps
insertion and skew, own script, FF            248.8 / 63.7 ps  232.4 / 65.1 ps          ≤ 350 / 80 ps
hold buffers / on scan inputs                 3,096 / 1,420    1,469 / 115
bench_symbol_cycles                           34,970           34,970                   unchanged
============================================  ===============  =======================  ================

The failures, as sign-off gives them:

- ``slack``: setup at SS −12.0 ps from ``u_dft.u_pass.u_output.offset[1]``
  to ``u_dft.u_pass.u_output.base[11]``, 2 of 13,262 endpoints. The ECO's
  setup session had left +10.4 ps; its hold session then repaired shift mode
  first (−134.3 ps), with the shift constraints' 10 ns period, and its buffers
  are not judged against functional setup in that session.
- ``electrical``: 4 pins over the 0.32 ns slew limit at FF by at most 0.6 ps
  (``_084484_/B`` 0.3206 ns), in both modes.
- ``rtl``: an error, not a verdict: ``nothing behind [[retimed]] changed in
  the random cycles (u_dft.u_bfly.partial[113], ...); check the design's
  clocks and each reset's level``. Release 1.0 passed this check. The
  butterfly's retimed registers follow the working buffers' read data, whose
  macros are now clocked through their gates; that the gates are the cause
  has not been shown.
- ``rebuilt``: the committed views are release 1.0's.
- ``record``: the run was made without ``--record``.

The other 25 checks passed, among them bench, coverage, mutants, gatesim,
equiv, crossings, clocks, power, ir, drc, lvs and faults (17 of 17).

Power over the symbols alone, on the same block: ``signoff run
signoff/srr_symbols.toml --only power`` (``make power-symbols``), whose window
starts at the workload run's first grid beat (29,753.804 ns, clk_core edge
32,914 at the bench's 0.904 ns period) and ends with the run, gave 59.05 mW
over 94,729 ns, against 55.59 mW over the whole 124,483 ns run (both on two
threads, power check only). The window before the first beat, which holds the
reset, the twiddle table load over APB and the enable write, averages about
44.5 mW. The class figures, whole run against symbols only: clock 8.66 and
8.67 mW, sequential 8.99 and 9.33 mW, combinational 5.82 and 7.62 mW, macros
32.12 and 33.44 mW (27.0 mW of each the SRAM estimate).

C1: register clock gates, trial to the tree
-------------------------------------------

C1 built the flow of 2c68f49 (register clock gates from synthesis) from
synthesis through the tree stage, on six threads in a work folder of its own
(``make place`` and the flow's ``cts`` target). Its first tree stage stopped
in balancing, because the new gate of the APB registers sits on pclk, whose
sinks have no clk_core arrival; balancing now takes only gates whose clock pin
is on clk_core's tree, and the tree stage was run again from the placed block.

Synthesis gave 44 register gates (45 sets of eight or more flops share an
enable on clk_core or pclk; registers behind the design's own gates were left
with their multiplexers). Placement and the tree, against R7 at the same
stages:

============================================  ===============  =====================
figure                                        R7               C1
============================================  ===============  =====================
synthesized cells (flow's synthesis report)   58,738           53,380
synthesized area, macros included             29,676.4 um2     29,183.3 um2
placement repair buffers (RSZ-0038)           3,175            2,688
setup after placement, SS                     −2.4 ps          −5.0 ps (TNS −89.7)
leaves balanced; sinks after balancing        not recorded     354; 293.1 to 338.0 ps
setup / hold after the tree                   −0.1 / +4.8 ps   −17.8 / +8.5 ps (TNS −88.6)
standard cells after the tree (taps aside)    59,269           55,678
standard cell area after the tree             8,111.9 um2      7,870.0 um2
clock tree cells after the tree               765              1,051
hold buffers after the tree                   not recorded     1,543
============================================  ===============  =====================

Cells and area after the tree were counted by ``scripts/cell_classes.tcl``
and a sum of master areas on each ``4_cts.odb``. The worst path after the tree
runs from the twiddle multiply's product register through its carry chain
into ``u_dft.g_port[0].u_port.wdata[35]``: 842 ps of logic, launched at
328.2 ps and captured at 294.5 ps. The gated nets took 286 more tree cells
than R7's tree. C1 was not routed, so its figures after routing, the ECO and
sign-off are not known.

C1's count includes 44 tie cells without load (56 tie cells against R7's 12):
the floorplan gives each tied pin a tie cell of its own, and the scan swap
then moved the gates' scan enables to scan_en. The scan swap now removes such
a tie cell (931f892); the floorplan of C1's netlist run again with it ended
with 20 tie cells, none without load. C1's count less those 44 is 55,634.

E1: the ECO's shift repair kept off critical nets
--------------------------------------------------

E1 ran the ECO stage's two repair sessions of 30d4ac1 (``flow/eco_setup.tcl``
and ``flow/eco.tcl``, three threads, a work folder of its own) on R7's routed
block, the start of R7b. The setup session ended as in R7b (80 cells resized,
worst setup +10.4 ps) and listed 17,577 nets whose driver lies within 100 ps
of its functional setup limit. The shift repair, with those nets set
dont_touch, split 2 scan inputs off them (one is the scan input of
``u_dft.u_pass.u_output.exponent[1]`` on the net that R7b's 83 ps delay cell
had slowed), inserted 210 hold buffers (R7b 212) and ended at +10.6 ps of
shift-mode hold; the functional repair inserted 26 (as R7b) and ended at
+10.1 ps. Of the 238 new cells, only the 2 split cells sit on a listed net.
The detailed route of E1 was stopped by the machine's memory limit (its
24 GB beside R8's detailed route), so E1's routed slack was not measured.

R8: development run with the register gates
--------------------------------------------

R8 built a clean clone of 79ed7dd (the register gates, the tie cell removal
and a slew repair margin of 10%) with the locked files beside it, ``make
layout`` on eight threads: 5,967 s to the routed block. Its layout files equal
those of 6bd478c and a6495f4, which changed only the ECO stage and records.

=============================================  ===============  ===============
figure (flow logs, SS)                         C1               R8
=============================================  ===============  ===============
setup after placement                          −5.0 ps          −4.5 ps (TNS −39.0)
sinks after balancing (tree stage's estimate)  293.1 to 338.0   325.9 to 370.8 ps
delay buffers in the clock tree                345              573
setup / hold after the tree                    −17.8 / +8.5 ps  −36.4 / +4.7 ps
setup / hold after global route repair                          −16.8 / +10.0 ps
setup of the routed block (ECO setup session)                   −2.6 ps
=============================================  ===============  ===============

The ECO stage of 30d4ac1 ran in R8's clone: sizing took setup from −2.6 to
+2.3 ps (25 cells), 1 scan input was split off the 20,027 nets near their
limit, and the hold repairs added 56 (shift) and 131 (functional) buffers.
Its detailed route then stopped four times on DRT-1231, each time on another
scan flop pin (``u_dft.u_bfly.sums[179]/SI``, ``u_seq.window_1_i[5]/SE``,
``u_dft.u_bfly.product[545]/SI``, ``u_dft.u_bfly.product[219]/SE``), in the
router's second optimization pass, and the run stopped there (5,766 s).

E2 then ran the ECO stage of 6bd478c on R8's routed block in a work folder of
its own: the setup session gave ``u_dft.g_port[0].u_port.wdata[17]`` and
``u_dft.g_port[1].u_port.wdata[17]`` a clock delay buffer each (sizing had
stopped at +2.3 and +3.9 ps; their own hold was +42.3 and +41.5 ps), which
took the session's worst setup to +10.3 ps; the hold session split 1 scan
input, added 56 and 132 hold buffers and ended at +10.0 ps in both modes. Its
route was the second-attempt route of a6495f4 (every signal net routed again
along its guides, 56,075 nets, clock nets kept), run directly as the first
attempt on twelve threads.
Its route ended with 0 violations, and the flow wrote the variant's final
report and GDS.

E2's ECO results were copied into R8's clone (which had been brought to
a6495f4, whose layout files are unchanged), and the steps after ``eco`` ran
there (``scripts/ci.sh eco views ... views-check-fault`` on twelve threads,
``--record``): 11 passed, 1 failed (signoff-run). Step times: views 228 s,
clock-tree 48 s, check-faults 184 s, sim-reset-final 38 s, sim-scan-final
155 s, signoff-run 1,435 s, views-check 107 s. The clone sat where there is no
lock folder beside it, so sign-off's lock check was not applicable.

Sign-off (``SIGNOFF FAIL srr: 26 passed; failed: slack, clocks, rebuilt``):

============================================  ===============  =======================  ================
figure                                        release 1.0, R3  R8 (E2's ECO)            1.1 target
============================================  ===============  =======================  ================
workload power at TT (power check)            72.09 mW         51.65 mW                 ≤ 60.0 mW
standard cells placed (placement check)       61,957           56,687                   ≤ 58,000
cell area (placement check)                   8,339.4 um2      7,975.3 um2              ≤ 8,100 um2
setup WNS, func, SS                           +10.6 ps         +6.1 ps                  ≥ +8 ps
hold WNS, func, SS / TT / FF                  +10.2/+8.6/+9.0  +18.8 / +16.0 / +7.8     ≥ +8 ps each
hold WNS, shift, SS / TT / FF                 +10.2/+8.6/+9.0  −109.2 / −91.3 / −87.3   ≥ +8 ps each
port registers from the mean, SS / TT / FF    37.4 ps (FF)     15.3 / 16.3 / 20.9 ps    ≤ 45.2 ps
clock slew at TT                              46.2 ps          68.7 ps (16 pins)        ≤ 60 ps
IR drop                                       2.38%            2.02%                    ≤ 3%
insertion and skew, own script, SS            322.9 / 68.4 ps  331.2 / 45.0 ps          ≤ 350 / 80 ps
insertion and skew, own script, FF            248.8 / 63.7 ps  230.8 / 38.0 ps          ≤ 350 / 80 ps
hold buffers (cell classes)                   3,096            2,159
bench_symbol_cycles                           34,970           34,970                   unchanged
============================================  ===============  =======================  ================

Power by class: clock 7.57 mW, sequential 6.34 mW, combinational 5.61 mW,
macros 32.12 mW (27.0 mW of it the SRAM estimate). The failures:

- ``slack``: shift-mode hold at every corner, 51 endpoints, worst
  ``u_apb.tw_wdata[7]`` into ``u_core_regs.access_wdata[7]`` (−109.2 ps at
  SS). The ECO's shift session had reported +10.0 ps: OpenSTA passes no clock
  edge through an ICG whose SE is held at 1, so with scan_en = 1 the registers
  behind the register gates were untimed there, while sign-off times them.
  e029f91 takes the gates' SE pins as 0 in that session; run on E2's database
  (trial E3, before routing), the session then inserted 331 shift hold buffers
  in place of 56 and ended at +10.0 ps. E3 was not routed.
- ``clocks``: clock slew at TT 68.7 ps on 16 pins of ``clknet_3_7_0_pclk_regs``,
  a level-3 net of pclk's tree (BUFx16f) that drives 20 register clock pins
  over 45 um (``u_apb.wdata_high[0]`` among them). Not yet repaired.
- ``rebuilt``: the committed views are release 1.0's.

Setup at SS passed sign-off (+6.1 ps, ``u_seq.beat_h_q[41]`` into
``gen_lane[2].u_lane.carry_i[17]``), below the 1.1 target of +8 ps; the ECO
setup session had read +10.3 ps for that endpoint's worst path before the hold
buffers and the route. Functional hold at FF (+7.8 ps) is below the 8 ps
target. The rtl check passed; two registers behind ``[[retimed]]``
(``u_dft.u_bfly.partial[113]`` and ``partial[227]``) never changed in its
random cycles. Mutants 96.7% (95.0% control), coverage 99.4% lines and 99.2%
branches, faults 17 of 17, DRC and LVS passed.

R8's cells by class (``make cell-classes`` on the final block, 64,712 cells
with 8,018 taps and end caps and 7 macros): logic 42,669, registers 6,224,
hold buffers 2,159 (1,913 on register data inputs, 232 on scan inputs, 14 on
SRAM inputs), slew, capacitance and fanout repair 3,333, clock tree 1,275
(573 balancing delay buffers, 472 buffers, 230 balancing loads), port buffers
616, setup repair 311, scan_en tree 87, tie cells 12, one lockup latch.

C2: far-register buffers for heavy groups, tree stage only
-----------------------------------------------------------

C2 ran the flow's tree step (``do-4_1_cts``, seven threads) on R8's placed
block with the far-register rule that also buffers a group of eight or more
registers more than 25 um from its clock buffer. It placed 15 such buffers
(R8: 9), among them one for the 20 pins of ``clknet_3_7_0_pclk_regs`` whose
clock slew sign-off had read at 68.7 ps in R8, and 8 to 14 pins on three more
level-3 nets of pclk's tree and on two clk_core leaves. The latest sink before
balancing stayed at 372.5 ps. C2 was not routed, so its clock slew after
routing is not known.

E4: ECO margins of 15 ps, repair sessions only
-----------------------------------------------

R8 ended sign-off 4.2 ps below the ECO setup session's worst setup (+6.1
against +10.3 ps) and 2.2 ps below the hold session's functional hold at FF
(+7.8 against +10.0 ps): the hold buffers and the route after the sessions
move slack again. E4 ran the two repair sessions (``flow/eco_setup.tcl`` and
``flow/eco.tcl``, six threads, a work folder of its own) on R8's routed block
with every margin at 15 ps: the setup repair's margin, the endpoints that may
take a clock delay buffer, the scan inputs split off critical nets, and both
hold repairs with the setup margin that the functional one keeps.

============================================  ==================  ==================
ECO session figure, R8's routed block         E2/E3 (10 ps)       E4 (15 ps)
============================================  ==================  ==================
cells resized by the setup repair             25                  102
registers given a clock delay buffer          2                   2
worst setup after the setup session           +10.3 ps            +15.5 ps
nets within 100 ps of their setup limit       20,023              19,505
scan inputs split off those nets              2                   106
shift hold buffers, shift hold after          331, +10.0 ps       948, +11.5 ps
functional hold buffers, hold after           14, +10.0 ps        9, +15.0 ps
============================================  ==================  ==================

The shift repair stopped at +11.5 ps on ``u_dft.u_bfly.first_sums[44]/D``,
whose net lies on the list kept from it; the functional repair then took that
path to +15 ps. A first try with the clock delay rule's hold threshold raised
to 45 ps gave no register a clock delay (their hold was +42.3 and +41.5 ps) and
left setup at +2.3 ps, so the threshold stays at 40 ps: the buffer's 25 ps at
SS and the 15 ps margin, the buffer being faster at FF. A second try with a
12 ps shift margin took about as many cells (36 split, 410 shift and 650
functional hold buffers), since the functional repair then met the same
short links. E4 was not routed; the run of the present flow measures the
figures after the route.

R9: development run of the present flow
---------------------------------------

R9 was ``make signoff SIGNOFF_ARGS=--record`` on eight threads from a clean
clone of e521801 (the shift session's gate scan enables and the tree stage's
far-register rule) with the locked files beside it. The ECO scripts of 1d20413
(margins of 15 ps, trial E4) were taken into the clone before its ECO stage
began; they change nothing that the layout stages read. Layout took 6,013 s:
setup −4.5 ps after placement, the tree's sinks from 325.9 to 370.8 ps with 15
far-register buffers, setup −36.4 and hold +4.7 ps after the tree.

The ECO stage took 5,735 s. The setup session took the routed block from
+1.2 ps to +5.8 ps by sizing (15 cells) and to +15.1 ps with a clock delay
buffer on the two DFT ports' ``wdata[17]``; it listed 20,034 nets within
100 ps of their setup limit. The hold session split 112 scan inputs off them,
took shift-mode hold from −111.8 to +11.4 ps with 952 buffers and functional
hold to +15.0 ps with 12 more. The first route attempt stopped on DRT-1231
(``u_dft.u_bfly.product[219]/SE``); the second, with every signal net routed
again along its guides, ended with 0 violations.

Sign-off (1,720 s) ended ``SIGNOFF FAIL srr: 28 passed; failed: electrical,
rebuilt``, with lock judged. The electrical failure was slew at FF: 14 loads
of ``net11927`` (119 loads, BUFx10 ``place11928``) at up to 320.7 ps against
320 ps, where the ECO's route had left a net that placement's repair had
sized 10% under the limit. ``views-check-fault`` failed as well: its case with
the two corners' clk_core reference registers exchanged passed the read-back
check at 0.936 ps, under its 1 ps limit, since those registers' SS arrivals lie
0.9 ps apart on this block.

Three changes followed. fc628dd ends the ECO stage with a slew step that swaps
the driver of any net whose loads come within 2% of the limit to the SLVT cell
of the same footprint, from the block's own extraction; it found only
``place11928`` and took its loads to 317.4 ps. 74ebf2e sets the read-back
limit to 0.1 ps, since the views give 0.000 ps on R8 and R9; the swapped case
then fails at 0.936 ps. The slew step was run on R9's routed block with the
recipe's command, and ``make signoff`` again from the ECO stage's final report
(R9b: the layout stage was up to date, ECO 192 s, sign-off 1,814 s): 12 of
13 steps passed, and sign-off ended ``SIGNOFF FAIL srr: 26 passed; failed:
routing, drc, lvs, rebuilt``. The slew step had written its database after
``extract_parasitics``, which orders every net's wires: the GDS lost 6 short M2
wires and vias (gds/wires), and the wires' patches were gone (routing's and
the deck's spacing, enclosure and minimum area rules). 3de1ac4 extracts in a
session of its own that writes no database; on E2's routed block the two
sessions leave every wire as it was, and the parasitics extracted from the
ordered wires equal those from the original ones, so R9b's views and timing
stand for the block that the present flow builds. R9's routed block before the
slew step was overwritten, so the fixed step has not run on it. On E2's routed
block (R8's, routed by the ECO of 6bd478c) the two sessions of 3de1ac4 swapped
the same driver (6 loads within 2% there, none after), left every wire as it
was, and after the flow's final report and GDS sign-off's ``lvs`` (7 of 7) and
``routing`` (``--only``, four and six threads) passed.

============================================  ===============  =====================  ================
figure (sign-off, R9b)                        release 1.0, R3  R9b                    1.1 target
============================================  ===============  =====================  ================
workload power at TT (power check)            72.09 mW         51.70 mW               ≤ 60.0 mW
standard cells placed (placement check)       61,957           57,586                 ≤ 58,000
cell area (placement check)                   8,339.4 um2      8,062.5 um2            ≤ 8,100 um2
setup WNS, func, SS                           +10.6 ps         +13.4 ps               ≥ +8 ps
hold WNS, func, SS / TT / FF                  +10.2/+8.6/+9.0  +28.9 / +20.4 / +9.6   ≥ +8 ps each
hold WNS, shift, SS / TT / FF                 +10.2/+8.6/+9.0  +28.9 / +20.4 / +9.6   ≥ +8 ps each
port registers from the mean                  37.4 ps (FF)     21.1 ps                ≤ 45.2 ps
clock slew at TT                              46.2 ps          37.3 ps                ≤ 60 ps
IR drop, VDD / VSS                            2.38% / 2.22%    2.03% / 1.82%          ≤ 3%
insertion and skew, own script, SS            322.9 / 68.4 ps  329.6 / 42.8 ps        ≤ 350 / 80 ps
insertion and skew, own script, FF            248.8 / 63.7 ps  230.2 / 37.7 ps        ≤ 350 / 80 ps
SLVT share (own final check)                  2.2%             3.5% (2,022 cells)     ≤ 25%
bench_symbol_cycles                           34,970           34,970                 unchanged
============================================  ===============  =====================  ================

Power by class: clock 7.61 mW, sequential 6.34 mW, combinational 5.64 mW,
macros 32.12 mW (27.0 mW of it the SRAM estimate), leakage 1.05 mW. Mutants
96.7% (95.0% control), coverage 99.4% lines and 99.2% branches, faults 17 of
17, rtl passed (27 of 19,869 compare points rest on its random cycles). The
figures of R9's first sign-off equal R9b's to 0.001% (power 51.7043 against
51.7046 mW); ``runs/signoff.csv`` is that run's ``--record``. The cells by
class are R9's column of ``cells.rst``.

Power over the symbols alone on R9b's block (``make power-symbols``, six
threads): 55.40 mW over 94,729 ns, against 51.70 mW over the whole run; by
class clock 7.82, sequential 6.75, combinational 7.39 and macros 33.44 mW
(27.0 mW of it the SRAM estimate), leakage 1.05 mW.
