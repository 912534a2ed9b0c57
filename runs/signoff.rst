Sign-off of the first routed block (P5)
=======================================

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
ones at both corners, and an incremental route. The run of the ECO stage and
``make signoff`` follow below.
