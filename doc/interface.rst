Interface
=========

This chapter gives what is seen at the ports and registers of ``srr``, enough to
verify the block from. Function and number formats are in the specification
chapter. LANES is 3 as built, so the grid and echo buses are 96 bits wide.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - clk_core
     - in
     - 1
     -
     - south
     - core clock, 904.2 ps
   * - core_rst_n
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - cw_tdata
     - in
     - 64
     - clk_core
     - north
     - codeword header and data beats
   * - cw_tvalid, cw_tlast
     - in
     - 1
     - clk_core
     - north
     -
   * - cw_tready
     - out
     - 1
     - clk_core
     - north
     - from a register
   * - chan_tdata
     - in
     - 256
     - clk_core
     - north
     - channel estimates, one RB per beat
   * - chan_tvalid, chan_tlast
     - in
     - 1
     - clk_core
     - north
     -
   * - chan_tready
     - out
     - 1
     - clk_core
     - north
     - from a register
   * - grid_tdata
     - in
     - 32·LANES
     - clk_core
     - west
     - received grid
   * - grid_tvalid, grid_tlast
     - in
     - 1
     - clk_core
     - west
     -
   * - grid_tready
     - out
     - 1
     - clk_core
     - west
     - from a register
   * - echo_tdata
     - out
     - 32·LANES
     - clk_core
     - east
     - echo, from registers
   * - echo_tvalid, echo_tlast
     - out
     - 1
     - clk_core
     - east
     - ready latency one
   * - echo_tready
     - in
     - 1
     - clk_core
     - east
     - sampled by the stall register
   * - pclk
     - in
     - 1
     -
     - south
     - APB clock, 10 ns
   * - presetn
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - paddr
     - in
     - 12
     - pclk
     - south
     - byte address, bits 1 and 0 ignored
   * - psel, penable, pwrite
     - in
     - 1
     - pclk
     - south
     - APB3
   * - pwdata
     - in
     - 32
     - pclk
     - south
     -
   * - prdata
     - out
     - 32
     - pclk
     - south
     -
   * - pready, pslverr
     - out
     - 1
     - pclk
     - south
     -
   * - irq
     - out
     - 1
     - pclk
     - south
     - level, high while STATUS and IRQ_ENABLE share a set bit
   * - scan_en, test_mode
     - in
     - 1
     -
     - south
     - 0 in functional mode
   * - scan_in
     - in
     - 8
     - clk_core
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - clk_core
     - south
     - scan chain outputs, low in functional mode

Input budgets, counted from the mean clock arrival at the registers, are 497 ps
for cw_*, 452 ps for chan_*, 407 ps for grid_*, 362 ps for echo_* and 4.0 ns for
APB. Every data input is registered at its port, and every output comes from a
register, except echo_tvalid, which is the echo valid register gated by the stall
register and the core reset.

Streams
-------

cw_*, chan_* and grid_* are AXI4-Stream sinks. A beat is taken at an edge where
tvalid and tready are both high. tready never depends combinationally on tvalid.

The echo stream has a ready latency of one. A beat with echo_tvalid high is
presented only in a cycle that follows an edge at which echo_tready was high,
and counts as taken in that cycle whatever echo_tready is then. After an edge at
which echo_tready is low, echo_tvalid is low until an edge at which it is high
again. The sink needs a skid buffer of two beats.

grid_tready falls at most two edges after an edge at which echo_tready is low.
No grid beat is lost or repeated, and the echo beats of a symbol come out in
order, one for every grid beat, under any pattern of echo_tready and tvalid.

Registers
---------

Registers are 32 bits on APB3. Reads of reserved bits return 0 and writes to
them are ignored. An access to an address not listed completes at once with
PSLVERR, reads 0 and changes nothing. Writes to ID, TW_RDATA_HI and other
read-only bits are ignored and complete without PSLVERR. Outside the APB reset
every access other than to TW_DATA completes with PREADY high in its first
access cycle.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ID
     - RO
     - 0x5352_0000 + LANES
     - 31:4 0x5352000, 3:0 LANES
   * - 0x004
     - CTRL
     - RW
     - 0
     - 0 ENABLE: the mapper may start new headers
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - 0 HDR_ERR, 1 CW_LEN_ERR, 2 CHAN_LEN_ERR, 3 GRID_LEN_ERR (sticky, write 1
       to clear), 8 CORE_RESET (read only, high while the core reset is seen in
       pclk)
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - 3:0, one bit for each of STATUS bits 3 to 0
   * - 0x010
     - TW_ADDR
     - RW
     - 0
     - 10:0 table word address, incremented by one (modulo 2,048) after every
       completed table access
   * - 0x014
     - TW_WDATA_HI
     - RW
     - 0
     - 6:0 bits 38 to 32 of the next table write
   * - 0x018
     - TW_DATA
     - RW
     -
     - a write stores {TW_WDATA_HI, PWDATA} at TW_ADDR. A read returns bits 31
       to 0 of the word at TW_ADDR and loads bits 38 to 32 into TW_RDATA_HI
   * - 0x01C
     - TW_RDATA_HI
     - RO
     - 0
     - 6:0 bits 38 to 32 of the last table read

An event is raised when its unit uses the beat (the mapper for HDR_ERR and
CW_LEN_ERR, the channel store for CHAN_LEN_ERR, the sequencer for
GRID_LEN_ERR), which can be long after the beat was taken. An event that sets
a STATUS bit in the same pclk cycle as a write of 1 to that bit leaves the bit
set. irq is a register, updated one pclk edge after STATUS or
IRQ_ENABLE changes.

Twiddle table access
--------------------

An access to TW_DATA holds PREADY low until the core has performed it in a
cycle in which the engine does not read the table, which takes at most five
pclk cycles with PREADY low at the rated clocks, four when the engine leaves
the table free: the request's and the acknowledge's two-stage synchronizers,
three clk_core cycles in the table, and a wait of at most one butterfly. The
engine never waits for APB. Accesses to the table complete in order, one at a
time.

.. list-table:: Outcomes where requests meet
   :header-rows: 1

   * - case
     - outcome
   * - TW_DATA access while the engine reads the table
     - the access waits for the engine's next free table cycle, at most one
       butterfly (five clk_core cycles) in a pass
   * - TW_DATA access while the core reset is active, as seen in pclk
     - completes at once with PSLVERR, the table and TW_ADDR are unchanged
   * - core reset while a TW_DATA access waits
     - the access is released with PSLVERR. A write that the core had already
       performed has stored the complete held word, so a word is never partly
       written. TW_ADDR and TW_RDATA_HI keep their values
   * - APB reset while a TW_DATA access waits
     - the transfer ends with the APB reset. A write that the core has already
       started stores the complete held word, and a read changes no word. An
       access starts only while PSEL is high, so a master reset that drops PSEL
       first starts none. The next access waits until the core has lowered its
       acknowledge
   * - access in the first pclk cycle after presetn rises
     - waits with PREADY low while the synchronized APB reset is still active
       (two pclk edges), then is performed normally. A table access may also
       wait for the end of a handshake that the reset interrupted
   * - access in the first pclk cycle after the core reset ends, as seen in
       pclk
     - performed normally
   * - write of a word that the running size reads
     - the engine may read either value in that pass; software must not do this

Channel writes against symbols
------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - chan_tvalid raised before the flagged symbol starts
     - chan_tready stays low until the sequencer starts the flagged symbol,
       which is after the previous symbol's last H read
   * - chan_tvalid raised exactly as the flagged symbol starts
     - the first beat is taken in the first cycle in which chan_tready is high
   * - a slot of empty symbols (num_rb = 0 only)
     - its 273-beat write is still expected, and its first echo beat waits for
       the write's last beat
   * - the first symbol after a core reset without slot_first
     - treated as flagged, it waits for a complete write
   * - core reset during a write
     - the write is abandoned, and the next symbol waits for a complete write

Stall against user and symbol boundaries
----------------------------------------

The stall holds the sequencer and every stage from the unload and H reads to
the echo register at the same edge, while the hold stages catch the words in
flight. A stall in any cycle, including the cycle after a user's last unload
read, the straddling beat of a user boundary at three or five lanes and the
last beat of a symbol, changes neither the beats nor their order.

Resets in mid-transfer
----------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - core reset during a symbol
     - the echo stops within three cycles, with no tlast for the cut symbol.
       After the release the upstream starts again with a symbol's first
       header, its channel write and its grid beats
   * - core reset during a stall (echo_tready low from power-up included)
     - the reset takes effect, because the stall's clock gates are forced open
       during the core reset
   * - core reset with an event in flight to pclk
     - no event is reported while either reset is active as seen in pclk, and
       for three pclk cycles after both have ended. An event raised before the
       reset or inside that window may be reported after the window or lost
   * - APB reset during traffic
     - CTRL.ENABLE becomes 0. Users that the mapper has started are
       completed. The mapper then waits for ENABLE at its next header, even
       inside a symbol, and the echo waits with it
   * - an AXI beat offered in the first clk_core cycle after the core reset
       ends
     - taken if tready is high in that cycle. tready is low throughout the
       core reset and for the synchronizer's latency after it
