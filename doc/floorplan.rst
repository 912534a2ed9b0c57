Floorplan
=========

``srr`` is a flat rectangular block with its seven SRAM macros along the north
edge. The five 2048x39 macros stand upright in a row in face-to-face pairs, the
two 256x256 channel banks face each other in the north-east, and the logic fills
the band below the row and the region below the banks. The floorplan, pins,
power grid and scan insertion are written in ``flow/`` as scripts that find
every object by query. The outline has been fixed at 270.0 x 216.0 um since the
RTL was frozen, and the locked limits hold its area.

Outline
-------

The outline was derived from the synthesized netlist of run P2, the complete
RTL at three lanes. The cell area counts every flop at the area of the scan
flop that replaces it after the floorplan. Cells and macros fill 54% of the
core, and the die is 1.25 times as wide as it is tall. The core keeps a margin of 2.16 um (eight rows) to
the die on every side, and the row count is kept even so that the die width
lies on the 1 nm grid.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cell area, scan flops counted
     - 7,844 um²
   * - macro area (5 x 20.33 x 166.6 plus 2 x 33.25 x 84.0)
     - 22,521 um²
   * - core area at 54%
     - (7,844 + 22,521) / 0.54 = 56,230 um²
   * - die
     - 270.000 x 216.000 um (1.250)
   * - core
     - 265.680 x 211.680 um, 784 rows
   * - utilization at the floorplan
     - 54.0% (54.4% with the tap and end cells)

Since the RTL was frozen, ``flow/floorplan.tcl`` keeps this outline whatever
the netlist's area, and the floorplan check holds the utilization within two
points of 54%.

Macros
------

Macros are found by master name, and each one's role by the name of its
wrapper instance (``u_b0`` to ``u_b3``, ``u_tw``, ``u_ch0``, ``u_ch1``). A
missing, doubled or mismatched macro stops the floorplan. All pins of both
macro types lie on the west edge on M4. Mirrored (MY) a macro turns its pins
east, so a MY macro and an R0 macro to its east face each other across a
channel. Only R0 and MY are used, which keeps the read data (the lower 67.5 um
of the 2048x39 pin edge) next to the band below the row.

.. list-table::
   :header-rows: 1

   * - role
     - master
     - orientation
     - lower left (um)
     - pins face
   * - B0
     - fakeram7_2048x39
     - MY
     - 10.160, 46.992
     - channel A
   * - B1
     - fakeram7_2048x39
     - R0
     - 48.873, 46.992
     - channel A
   * - B2
     - fakeram7_2048x39
     - MY
     - 73.202, 46.992
     - channel B
   * - B3
     - fakeram7_2048x39
     - R0
     - 111.915, 46.992
     - channel B
   * - TW
     - fakeram7_2048x39
     - MY
     - 136.245, 46.992
     - mapper channel
   * - CH0
     - fakeram7_256x256
     - MY
     - 174.958, 129.600
     - bank channel
   * - CH1
     - fakeram7_256x256
     - R0
     - 226.590, 129.600
     - bank channel

From west to east the row holds an edge gap of 8 um, B0, channel A, B1, a
closed gap of 4 um between macro backs, B2, channel B, B3, a second closed gap,
TW, the mapper channel, CH0, the bank channel, CH1 and the east edge gap. The
four channels share what the macros and gaps leave of the core width:

   (265.680 − 5 x 20.33 − 2 x 33.25 − 2 x 8 − 2 x 4) / 4 = 18.4 um

Each macro's top lies on the last row edge below the core's top. The band below
the 2048x39 row is 44.8 um tall and runs the full core width. It holds the
grid input at the west edge, the butterflies and twiddle multiply below the
centre of the row, and the Y transport toward the lanes. The lanes sit in the
127.4 um below the channel banks, next to the echo pins. The mapper channel is
open to the south below CH0, so the mapper and the twiddle address logic join
the band there.

Keep-outs
---------

Every macro has a hard placement blockage of 2 um on its west, east and south
sides, and tap insertion cuts the rows 2 um from each macro. The gaps between
macro backs are closed by a hard blockage over their full height. The blockages
lie beside the macros, not over them, since the macro placer would otherwise
count the macro area twice. The placer finds every macro fixed and places
none.

Pins
----

Pins are placed in bus order, spread evenly over the segment of their edge and
snapped to the routing tracks (pitch 0.048 um on M4 and M5). North and south
pins are on M5, west and east pins on M4, each 0.192 um long.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - segment
     - pins
     - pitch
   * - cw_*
     - north
     - over the mapper channel, 158.6 to 173.0 um
     - 67
     - 0.192 um
   * - chan_*
     - north
     - over CH0, the bank channel and CH1, 175.0 to 259.8 um
     - 259
     - 0.288 um
   * - grid_*
     - west
     - along the band, 2.2 to 45.0 um
     - 99
     - 0.432 um
   * - echo_*
     - east
     - below the channel banks, 2.2 to 127.6 um
     - 99
     - 1.248 um
   * - APB, pclk, presetn
     - south
     - 40.5 to 131.0 um
     - 84
     - 1.056 um
   * - clk_core, core_rst_n
     - south
     - centre, 133.0 to 137.0 um
     - 2
     - 1.968 um
   * - scan_en, test_mode, scan_in, scan_out
     - south
     - 139.0 to 202.5 um
     - 18
     - 3.504 um

Clocking and constraints
------------------------

clk_core enters at the centre of the south edge and pclk at the west end of
the APB group. The tree over clk_core, its clock gates and the seven macro
clock pins is built by the clock tree stage described below. The constraints are arranged by
mode:

.. list-table::
   :header-rows: 1

   * - file
     - use
     - clocks
     - test inputs
   * - ``constraints/srr_func.sdc``
     - functional sign-off
     - clk_core 904.2 ps, pclk 10 ns, asynchronous
     - scan_en = 0, test_mode = 0
   * - ``constraints/srr_shift.sdc``
     - scan shift sign-off
     - both 10 ns, in phase, timed together
     - scan_en = 1, test_mode = 1
   * - ``flow/srr.sdc``
     - synthesis, floorplan and placement
     - as functional
     - test_mode = 0, scan_en free

Both modes use 27 ps of setup and 8 ps of hold uncertainty and a 5% derate on
cells and nets, early and late. The fakeram views are typical only, so their
instances carry a 10% derate. Port delays count from the mean clock arrival at
the registers. Crossings between clk_core and pclk keep a bound of one core
period with no hold check in the functional mode. The flow leaves scan_en free
because the scan flops' timing checks on SI depend on SE, so with scan_en held
at 0 the shift paths would receive no hold repair.

Clock tree
----------

The tree builder runs over the whole of clk_core, the nine clock gates of
the RTL, the register gates of synthesis and their branches included (``flow/cts_pre.tcl``, ``CTS_ARGS`` in
``flow/config.mk``). Clock nets are estimated with the resistance of M5
(19 ohm/um) in place of the platform's 51 ohm/um, and the upper half of the
levels is routed with the builder's non-default rule. Buffers are BUFx16f in
SLVT with a BUFx24 root, and sinks are clustered by 30 within 60 um. LVT
buffers and the default clusters gave about 400 ps of insertion at SS on the
placed design, over the 350 ps limit, and the SLVT tree gives about 330 ps.
The roughly 600 clock buffers count toward the SLVT share.

Each macro is clocked through a clock gate of its own, enabled by its chip
enable. The seven gates' clock pins are taken off the net before the tree is
built, because the builder would otherwise put each gate in a leaf cluster,
and the gate's delay would then clock the macro after its flops
(``flow/cts_pre.tcl``). Once the tree exists, each gate is placed just outside
the macro edge beside the clock pin and fed from the tree above the register
leaf nearest the pin (``flow/cts_sram.tcl``). The level is measured at SS: the
lowest level whose edge reaches the pin no later than that leaf's registers,
since the long wire to a far pin and the gate's delay can otherwise make the
macro the latest sink, to which every other leaf is then balanced. The gate of
the netlist (ICGx2, LVT) drove the 25 fF clock pin with a slew of 121 ps and
80 ps of delay at SS, so each macro gate becomes ICGx8DC in SLVT (30 ps of slew
and 32 ps of delay).

The builder leaves a few registers on nets whose buffer is 60 um and more
away, where the clock slew at typical reaches 58 ps against its limit of
60 ps (run R2). ``flow/cts_reach.tcl`` gives each group of registers that lie
more than 50 um from their clock buffer a BUFx4f (SLVT) of its own beside
them, and so a group of eight or more registers more than 25 um away: in run
R8 pclk's H-tree had left 19 registers 31 to 46 um from a level-3 buffer, and
sign-off read 68.7 ps of clock slew at TT on 16 of them.

The builder balances levels and gated branches only to within about 100 ps at
SS. ``flow/cts_balance.tcl`` then measures every leaf at the slow corner and
puts a delay buffer (BUFx4, LVT) ahead of the driver of each leaf whose first
sink lies more than 45 ps before the latest sink, in up to four rounds. The
latest leaves are those of the received-grid port registers at the west edge,
far from the clock pin. Sign-off holds port registers to within 45.2 ps (5% of
the period) of the mean arrival, and with a window of 60 ps those registers
came 43.5 ps after it (R2). The narrower window raises the mean toward them:
in R3 the worst port register lies 37.4 ps from the mean (FF). It costs 233
more delay buffers and 20 ps of insertion delay at SS (322.9 ps against
303.0 ps), and the skew after routing stays near 68 ps. After
the tree the constraints are read again with propagated clocks, so that the
port delays follow the measured mean arrival, and setup and hold are repaired
at both corners together.

Insertion delay and skew are measured by ``scripts/clock_tree.tcl`` over every
flop and macro clock pin of clk_core, one corner a session (``make
clock-tree``).

Repair and ECO
--------------

Setup is repaired after placement, after the tree and after global routing,
and hold after the tree and after global routing, each time at SS, TT and FF
together with a hold margin of 10 ps. TT is among the repair corners because
sign-off judges hold there too, and release 1.0 ended at +8.6 ps at TT on
paths that no step had repaired at that corner. The flow times only the functional
constraints, with scan_en left free so that the scan paths get hold repair.

The platform bars every cell with ``xp`` in its name, the delay cells HB1xp67
to HB4xp67 among them, so hold was repaired with BUFx2 alone. Hold endpoints
need up to about 90 ps before repair (SRAM inputs, port registers and scan
inputs), and run R2 ended with 7,866 BUFx2 in 3,566 chains of up to eight. The
hold repair after the tree therefore runs with the HB cells freed, and only
that repair and the ECO stage's use them. From the same tree of run R2, hold
repair took 2,807 cells with them and 6,186 without, and the repair without
them still left 31 ps unrepaired.

Routing takes a few picoseconds from the paths that repair after global
routing leaves at zero slack, and hold misses of the shift mode stay after
routing, because the flow times only the functional constraints. ``make eco``
repairs both on the routed database as a flow variant of its own, in two
sessions. ``flow/eco_setup.tcl`` reads the extracted parasitics and the
functional constraints alone and repairs setup at SS and FF with a margin of
10 ps by threshold swaps and upsizing, which add no net. An endpoint still
short of the margin then gets a delay buffer (BUFx4, about 25 ps at SS, as
the balancing buffers) ahead of its register's clock pin alone, where that
register's hold leaves 40 ps and the paths that it launches 45 ps of setup.
On R8 the sizing stopped at +2.3 ps on the write word bit 17 of both DFT
ports: their registers, clocked through the port's own gate at 282 ps, take
a carry chain from the twiddle multiply's registers, which the balancing had
carried to 347 ps. The two delay buffers brought the session's worst setup to
+10.3 ps. In the first run of
the present tree (T1 in the run records) routing left the lane product path
from u_seq.beat_h_i into gen_lane[1].u_lane.sum_i at −6.7 ps, and 20 cells
changed (19 of them to SLVT) brought the worst setup slack to +10.9 ps before
the hold repair. ``flow/eco.tcl`` then repairs hold. In the shift mode both
clocks are timed together, and pclk's small tree reaches its registers about
120 ps before clk_core, so the paths from pclk registers into the clk_core
synchronizers miss hold. The stage reads the extracted parasitics of the
routed block, then the shift constraints, and repairs hold at SS and FF with
a margin of 10 ps. It then reads the functional constraints over them and
repairs hold again. The parasitics come before the constraints, because the
constraints choose the register nearest the mean clock arrival as the
reference of the port delays when they are read. Setup is repaired in the
session before, because in an earlier run a setup repair in the same session,
with both sets of constraints read, sped the core reset path past its
shift-mode hold. The shift constraints time no functional setup, so on
R7b's block the shift repair put a delay cell (83 ps at SS) ahead of a buffer
that fed the scan input of u_dft.u_pass.u_output.exponent[1] and the
functional cone of base[11] alike, and sign-off read −12.0 ps there where the
setup session had left +10.4 ps. The setup session therefore also lists every
net whose driver is within 100 ps of its functional setup limit, and the
shift repair leaves those nets alone (``set_dont_touch``): a scan input on
such a net that misses hold first gets a delay cell of its own
(``eco_scan_hold_*``), which the repair can lengthen. The functional hold
repair keeps 10 ps of setup margin. The nets of every cell changed in either
session are then routed again incrementally, fill is placed again and
the flow writes the final report and GDS of the variant. Detailed routing runs
in a session of its own (``flow/eco_route.tcl``), because the router can stop
with DRT-1231, a pin without access point, on a net that the stage did not
touch. ``make eco-route`` then routes again, with the nets on the reported
pins' cells unrouted and, from the second attempt on, every signal net routed
again along its global route guides (clock nets keep their wires); any other
error, or a fourth DRT-1231, stops it. On R7's block the second attempt of the
first kind routed clean. On R8's block four such attempts each stopped on
another scan flop's SI or SE pin in the router's second optimization pass,
which led to the routing of every signal net from the second attempt on.

In runs R1 and R2 the stage also added the scan_out port buffers and a clock
buffer for the lockup latch, which lay 60 to 70 um from its leaf buffer
because the stitching had placed it beside the flop that it feeds. That edit
left the leaf net's parasitics stale during the repair, and R1 missed hold by
0.9 ps at FF on a path launched from it. The buffers now come from the stages
that cause them: the stitching adds the scan_out buffers and places the latch
beside its launching flop, and the tree stage buffers far registers. In R1
the stage read the constraints before the parasitics, and the core reset
input missed hold in the shift mode by 18.0 ps. A stage in two rounds, which
routed and extracted the edits before the hold repair, lost the routing of
1,522 untouched nets in its second detailed route and crashed.

Power grid
----------

The grid is defined in ``flow/pdn.tcl`` and fed from the parent over its M9
straps, which are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - spacing
     - pitch
     - role
   * - M1, M2
     - horizontal
     - 0.018 um
     -
     - 0.54 um
     - rails on the rows
   * - M5
     - vertical
     - 0.120 um
     - 0.072 um
     - 5.4 um
     - straps over the whole core, macros included
   * - M6
     - horizontal
     - 0.288 um
     - 0.096 um
     - 5.4 um
     - straps over the whole core
   * - M7
     - vertical
     - 0.544 um
     - 0.096 um
     - 21.6 um
     - joins M6 to M8, which run the same way
   * - M8
     - horizontal
     - 1.6 um
     - 1.0 um
     - 10.8 um
     - power mesh
   * - M9
     - vertical
     - 1.6 um
     - 1.0 um
     - 10.8 um
     - power mesh and supply pins

The macros' supply pins are horizontal M4 stripes across the whole macro, and
the M5 straps that cross them connect to them. Vias from M6 to M8 are placed at
a cut pitch of 0.078 um and from M8 to M9 at 0.114 um, because the default via
arrays break the cut spacing rules there. Signals are routed on M2 to M7, and
the M7 straps take about 6% of its tracks. Cells added after the grid (port buffers,
repair and scan cells) are joined to VDD and VSS by the grid's own connection
rules after detailed placement.

Synthesis
---------

Every cone is mapped for delay by the flow's ABC script. A split that mapped
for area every cone outside those that the lanes, the butterflies and the
twiddle multiply read (the units with the most endpoints within 100 ps of the
period after the ECO of release 1.0) saved 523 cells and 192 um² at
synthesis, but left the unload's digit counter 41 ps short of the period after
the tree, where repair could not close it. A split that also kept the
unload, pass control, schedule, twiddle, buffer ports and sequencer for delay
(the units whose worst endpoint after placement in release 1.0 lay within
10 ps of the period) gave 1,673 more cells than the full delay mapping. The
records are in ``runs/recovery.rst``.

Registers are gated by synthesis (``flow/synth.tcl``). Ahead of flip-flop
mapping, every set of eight or more flops on clk_core or pclk that share an
enable is clocked through an ICGx2 whose enable is that enable, in place of a
feedback multiplexer a bit (yosys ``clockgate``). Registers already behind one
of the design's own gates (the stall gates, the transform ports, the unload)
keep their multiplexers, so that no second gate adds its delay to the latest
leaves. The gates' scan enables leave synthesis tied low; the scan swap after
the floorplan puts them on scan_en, so every gated flop shifts, and names each
gate ``clock_gate_N`` in the module of its registers. Balancing takes the
gates on clk_core's tree as roots of gated branches, and the APB registers'
gate on pclk stays out. In trial C1 this gave 44 gates and 53,380 synthesized
cells against 58,738 (``runs/recovery.rst``); it has not yet been routed.

Placement
---------

Global placement aims at a density of 0.70. Cells fill only about a quarter of
the core outside the macros, and at the stock target of 0.60 the placer spread
the butterfly cones far enough to lose about 30 ps of slack on the same
netlist.

Scan
----

After the floorplan every plain flop is replaced by its scan twin of the same
drive and flavour (DFFHQNx1 by SDFHx1), with SE on scan_en. The first stage of
every synchronizer keeps its plain flop, because a scan path out of it would
break the synchronizer. Synthesis is barred from DFFHQx4, which has no scan
twin. After global placement the scan flops are stitched into eight chains by
location: the clk_core flops and then the pclk flops are ordered in a
serpentine over columns 20 um wide, and the order is cut into eight chains
whose lengths differ by at most one. A chain that passes from clk_core to pclk
gets a lockup latch (DLLx1) on the launching clock, placed beside the last
flop of that clock so that the tree clocks it from that flop's leaf. Each
chain starts at a port buffer on scan_in and ends in an AND gate with scan_en
and a port buffer on scan_out, so scan_out is low in the functional mode. SDFHx1 has only an inverted output, so
every chain inverts at each flop.

The stitching also builds the scan_en tree. The enable pins (scan flops, clock
gates and scan_out gates) are split by location into clusters of at most 96
pins with a bound on their wire, each cluster gets a BUFx12f, and levels of at
most 16 join them up to the port buffer. The placer's repair had put 144
buffers on the enable net in release 1.0, and the planned tree has about 90.

Chains stitched before the tree pass between flops on different leaves at
about 3,000 places, and each such QN to SI path needs hold buffers for the
skew between its leaves. After the tree is balanced, ``flow/scan_reorder.tcl``
therefore takes every chain apart and stitches the scan flops again by leaf:
the leaves of clk_core and then those of pclk follow a serpentine over columns
30 um wide by the centre of their flops, and the flops of a leaf follow by
nearest neighbour. The order is cut into the same eight chain lengths, a
lockup latch is placed again only where a chain passes from clk_core to pclk,
and the scan_in buffers, scan_out gates and scan_out buffers move toward the
new ends of their chains. On the placement of run T2 the leaf crossings fell
from 2,997 to 238, and the hold endpoints that the repair after the tree found
from 2,828 to 1,352.

Checks
------

``scripts/check_floorplan.tcl`` holds the placed database and ``flow/config.mk``
to the rules of this chapter: MAX_ROUTING_LAYER at M7, signal pins on M4 and
M5, supply straps on M8 and M9 and none on a signal net, the outline's aspect,
utilization at the floorplan within two points of 54%, the macro orientations,
pairs and row, a keep-out beside every open macro side with no cell in it, every
pin on its edge, no plain flop outside the synchronizers, eight chains from
scan_in to scan_out that hold every scan flop and differ by at most one flop,
and an SLVT share of at most 25%. ``flow/place_check.tcl`` checks that the
placement is legal, that every macro is fixed inside the core and that every
supply pin is on a grid that passes ``check_power_grid``.

Given the routed database, the script also checks the SLVT share of the routed
cells (fill, decap and taps not counted), the routed die and core against the
floorplan's, a routed utilization between the starting figure less two points
and the placement density, and the chains again through the hold buffers.
Routing layers, opens and shorts of the routed block are left to sign-off. A
chain changes clock only through a lockup latch on the launching clock, a
gated clock counting as its source, and no synchronizer's first stage is
scanned or lies in a chain. ``make check-faults`` damages copies of the
databases, one fault each, and passes only when each copy fails exactly the
checks that its fault names.
