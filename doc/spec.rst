Bouar-SRR specification
=======================

Bouar-SRR regenerates the decoded uplink users of one 100 MHz carrier at 30 kHz
subcarrier spacing as they were sent and removes them from the received grid.
For each OFDM symbol it maps the re-encoded codeword bits of up to 16 users to
constellation points, applies the transform precoding DFT of each user's size
and computes E = Y − H·X for every resource element (RE) of every receive port.
What leaves the block is the bistatic echo for the sensing processor. REs
outside all allocations pass through unchanged (X = 0, so E = Y).

The block is hardened as one flat ASAP7 block, top module ``srr``, clocked by
``clk_core`` at 1,105.92 MHz (904.2 ps, nine times the 122.88 Msps sample
rate). The APB register file runs on ``pclk`` at 100 MHz, asynchronous to
``clk_core``. Ports and registers are specified in the interface chapter, the
floorplan and power grid in the floorplan chapter.

Data flow
---------

::

   cw_*   -> mapper -> DFT engine (buffers A and B, twiddle table) --X--> \
   chan_* -> channel store (banks CH0 and CH1) --------------------H-->  lanes x LANES -> echo_*
   grid_* -> grid input (skid buffer) -> Y transport --------------Y--> /
             the sequencer pairs X, H and Y per RE, stalled by echo_tready
   APB (pclk) -> register file, twiddle table access, status and interrupt

The number of lanes ``LANES`` is a parameter of ``srr_pkg`` (3 to 5). It is 3
as built, the count that brings the block nearest the 52,000 cells of its
requirement. Every lane computes one RE per cycle.

The block is planned at about 62,000 standard cells as placed, taps and end
caps aside. About 53,400 of them come from synthesis (logic, registers and
ties), and the flow adds about 8,500: hold buffers (about 3,100), slew,
capacitance and fanout repair (about 3,700), the clock tree (about 800), port
buffers (617) and setup repair (about 300). The run records give the count by
class and unit.

Symbol layout
-------------

A symbol holds 273 resource blocks (RB) of 12 subcarriers for eight receive
ports, 26,208 REs. The grid and echo streams carry REs in subcarrier-major,
port-minor order, so RE j of a symbol is subcarrier k = j / 8 (integer
division) and port p = j mod 8. Subcarrier k belongs to RB k / 12. Beat b of a
symbol carries REs LANES·b to LANES·b + LANES − 1, lane i holding RE
LANES·b + i in bits 32i + 31 to 32i. A symbol takes ceil(26,208 / LANES)
beats (8,736 at three lanes). At five lanes the last beat carries three REs, the
grid's unused lanes are ignored and the echo's unused lanes are zero. tlast is
set on the last beat of a symbol in both streams. The grid is framed by this count. A tlast
missing on the last beat or present on an earlier one raises GRID_LEN_ERR and
does not change the framing.

Each RE word holds the in-phase part in bits 15 to 0 and the quadrature part in
bits 31 to 16, both signed Q1.15.

Codeword stream
---------------

Users of a symbol arrive on the codeword stream (``cw_*``) in ascending RB
order. Each user is one header beat followed by D = ceil(12·nRB·Qm / 64) data
beats, tlast on the user's last beat (on the header when D = 0). A symbol ends
with the header whose last-user flag is set. A symbol with no decoded user is
announced by a header with an RB count of zero and the last-user flag set.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - user
     - user index, carried for the upstream's bookkeeping and not used
   * - 12:4
     - first_rb
     - first RB of the allocation, 0 to 272
   * - 21:13
     - num_rb
     - RB count M, 0 or a value 2^a·3^b·5^c up to 270
   * - 24:22
     - modulation
     - 0 pi/2-BPSK, 1 QPSK, 2 16-QAM, 3 64-QAM, 4 256-QAM, 5 to 7 illegal
   * - 25
     - last_user
     - last header of the symbol
   * - 26
     - slot_first
     - the symbol is the first of a slot, read from the symbol's first header
       only
   * - 63:27
     - reserved
     - ignored

Qm is 1, 2, 4, 6 and 8 bits per point for the five modulations. Data bits are
taken from bit 0 upwards of each data beat, beat after beat. Point i of the user
takes bits b(Qm·i) to b(Qm·i + Qm − 1). Bits beyond the last point of the last
beat are ignored.

A header is rejected, and the HDR_ERR event raised, when any of these holds:

#. the modulation is 5, 6 or 7;
#. num_rb is neither 0 nor of the form 2^a·3^b·5^c, or is above 270;
#. first_rb + num_rb is above 273;
#. num_rb is not 0 and first_rb lies below the end (first_rb + num_rb) of an
   earlier accepted user of the same symbol with num_rb above 0;
#. num_rb is not 0 and 16 users of the same symbol with num_rb above 0 have
   been accepted already.

The beats of a rejected header are discarded up to and including the next beat
with tlast (the header itself when it carries tlast). Its allocation is not
decoded, so its REs pass through. Its last_user flag still ends the symbol, and
its slot_first flag counts when it is the first header of the symbol.

An accepted user is framed by its count D. A tlast on an earlier beat, or a
missing tlast on its last beat, raises CW_LEN_ERR and does not change the
framing. A header with num_rb = 0 is accepted unless rule 1 or 3 applies, and
decodes nothing.

The mapper starts a new header only while CTRL.ENABLE, synchronized into
``clk_core``, is set. A change of ENABLE therefore takes effect at the next
header, even inside a symbol, but never inside a user. While ENABLE is 0 the
port may take one header and hold it. It is started when ENABLE is set again,
and only a core reset discards it.

Symbol mapping
--------------

Points follow the NR Gray mapping of 3GPP TS 38.211, section 5.1, scaled by one
half and rounded to signed Q1.15. With s(b) = 1 − 2b, the components are

.. list-table::
   :header-rows: 1

   * - modulation
     - in-phase amplitude
     - quadrature amplitude
     - scale
   * - pi/2-BPSK
     - s(b0)
     - s(b0)
     - 1/√2, then multiplied by j when i is odd
   * - QPSK
     - s(b0)
     - s(b1)
     - 1/√2
   * - 16-QAM
     - s(b0)·(2 − s(b2))
     - s(b1)·(2 − s(b3))
     - 1/√10
   * - 64-QAM
     - s(b0)·(4 − s(b2)·(2 − s(b4)))
     - s(b1)·(4 − s(b3)·(2 − s(b5)))
     - 1/√42
   * - 256-QAM
     - s(b0)·(8 − s(b2)·(4 − s(b4)·(2 − s(b6))))
     - s(b1)·(8 − s(b3)·(4 − s(b5)·(2 − s(b7))))
     - 1/√170

A component of amplitude ±A at scale 1/√K is ±floor(A·32,768 / (2·√K) + 0.5),
so the magnitude table is symmetric in sign.

.. list-table:: Component magnitudes
   :header-rows: 1

   * - K
     - A = 1
     - 3
     - 5
     - 7
     - 9
     - 11
     - 13
     - 15
   * - 2
     - 11,585
     -
     -
     -
     -
     -
     -
     -
   * - 10
     - 5,181
     - 15,543
     -
     -
     -
     -
     -
     -
   * - 42
     - 2,528
     - 7,584
     - 12,641
     - 17,697
     -
     -
     -
     -
   * - 170
     - 1,257
     - 3,770
     - 6,283
     - 8,796
     - 11,309
     - 13,823
     - 16,336
     - 18,849

For pi/2-BPSK the point index i counts from 0 at the user's first point. An odd
point becomes (−v, v) from (v, v). The factor of two lost by the half scale is
folded upstream together with the DFT normalization.

Transform precoding DFT
-----------------------

A user of M RBs has N = 12·M points x[0] to x[N − 1] and is transformed to
X[0] to X[N − 1], X[k] going to subcarrier 12·first_rb + k. The engine computes
a mixed-radix decimation-in-frequency transform in 18-bit signed I and Q with a
fixed shift schedule per size. Every operation below is exact integer
arithmetic, and ``rnd(v, n)`` is floor((v + 2^(n−1)) / 2^n), half-up rounding
by n bits (rnd(v, 0) = v).

Input
   Each Q1.15 point is sign-extended to 18 bits, so the engine reads its values
   as Q3.15.

Radices
   N = 2^e2·3^e3·5^e5. The stages are floor(e2 / 2) stages of radix 4, then one
   of radix 2 if e2 is odd, then e3 stages of radix 3, then e5 of radix 5. With
   P0 = 1 and Ps = r1·…·rs, stage s has block size Bs = N / P(s−1) and span
   Ls = N / Ps. There are at most seven stages (N = 3,240 and N = 2,916).

Butterflies
   For every block c = 0 to P(s−1) − 1 and offset q = 0 to Ls − 1, the stage
   reads a_m = x[c·Bs + q + m·Ls] for m = 0 to rs − 1 and computes, for each
   output k = 0 to rs − 1,

   Y_k = Σ_m a_m · Ω(rs, m·k mod rs),

   Ω(r, e) = round(2^17·cos(2πe/r)) − j·round(2^17·sin(2πe/r)),

   rounded to the nearest integer (no value lies on a tie). The constants are
   ±131,072 and 0 for radix 2 and 4, −65,536 and ±113,512 for radix 3, and
   40,503, −106,039, ±124,657 and ±77,042 for radix 5. V_k = rnd(Y_k, 17 + ss)
   in each component, where ss is the stage's shift, taken modulo 2^18 like Z_k
   below.

Twiddles
   Output k of the butterfly at offset q is multiplied by W = W_N^e with
   e = (q·k·P(s−1)) mod N and W_N^e = cos(2πe/N) − j·sin(2πe/N) as read from
   the twiddle table (see below). Z_k = rnd(V_k·W, 17) in each component, where
   W's components are signed integers scaled by 2^17. For e = 0, W = 2^17 and
   Z_k = V_k. Z_k is written to x[c·Bs + q + k·Ls], and its components are
   taken modulo 2^18 as 18-bit two's complement numbers. The schedule below
   keeps every value in range, so the wrap never acts.

Output order
   After the last stage, X[f] stands at position Σ ks·Ls, where f = k1 +
   r1·k2 + r1·r2·k3 + … and ks is the output index of stage s. The unload reads
   X[0] to X[N − 1] in this order.

Shift schedule
   A stage's shift follows from a bound on every component after it. The worst
   input point has components of a = 15 / (2·√170) = 0.5752, so its magnitude
   is a·√2. After stage s no component exceeds Ps·a·√2 / 2^Ss, where Ss is the
   total shift so far. Points chosen to follow a bin's phase come within 4/π
   of this bound, so a schedule sized from a constant input wraps
   (design review R1). In integers, with A = 26,657 (a·√2·2^15 rounded up) and
   a limit of 130,560 (2^17 − 2^9, a margin of 512 LSB for rounding and for
   twiddles slightly above one), Ss is the least value not below S(s−1) for which
   Ps·A < 130,560·2^Ss. The stage's shift is ss = Ss − S(s−1), 0 to 3.

Output gain
   The engine's gain is 2^−(S+1) against the unnormalized DFT of unit-scale
   points, where S is the total shift. The normalized DFT needs 1/√N, so the
   upstream estimate would have to carry 2^(S+1)/√N, up to 36 at N = 3,240,
   which Q1.15 cannot hold. The lane therefore scales its product by 2^g with
   g = S + 1 − floor(floor(log2 N) / 2). The factor folded into the channel
   estimate is then f = 2^(S+1−g) / √N, between 0.5 and 1.

.. list-table:: Schedule for a few sizes (generated table: see the model)
   :header-rows: 1

   * - M
     - N
     - radices
     - shifts
     - S
     - g
     - f
   * - 1
     - 12
     - 4 3
     - 0 2
     - 2
     - 2
     - 0.577
   * - 2
     - 24
     - 4 2 3
     - 0 1 2
     - 3
     - 2
     - 0.816
   * - 243
     - 2,916
     - 4 3 3 3 3 3 3
     - 0 2 1 2 2 1 2
     - 10
     - 6
     - 0.593
   * - 256
     - 3,072
     - 4 4 4 4 4 3
     - 0 2 2 2 2 2
     - 10
     - 6
     - 0.577
   * - 270
     - 3,240
     - 4 2 3 3 3 3 5
     - 0 1 2 1 2 2 2
     - 10
     - 6
     - 0.562

The table for all 53 sizes is written by the reference model.

Twiddle table
-------------

The table TW is one 2048x39 macro loaded over APB. Word M (1 to 270) is the
directory entry of size N = 12·M and holds in bits 10 to 0 the base address of
that size's segment. Word base + r of a segment holds, for r = 0 to floor(N/8),
cos(2πr/N) in bits 35 to 18 and sin(2πr/N) in bits 17 to 0, each unsigned and
equal to round(2^17·value), so 131,072 can occur. Bits 38 to 36 are not read by
the engine. Words 0 and those of unused sizes are free for software. Bits 38
to 11 of a directory word are ignored. Segment addresses are taken modulo
2,048.

The table holds the segments of the sizes in use (all 53 sizes need 7,189
words). A size's directory word and segment may be rewritten once the last
echo beat of the last symbol that uses the size has left the block.

To read W_N^e the engine takes the quadrant Q = e / (N/4) and r = e − Q·N/4.
If 8r ≤ N it reads word base + r as (c, s), else word base + N/4 − r as (s, c).
Then cos θ and sin θ are (c, s), (−s, c), (−c, −s) and (s, −c) for Q = 0 to 3,
and W = cos θ − j·sin θ. The directory is read once when a user's passes start.

An APB access to the table waits (PREADY low) for a cycle in which the engine
does not read the table. Output 0 of every butterfly has e = 0 and reads no
twiddle, so a pass leaves one free cycle in every butterfly. A table write
while a pass is running changes the engine's result only if it changes a word
that the running size reads, which software must avoid.

Channel estimates
-----------------

The channel store holds one slot's estimates in two 256x256 banks, RB r in bank
r mod 2 at address r / 2. A word holds port p in bits 32p + 31 to 32p, in-phase
in the lower half, both Q1.15. DFT normalization and the folded factor f are in
the estimates, so the lane uses H as given.

The estimates of a slot arrive on ``chan_*`` as 273 beats of 256 bits, beat r
for RB r, tlast on the last. Exactly one write is expected for every symbol that
is the first of a slot, including a slot without decoded users. The store
accepts that write (chan_tready high) from the moment the sequencer starts the
flagged symbol, which is after the last H read of the previous symbol, until it
has taken 273 beats. The flagged symbol's load and passes run meanwhile, and its
first H read, and so its first echo beat, waits for the write's last beat. A
write that arrives early waits with chan_tready low. A tlast that is missing on
beat 273 or present on an earlier beat raises CHAN_LEN_ERR and does not change
the framing. The first symbol after a core reset is treated as the first of a
slot whatever its flag, so its H reads wait for a complete write.

H is read for every RB of every symbol, whether or not a user covers it.

Removal
-------

Each lane takes one RE with its Y (grid), H (port p of RB k/12) and X (X of the
user covering subcarrier k, or 0) together with the gain g of that user. With
H and X as signed integers (Q1.15 and Q3.15),

::

   P_I  = H_I·X_I − H_Q·X_Q
   P_Q  = H_I·X_Q + H_Q·X_I
   HX_c = rnd(P_c, 15 − g)          no saturation, integer bits kept
   E_c  = sat16(Y_c − HX_c)

where sat16 limits to −32,768 and 32,767. Rounding before the subtraction would
wrap legal products (R9). For REs outside every allocation X = 0, so E = Y.

Symbols and scheduling
----------------------

The engine handles users in arrival order. For each user it loads N points
(one per cycle, as the mapper delivers them), runs its passes (N cycles each
plus a pipeline drain) and unloads X[0] to X[N − 1] at the lanes' pace. A pass
reads one buffer and writes the other, buffer A being B0 and B1 and buffer B
being B2 and B3 (4,096 words each). The load writes the buffer that does not
hold the previous user's result, so it overlaps that user's unload. A user's
passes start when the previous user's unload has ended, which is when its last
word has been read from the buffer into the unload hold stage, not when the
lanes have used it.

The sequencer walks each symbol RE by RE in beats. It starts a symbol when the
symbol's first header has reached it, after the previous symbol's last beat has
been formed. For every subcarrier it takes the X of the user that covers it, or
0 when no user does (waiting for the next header when the symbol's last header
has not arrived yet), and for every RB it takes an H word. A beat is formed when
the grid beat, the X of every subcarrier and the H of every RB that it touches
are present, and the echo_tready register is high. Otherwise a bubble is
formed. A beat touches at most two subcarriers and two RBs.

Throughput
   Per user the engine spends N load cycles, P·N pass cycles plus drains, and
   8·N / LANES unload cycles at the lanes' pace. A full-band symbol (one 270-RB
   256-QAM user and one 3-RB QPSK user) exposes the large user's load, because
   both buffers are busy during its passes, and takes
   3,240 + 7·3,240 + 25,920/LANES + 3·36 + 8·36/LANES cycles plus drains
   (design review R10).

.. list-table::
   :header-rows: 1

   * - LANES
     - estimate before drains
     - required bound 29,520 + 25,920/LANES
   * - 3
     - 34,764
     - 38,160
   * - 4
     - 32,580
     - 36,000
   * - 5
     - 31,270
     - 34,704

The bound and a symbol's 39,456 cycles are checked by the workload run, which
prints ``FIGURE symbol_cycles N``, the cycles between the first grid beats of
two consecutive full-band symbols with echo_tready high and all inputs always
valid, and ``FIGURE lanes N``.

Stall
-----

echo_tready is sampled by one register stage at the port (the stall register,
written once for each group that it serves, every copy sampling the pin in the
same cycle). Flat synthesis merges the copies into one register, and the flow
buffers its output to the nine clock gates and the other logic that reads it.
While the register is low, the next edge holds every lane register, the Y
transport, the DFT unload read address and its read pipeline, the channel
store read address and H pipeline, and the sequencer. The register acts through
clock gates (``srr_clock_gate``), one per register group, whose enables are also
forced on while the core reset is active, so that synchronous resets take effect
during a stall.

The echo stream has a ready latency of one. A beat is presented (echo_tvalid
high) only in a cycle in which the stall register is high, and the sensing
processor's two-beat skid buffer takes it whether or not echo_tready is high in
that cycle. Every beat is presented exactly once. At most one beat is presented
after a cycle in which echo_tready is low.

Each macro is clocked through a clock gate of its own (``srr_clock_gate`` in
the SRAM wrapper) whose enable is the macro's registered chip enable, so a
macro sees an edge only in a cycle with an access and its read data stays
unchanged in between. A macro cannot hold a read in flight. While its chip
enable stays high its output changes at every edge. The read ports that the
stall governs (the working buffers in the unload role, CH0 and CH1) are
therefore followed by two-entry hold stages on the free-running clock, which
catch the word in flight at the first held edge (R4). The stall never gates a
macro clock or chip enable. A chip enable that the stall holds high keeps its
macro clocked. At five lanes a user boundary can fall inside a beat. The last X
of the user then stays in the hold stage while the next user's passes run, and
the straddling beat waits for the next user's first point (R3). The load and
passes of the DFT do not stall.

Registers that share an enable are clocked through a clock gate where eight
or more of them share it and their clock is clk_core or pclk itself. A gated
register sees an edge only in a cycle in which it loads, and keeps its value
in between as it would behind its enable. In shift mode scan_en opens every
gate, so every register shifts.

grid_tready is driven from a register at the west edge. It drops within two
cycles of echo_tready, and the grid skid buffer takes the beats in flight, so no
beat is lost or repeated under any pattern of either tready.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - clk_core
     - ``clk_core``
     - 904.2 ps in ``func``, 10 ns in ``shift``
     - datapath, SRAMs, core side of the register interface
   * - pclk
     - ``pclk``
     - 10 ns
     - APB register file

Each reset pin is active low and is sampled by a two-register synchronizer
(``srr_reset_sync``) in its own clock, so that both its assertion and its
release are synchronous. Every register other than the synchronizers has a
synchronous reset. In test_mode the synchronizers are bypassed. Each domain's
synchronized reset is synchronized again into the other domain. Either clock
may stop while the other runs. Events then wait for pclk, and a TW_DATA access
waits for clk_core.

Crossings
   Control levels (CTRL.ENABLE) pass through ``srr_sync``. A twiddle access
   crosses by a four-phase handshake: the pclk side holds the address,
   direction and write data in registers without reset and raises a request;
   the core performs the access in a free table cycle, holds the read data in
   registers without reset and raises an acknowledge; the pclk side then ends
   the APB transfer and lowers the request, and the core lowers the
   acknowledge. The held registers are loaded only for a new access and only
   while PSEL is high, so a reset of either side never changes what the other
   side may still be using, and an APB master reset that drops PSEL in
   mid-access loads nothing from the idle bus.
   Events (HDR_ERR, CW_LEN_ERR, CHAN_LEN_ERR, GRID_LEN_ERR) cross by toggles
   with an acknowledge. The core keeps one pending bit per event and sends the
   next toggle only after the previous one has been acknowledged from pclk, so
   events closer together than a pclk period merge into one and none is lost.
   No event is reported while either reset is active as seen in pclk, and for
   three pclk cycles after both have ended.
   The crossings assume no ratio between the two clock frequencies. The
   testbench also runs with clk_core at 3 ns.

Core reset alone
   Within three clk_core cycles of core_rst_n falling, cw_tready, chan_tready
   and grid_tready are low and echo_tvalid is low. The mapper, DFT engine,
   sequencer, lanes, channel store and grid input lose every user, beat and
   pending write, and the channel store counts as empty. The twiddle table
   keeps its contents. A twiddle access requested during the core reset
   completes at once with PSLVERR, and one already waiting is released with
   PSLVERR. STATUS.CORE_RESET reads 1. After the release the block waits for the
   first header of a symbol and that symbol's channel write.

APB reset alone
   The registers take their reset values, so CTRL.ENABLE is 0 and the mapper
   starts no new header. Users that the mapper has started are completed. The
   mapper then waits for ENABLE at its next header, even inside a symbol, and
   the echo waits with it.
   A twiddle request is withdrawn. An access that the core has already started
   completes in the table with the held address and data.

Minimum lengths
   core_rst_n and presetn must each stay low for at least five pclk cycles
   (50 ns, 56 clk_core cycles). This lets the other domain's synchronizer see
   the reset for at least three of its cycles and clears every pipeline,
   which needs one edge after the two synchronizer edges. These lengths hold
   with clk_core at 10 ns or faster. With a slower clk_core each reset must
   also stay low for five clk_core cycles.

Modes
   In ``func`` scan_en and test_mode are 0. In ``shift`` both are 1 and the
   tester drives clk_core and pclk in phase at 100 MHz. Eight scan chains run
   from scan_in to scan_out. The clock gates' test enables are tied to
   scan_en.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``srr``
     - instances, wiring, no logic
   * - ``srr_pkg``
     - LANES and shared types
   * - ``srr_mapper``
     - header check, bit unpacking, mapping, one point per cycle
   * - ``srr_dft`` and ``srr_dft_*``
     - load, passes, unload and hold stage, address generation, butterflies,
       twiddle multiply
   * - ``srr_dft_twiddle``
     - directory and table reads, folding, APB access arbitration
   * - ``srr_chan_store``
     - write from chan_*, H reads in RB order, hold stage
   * - ``srr_seq``
     - symbol walk, user descriptors, X and H windows, beat forming
   * - ``srr_lane``, ``srr_lane_tree``, ``srr_lane_saturate``
     - complex product, rounding, saturated difference
   * - ``srr_grid_in``
     - port register, skid buffer, grid_tready
   * - ``srr_echo_out``
     - echo port register, stall register
   * - ``srr_apb_regs``
     - APB slave, registers, pclk side of the crossings
   * - ``srr_core_regs``
     - core side of the crossings: enable, events, twiddle handshake
   * - ``srr_stall_gate``
     - one replica of the stall register with its group's clock gate
   * - ``srr_sram_2048x39``, ``srr_sram_256x256``, ``srr_clock_gate``,
       ``srr_sync``, ``srr_reset_sync``
     - the only modules that name kit cells or macros

Internal interfaces
-------------------

All of these are in the clk_core domain. A stream moves a word in a cycle where
both valid and ready are high. The stall-governed streams are popped only while
the stall register is high.

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
     - content
   * - mapper, DFT
     - map_desc_valid, map_desc_ready, map_desc
     - one descriptor per accepted header, and one with num_rb = 0 for a
       rejected header that ends a symbol: first_rb, num_rb, last_user,
       slot_first (of the symbol)
   * - mapper, DFT
     - map_point_valid, map_point_ready, map_point_i, map_point_q
     - N points of 16 bits per user, after its descriptor
   * - DFT, sequencer
     - dft_desc_valid, dft_desc_ready, dft_desc
     - the same descriptors in order, with the gain g (3 bits), issued when the
       user's load starts (num_rb = 0 at once)
   * - DFT, sequencer
     - x_valid, x_pop, x_i, x_q
     - unload hold stage output, X[0] to X[N − 1] of each user, 18 bits each
   * - sequencer, channel store
     - symbol_start, symbol_slot_first
     - pulse when the sequencer starts a symbol
   * - channel store, sequencer
     - h_valid_even, h_valid_odd, h_even, h_odd, h_pop
     - hold stage, one entry for each bank, which is also the sequencer's
       two-RB window, 273 words per symbol in RB order
   * - grid input, sequencer
     - y_valid, y_pop, y_data, y_last
     - grid beats
   * - sequencer, lanes
     - beat_valid, beat_last, per lane x, g, h, y
     - one formed beat. Lanes past the symbol's last RE get X = 0 and Y = 0
   * - lanes, echo output
     - echo_valid, echo_last, echo_data
     - result beat
   * - echo output, units
     - stall_n (replicas)
     - the stall register, high when echo_tready was high
   * - core regs, twiddle
     - access_valid, access_write, access_address, access_wdata, access_done,
       access_rdata
     - one table access, done when performed
   * - units, core regs
     - event pulses
     - hdr_error, cw_length_error (mapper), chan_length_error (channel store),
       grid_length_error (sequencer)
