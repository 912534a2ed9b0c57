Design review
=============

The plan was reviewed against the requirements before design work. The
reviewers worked concrete cases through it and reported only faults that they
could show. A second reading of the plan added R13 to R17, and a reading of the
release 1.1 plan (area and power recovery) added R18 to R22. The macro clock
gates came into that plan afterwards, and a reading of the gates alone, with
the first trials of their tree stage, added R23 and R24. Each finding below has
its failing case, its severity, the fix now in the specification, and the test
or run that covers it. Runs named ``test=...`` are runs of the top-level
testbench. A fault named in the last column is a patch in tests/faults that
puts the finding's fault back into the RTL or the model. Sign-off's faults
check applies each one to a copy of the project, and the named run or test must
then fail. The model self-test is ``make model-check``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A shift schedule sized from a constant input wraps. Points that follow a
       bin's phase reach (4/π)·N·a, so at N = 3,240 with 256-QAM corners one
       bin reaches 2,373 against a full scale of 2,048. 24 of the 53 sizes were
       affected.
     - high
     - Schedule from the bound N·a·√2 per component after every stage, with an
       integer rule and a margin of 512 LSB.
     - model/check_schedule.py over all 53 sizes; ``test=directed`` at N = 3,240
       and N = 12. Fault ``schedule_constant_input`` fails ``test=directed``,
       and ``model_schedule_constant_input`` fails the model self-test
   * - R2
     - Channel writes had no slot reference. Early estimates were written inside
       the current slot, and back-to-back symbols could starve a write or use
       the old slot's H.
     - high
     - slot_first flag in the header. A write is accepted only from the start of
       the flagged symbol, and that symbol's first H read waits for the write's
       last beat.
     - ``test=slots``, two slots with different H, chan_tvalid early and at the
       boundary. Fault ``channel_write_any_symbol`` fails ``test=slots``
   * - R3
     - At five lanes a user boundary can fall inside a beat. If the unload ended
       only when the lanes used the last X, the next user's passes would never
       start.
     - high
     - The unload ends at its last buffer read. The last X waits in the hold
       stage, and the straddling beat waits for the next user's first point.
     - the bench at LANES = 3 and 5 with boundaries at RB 3 and RB 7 and a
       progress watchdog. Fault ``unload_end_at_lane_use`` stops
       ``make bench-lanes5`` on that watchdog. Sign-off's bench, at three
       lanes, passes with it, since no beat there straddles two users
   * - R4
     - A stall cannot hold a macro read in flight, so a stall during an unload or
       H read loses one word and repeats another.
     - high
     - Two-entry hold stage on the free-running clock after every stall-governed
       read port. Macro clocks and chip enables are never gated by the stall.
     - ``test=unload_stall``, in which every user is followed by a 1-RB user.
       A watch bound into the DFT engine marks the cycle in which the unload
       issues a user's last buffer read (a read with none remaining), and the
       bench drops echo_tready in that cycle for one to four cycles, so that
       the stall register is low in the next one. The run fails unless the
       watch counts such a stall while the 1-RB user is loaded and waits for
       its passes. The watch is bound in the project's own bench builds at
       every lane count (CI runs four and five lanes), not in sign-off's
       bench. ``test=stall`` adds random, pulsed and burst echo_tready. Faults
       ``unload_hold_stalled`` (unload read port) and ``channel_hold_stalled``
       (H read ports) fail ``test=stall``
   * - R5
     - The stall's clock gates also blocked synchronous resets, so a core reset
       during a stall left the lanes and sequencer in their old state.
     - high
     - Every functional gate enable is forced on during the core reset, and
       echo_tvalid is held low in reset.
     - ``test=resets`` with echo_tready low from power-up and a reset
       mid-symbol during a stall. Fault ``stall_gate_closed_in_reset`` fails
       ``test=resets``
   * - R6
     - A hand-placed clock trunk with tens of gated branches left 84 ps of skew
       on this kit, over the 80 ps limit.
     - high
     - Tree builder over the whole clock net with the clock wire RC of M5 and a
       non-default rule. Clock buffer flavour chosen by measured insertion
       delay.
     - clock tree stage with the insertion and skew script, and sign-off's
       clocks check, both passed in run R2. No fault, since the bench does not
       see the tree
   * - R7
     - Toggle synchronizers fired a false event when one domain was reset alone
       with the toggle at one.
     - medium
     - Each reset is synchronized into the other domain, and no event is
       reported during either reset and three destination cycles after.
     - ``test=resets``, each domain reset alone after an odd number of events.
       Fault ``event_reported_in_reset`` fails ``test=resets``
   * - R8
     - A twiddle access during the core reset waited for an acknowledge that
       never came, holding PREADY low.
     - medium
     - During the core reset a twiddle access completes at once with PSLVERR,
       and a waiting one is released with PSLVERR.
     - ``test=handshake`` with core_rst_n held low and a reset in each cycle
       of a table write, with a PREADY watchdog. Fault
       ``table_access_waits_in_reset`` fails ``test=handshake``
   * - R9
     - Rounding the lane product into Q1.15 before the subtraction wrapped legal
       products (H = 0.75 − 0.75j with a large X gives 1.365).
     - medium
     - The rounded product keeps its integer bits, and only Y − HX saturates.
     - ``test=directed`` lane extremes; model self-test. Fault
       ``lane_product_wrapped`` fails ``test=directed``, and
       ``model_lane_product_wrapped`` fails the model self-test
   * - R10
     - The throughput figure assumed that the large user's load overlaps, which
       it cannot. A full-band symbol takes about 32,500 cycles at four lanes.
     - medium
     - Figure restated per lane count, with a margin of about 10%.
     - ``test=workload``, FIGURE symbol_cycles, held by sign-off's goals. No
       fault, since the error was in the plan's figure and not in the RTL
   * - R11
     - The cell budget left out about five hold buffers on each of the 792 SRAM
       inputs and the scan hold buffers.
     - medium
     - LANES chosen from the count as placed with these buffers estimated, the
       synthesized target near 45,000.
     - runs P1 to P3 (sizing and placement records). No fault
   * - R12
     - Macro orientation was stated two ways, and flipping the clock pins south
       would put rd_out 100 to 170 um from the band.
     - medium
     - R0 and MY only, rd_out next to the band.
     - floorplan check script in CI, which fails on a macro in R180 among its
       damaged databases. No fault
   * - R13
     - Folded channel estimates did not fit Q1.15 for large users. At N = 3,240
       the engine's gain of 1/2,048 against the 1/56.9 of the normalized DFT
       forced a factor of 36 into the estimate, so a channel of 0.1 clipped and
       72% of the user stayed in the echo.
     - high
     - The lane scales its product by 2^g, with g published per size, so that
       the factor folded into the estimate lies between 0.5 and 1.
     - model self-test of the factor over all sizes; ``test=directed``. Fault
       ``lane_gain_dropped`` fails ``test=directed``, and
       ``model_gain_dropped`` fails the model self-test
   * - R14
     - A slot without decoded users broke the pairing of channel writes with
       slots. Either reading of the plan left an estimator that writes every
       slot one slot out of step.
     - high
     - Exactly one 273-beat write per flagged symbol, empty slots included, and
       the flagged symbol's first echo beat waits for it.
     - ``test=slots`` with a slot of empty symbols. Fault
       ``empty_slot_without_write`` fails ``test=slots``
   * - R15
     - An asynchronous reset assertion reached synchronous resets, gate enables
       and port masks inside their setup windows, so ports could go metastable
       and a twiddle word could be corrupted.
     - medium
     - Both edges of each reset are synchronized by plain flops without
       asynchronous clear, and their latency is part of the minimum reset
       length.
     - ``test=resets``, in which one core reset falls between clk_core edges
       while a beat is shown and echo_tvalid must hold until the next edge;
       sign-off's crossings check on the reset scheme, passed in run R2. Fault
       ``reset_asserted_async`` fails ``test=resets``
   * - R16
     - A reset of one domain cleared handshake data that the other domain was
       still using, so a read could return zero without PSLVERR, or a write
       could store a partly cleared address.
     - medium
     - The held address, direction, write data and read data have no reset and
       are loaded only for a new access.
     - ``test=handshake`` with a core or APB reset in each cycle of a table
       write, no partial word. Fault ``table_read_data_reset`` fails
       ``test=handshake``
   * - R17
     - Two events within one pclk period cancelled in the toggle synchronizer,
       so two bad headers two cycles apart left no trace in STATUS.
     - medium
     - One pending bit per event in the core. The next toggle waits for the
       acknowledge of the previous one, and repeated events merge into the
       sticky status bit.
     - ``test=headers`` with two bad 1-RB headers back to back. Fault
       ``event_toggle_per_pulse`` fails ``test=headers``
   * - R18
     - Input and output port registers on one early leaf. Input hold launches
       on the reference register's early clock and captures on the port
       register's late clock, so 5% OCV on the unshared tree adds 15 to 30 ps,
       and output registers on the same leaf keep only their clock to output
       (35 to 40 ps at FF) against the lead, which leaves echo and tready hold
       near 0 ps at FF.
     - high
     - Separate leaves. Input registers followed by logic (codeword, APB and
       stall inputs) get a stated lead, checked at SS, TT and FF inside the
       45.2 ps window. Output registers stay at or after the mean.
     - ``make baseline-hold`` lists every port register's offset from the
       reference register at SS, TT and FF, and sign-off's port hold slacks in
       both modes. The separate leaves are not built yet, so the port
       registers keep the tree builder's leaves
   * - R19
     - The channel write register drives wd_in of both banks directly, and the
       grid port register feeds the skid entries. Launched early, they need
       about 33 ps more SRAM or register hold, about three HB4xp67 on each of
       256 nets, more than the pin buffers saved.
     - high
     - Registers that drive macro pins or plain copies keep their relation to
       their load's clock.
     - SRAM input and port register hold buffers counted by endpoint
       (``make baseline-hold``, ``make cell-classes``) before and after
   * - R20
     - The lanes' product trees carry the worst setup path (H beat register
       through the H broadcast into a lane's first sum register). Mapped for
       area they lose tens of picoseconds, bought back with SLVT and upsizing.
     - high
     - Area mapping only for cones chosen by their endpoint slack against a
       stated threshold, with the lanes and the H broadcast mapped for delay.
       The present flow maps every cone for delay, since the only split that
       saved cells left the unload's digit counter 41 ps short after the tree.
     - setup at SS by unit after placement and after the ECO
       (``make baseline-slack``), the tree stage's setup repair log
       (``runs/recovery.rst``), SLVT share in the floorplan check and
       sign-off's setup slack
   * - R21
     - Repair at the library's limits saves nothing, since the 3,695 repair
       buffers already sit at the Liberty limits. scan_en's 144 buffers come
       after synthesis, so synthesis cannot keep a planned tree on it.
     - medium
     - Savings are counted only from replanned nets. The scan_en tree is
       built in the scan insertion script.
     - repaired nets by kind (``make baseline-repair``) for release 1.0 and the
       present block, and the scan_en tree class of ``make cell-classes``
   * - R22
     - Hold was repaired at SS and FF only, and release 1.0 ended at +8.6 ps at
       TT in both modes. With fewer hold buffers and moved leaves, a TT miss
       would appear only at sign-off.
     - medium
     - Hold repair after the tree, after global routing and in the ECO stage
       covers TT as well (``CORNERS`` in ``flow/config.mk``).
     - sign-off's hold slack at TT in both modes, and the ECO log per corner
   * - R23
     - Balancing ran away once the macro gates were fed from higher tree levels.
       In trial T4 the latest sink at SS rose from 380.6 to 489.8 ps over four
       rounds, with 890 delay buffers against 346 in release 1.0, so insertion
       delay and skew would miss 350 and 80 ps.
     - high
     - Balancing leaves a leaf alone once its latest sink lies within 30 ps of
       the latest, so that a leaf wider than the window cannot carry the latest
       sink with it.
     - the balance rounds in the clock tree log (``runs/recovery.rst``), and
       ``make clock-tree`` at SS and FF on the routed block
   * - R24
     - The clock tree section of the floorplan chapter and the SRAM clock fault
       still described a buffer beside each macro clock pin.
     - low
     - Both describe the macro's clock gate.
     - reading of ``doc/floorplan.rst``
