Integration notes
=================

``srr`` is handed to chip integration as a hardened rectangular block with its
own power grid up to M9. The parent places it, connects its supplies to the M9
straps from above, routes to its pins on the four edges and times it through
its Liberty views. Function and registers are given in the specification and
interface chapters.

Views
-----

``make views`` writes every view from the routed database into
``build/views/``, and the LEF, Liberty and SDC views are committed under
``views/`` (``make views-update`` copies them there). Each view comes from a
session of its own, and each Liberty view from a session in which only the
Liberty files of its corner are loaded, because with both corners loaded the
fast view receives the slow corner's clock-to-output delays. There is one
Liberty view for each mode and corner, written from that mode's SDC view with
``set_driving_cell`` taken out, since ``write_timing_model`` would otherwise
count the driver of the clock port into every arc. Parasitics are extracted
from the routed wires with the kit's RC rules (one set for every corner).

The kit's clock gate (ICGx2_ASAP7_75t_L) has a condition on its falling
GCLK arc that, with the gate held open by scan_en in the shift mode, makes
OpenSTA drop the rising arc as well, so that every register behind a gate
loses its clock. The view sessions and the read-back check therefore read the
kit's sequential libraries from a copy without that condition, as sign-off
does.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - make target
   * - ``srr.gds``
     - layout, a copy of the flow's final GDS
     - ``views-gds``
   * - ``srr.lef``
     - abstract with pins and obstructions (``write_abstract_lef``)
     - ``views-lef``
   * - ``srr_func_ss.lib``, ``srr_shift_ss.lib``
     - timing models at SS, 0.63 V, 100 C (``write_timing_model``), libraries
       ``srr_func_ss`` and ``srr_shift_ss``
     - ``views-liberty``
   * - ``srr_func_ff.lib``, ``srr_shift_ff.lib``
     - timing models at FF, 0.77 V, 0 C, libraries ``srr_func_ff`` and
       ``srr_shift_ff``
     - ``views-liberty``
   * - ``srr.v``
     - netlist without fill, decap and tap cells
     - ``views-netlist``
   * - ``srr.spef``
     - extracted parasitics
     - ``views-spef``
   * - ``srr_func.sdc``, ``srr_shift.sdc``
     - constraints of the functional and scan shift modes
     - ``views-sdc``

The SRAM macros have typical views only, so every figure of the Liberty views
that passes through a macro is an estimate. ``make views-lef`` checks that the
abstract has every signal pin on its edge and layer (below), VDD and VSS only
on the M9 straps, and obstructions over the whole outline on M1 to M7. The
abstract obstructs M1 to M8 and leaves M9 open, where only the supply straps
lie, so that the parent's supply lands on them.

The SDC views are the constraints of the ``constraints/`` folder, written for
the routed block. Port budgets there count from the register nearest the mean
clock arrival, which sign-off finds at each corner on its own. The SDC views
name that register's clock pin as ``-reference_pin`` for each clock and
corner, and need nothing outside themselves. The register differs between the
corners, so the reader sets the Tcl variable ``srr_corner`` to ``ss`` or
``ff`` before reading the file. The clocks are propagated through the built
tree, and every exception keeps its reason beside it.

``make views-check`` reads each SDC view in a new OpenSTA session with the
netlist, the SPEF view and the kit Liberty of one corner. It fails on any
warning while the file is read, on an endpoint or input left without a bound,
and on any port path whose slack differs by more than 0.1 ps from the sign-off
run. On run R10b every port path of both modes matched sign-off at SS and FF
to within 0.000 ps (1,295 and 1,290 paths in the functional mode, 1,647 and
1,640 in the shift mode). ``make views-check-fault`` shows that the check
fails on constraints with the two corners' clk_core registers exchanged and on
a misspelled register name, and that the LEF check fails on an abstract
without its M5 obstruction and on one with M9 obstructed.

Outline and pins
----------------

The die is a rectangle 1.25 times as wide as it is tall, sized for 54%
utilization when the floorplan is made. It is 270.000 x 216.000 um as built,
and the LEF view is the reference. The outline is fixed when the RTL is frozen.
Signal pins are on M4 (west and east edges) and M5 (north and south edges),
0.192 um deep, on the routing tracks. The floorplan chapter gives the segment
and pitch of every group.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - north
     - cw_tdata, cw_tvalid, cw_tlast, cw_tready over the mapper channel, then
       chan_tdata, chan_tvalid, chan_tlast, chan_tready over the channel banks
   * - west
     - grid_tdata, grid_tvalid, grid_tlast, grid_tready, beside the band below
       the macro row
   * - east
     - echo_tdata, echo_tvalid, echo_tlast, echo_tready, below the channel banks
   * - south
     - pclk, presetn and the APB ports in the west half, clk_core and
       core_rst_n at the centre, scan_en, test_mode, scan_in and scan_out east
       of the centre

Signals are routed on M2 to M7 inside the block, and M8 and M9 carry only the
power grid. The LEF view obstructs M1 to M8 over the block, so the parent
routes no signal across it, and leaves the M9 supply straps open.

Power
-----

The supply pins VDD and VSS are the vertical M9 straps of the block's grid,
1.6 um wide, spaced 1.0 um apart as a pair and repeated every 10.8 um over the
core. Their centres lie at x = 4.16 + 10.8·k um for VSS and x = 6.76 + 10.8·k
um for VDD (k = 0 to 24), and they run from y = 2.15 um to y = 213.85 um. The
grid below them is described in the floorplan chapter.

The parent must connect each rail to these straps at least once every 50 um
in x and in y, with the VSS connections offset by 25 um in both directions
from the VDD connections. The sites lie at x = 25 + 50·i um and
y = 25 + 50·j um for VDD and at x = 50 + 50·i um and y = 50 + 50·j um for VSS,
20 for each rail. Sign-off computes the block's static drop with one feed point
at each site, on the strap of its rail nearest the site, and with the activity
of the functional workload at the typical corner. ``make power-sources``
writes these points into the sign-off configuration from the routed database.

The limit below is the block's own, from these points to the cell rails. The
drop of the parent's grid up to the points adds to it. A parent that connects
more often than this lowers the block's drop.

.. list-table::
   :header-rows: 1

   * - quantity
     - limit
     - measured
   * - static drop on VDD, functional workload
     - 3%
     - 1.95% (13.7 mV), estimate
   * - static drop on VSS, functional workload
     - 3%
     - 2.09% (14.6 mV), estimate

The figures were measured by sign-off on run R10b, at 51.9 mW. The SRAM
power in them rests on the macros' typical Liberty and on the estimates of
3 mW for each 2048x39 and 6 mW for each 256x256 macro, so they are
estimates. The largest drops lie at clk_core tree buffers: on VSS at
``clkbuf_delay_23`` (96.3, 47.5 um), below the macro row, and on VDD at
``clkbuf_leaf_26_clk_core_regs`` (210.9, 204.9 um), at the top edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - insertion delay
     - skew
     - measured insertion delay
     - measured skew
   * - clk_core
     - 904.2 ps (func), 10 ns (shift)
     - at most 350 ps
     - at most 80 ps
     - 340.1 ps at SS, 237.9 ps at FF
     - 47.6 ps at SS, 38.0 ps at FF
   * - pclk
     - 10 ns
     -
     -
     - mean register arrival 191.7 ps at SS, 131.4 ps at FF
     - not measured

clk_core and pclk are asynchronous in the functional mode. Every path between
them passes through a synchronizer or a register that is held during the
crossing, and is bounded by one clk_core period with no hold check. In the
shift mode the tester drives both clocks in phase at 100 MHz. The FFT front
end and the sensing processor are balanced to the same clk_core tree, which is
why its insertion delay is limited. The Liberty views give the insertion delay
as the clock tree path of the clk_core pin, and the parent balances its own
tree to it.

The clk_core figures are the project's clock script over every flop and
macro clock pin, and the pclk figures sign-off's mean arrival at its
registers, both on run R10b with extracted parasitics.

Each SRAM macro's clock pin is driven by a clock gate of its own (ICGx8DC,
SLVT) placed beside the macro on the clk_core register tree and enabled by the
macro's registered chip enable, so that a macro sees a clock edge only in a
cycle with an access. The register sets that share an enable are clocked
through 44 further gates. In the shift mode scan_en holds every gate open. The
gates lie inside the block's tree, so the insertion and skew figures above
include the macro clock pins behind them, and the parent needs no generated
clock for them: it sees only the clk_core and pclk ports.

Resets
------

core_rst_n and presetn are active low and may be asserted and released
asynchronously. Each is sampled by a two-register synchronizer in its own
clock, so that the block sees both edges synchronously, and each domain's
synchronized reset is taken into the other domain. Each reset must stay low for
at least five pclk cycles (50 ns, 56 clk_core cycles), long enough for the
other domain's synchronizer to see it for three of its cycles. The block
accepts no transfer on a port while the logic behind it is in reset. What each
reset does alone is given in the specification.

Test ports and modes
--------------------

.. list-table::
   :header-rows: 1

   * - mode
     - scan_en
     - test_mode
     - clocks
     - use
   * - func
     - 0
     - 0
     - clk_core 904.2 ps, pclk 10 ns, asynchronous
     - operation. scan_out is held low
   * - shift
     - 1
     - 1
     - both 10 ns, in phase
     - shift through eight chains from scan_in[7:0] to scan_out[7:0]

The chains are balanced to within one flop, and each chain inverts at every
flop because the scan flop has only an inverted output. A chain that passes
from clk_core to pclk has a lockup latch on the launching clock. test_mode
bypasses the reset synchronizers, so in the shift mode the reset pins act
directly and are timed as ordinary inputs. The clock gates' test enables are
tied to scan_en. Only these two modes are constrained.

Port timing
-----------

Budgets are the external delays of ``srr_func.sdc``. They are counted from the
mean clock arrival at the block's registers, and the minimum delay is 0 on
every port. Every input is assumed to be driven by a BUFx4_ASAP7_75t_L and
every output to see a load of 4.0 fF. Every data input is registered at its port, and
every output comes from a register, except echo_tvalid, which is the echo
valid register gated by the stall register and the core reset.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - cw_tdata, cw_tvalid, cw_tlast, cw_tready
     - clk_core
     - 497 ps
     - 497 ps
   * - chan_tdata, chan_tvalid, chan_tlast, chan_tready
     - clk_core
     - 452 ps
     - 452 ps
   * - grid_tdata, grid_tvalid, grid_tlast, grid_tready
     - clk_core
     - 407 ps
     - 407 ps
   * - echo_tdata, echo_tvalid, echo_tlast, echo_tready
     - clk_core
     - 362 ps
     - 362 ps
   * - paddr, psel, penable, pwrite, pwdata, prdata, pready, pslverr, irq
     - pclk
     - 4.0 ns
     - 4.0 ns
   * - scan_in, scan_out (idle in the functional mode)
     - clk_core
     - 362 ps
     - 362 ps
   * - core_rst_n, presetn
     - asynchronous
     - at most 904.2 ps to the first synchronizer stage
     -

In the shift mode every other input and every output has a delay of 4.0 ns
against its clock.

Timing views
------------

The figures below are read from the committed Liberty views of run R10b by
``make views-table``. The insertion delay is the clock tree path of each clock
port, early and late. Setup and hold are the largest of the interface's
inputs, and clock to output is the range over its outputs at the load of the
SDC views, 4.0 fF. A negative setup means that data may arrive after the
clock edge at the pin, because the clock reaches the port registers through
the tree. Figures that pass through an SRAM macro are estimates.

The views carry no on-chip variation derate and see an ideal edge at the
clock pins, since the parent applies its own derate to the block's arcs and
drives the clock pins from its own tree. A sign-off path is longer by both.
For chan_tready at SS, run R2's path arrives at 492.0 ps with the 5% late
derate and the BUFx4 driver on clk_core, at 468.6 ps without the derate, and at
about 453.5 ps without the driver's 15.1 ps as well, against 452 ps in the
functional SS view with the pin's own 8.05 fF added to the load.

.. include:: port_timing.inc
