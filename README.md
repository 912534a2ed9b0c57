# Bouar-SRR

Bouar-SRR is the uplink sensing reference regenerator of an ISAC base station,
one instance per 100 MHz uplink carrier. It rebuilds the decoded users of a
symbol as they were sent (NR symbol mapping and the transform precoding DFT)
and removes them from the received grid, E = Y − H·X, so that what leaves the
block is the bistatic echo for the sensing processor. It is hardened as one
flat ASAP7 block, `srr`, at 1,105.92 MHz with seven SRAM macros and three
removal lanes.

<img src="runs/routed.png" alt="srr after routing and the ECO stage, run R3" width="420">

Release 1.0 of `srr` is commit f6febf5. `make signoff SIGNOFF_ARGS=--record`,
run once from a clean clone of that commit on eight threads (run R3), built
every stage from synthesis to GDS, the ECO stage, the hand-off views and the
project's own checks, and ended `SIGNOFF PASS srr: 29 passed` in both modes at SS, TT and
FF with the outline goal of the locked limits in. `signoff run --release` on
the same build passed as well. Run R4, the same command from a clean clone of
3d41f6f (records and the CI budget changed, nothing that builds the block) on
a machine laid anew, passed again with the same recorded figures and views,
and so did `signoff run --release` on its build.
Figures below are R3's unless another run is named (records in `runs/`, bench
runs by their plusargs).

## Release 1.1

Release 1.1 (area and power recovery, with the APB fix below) is the present
main. Its layout was built by run R10, `make signoff SIGNOFF_ARGS=--record`
on eight threads from a clean clone of 768753f beside the locked files, and
its ECO stage and every later step by run R10b, `make signoff` again in that
checkout at 77675df, whose ECO stage repairs slew on the routed parasitics
(R10's ECO had stopped in its slew step on one net at 348 ps against 320).
R10b ended `SIGNOFF PASS srr: 30 passed` in both modes at SS, TT and FF, with
lock judged, and all 13 of its steps passed; `signoff run --release` on its
build then ended `SIGNOFF PASS srr: 31 passed`, record included. The views in `views/`, the port
timing table and `runs/signoff.csv` are R10b's, copied into the checkout
after its views step and before sign-off's `rebuilt` check. Nothing that the
layout reads changed between 768753f and the present main but the ECO stage's
scripts of 77675df. Release 1.0 stays buildable from f6febf5 with
`make signoff`.

Against release 1.0, release 1.1 changes the function in one point: the APB
side starts a TW_DATA access's table handshake only while PSEL is high, so an
APB master reset in the access's first cycle, which drops PSEL before the
synchronized reset ends the wait, no longer writes the idle bus word into the
table. `test=handshake` cuts a table read and a table write in eight phases
of that cycle each, and the fault `table_start_without_psel` puts the earlier
logic back for sign-off's faults check. The outline, modes, clocks and port
budgets are release 1.0's. The implementation changes:

- Each SRAM macro is clocked through a clock gate of its own, enabled by its
  registered chip enable, so it sees an edge only in a cycle with an access.
  The tree stage feeds each gate from the measured tree level and places it
  beside the macro clock pin as ICGx8DC (SLVT).
- Registers get clock gates from synthesis (`flow/synth.tcl`): each set of
  eight or more flops on clk_core or pclk that share an enable is clocked
  through an ICG in place of its feedback multiplexers. The scan swap puts the
  gates on scan_en and names them after their registers' module. There are 44
  gates; registers behind the design's own gates keep their multiplexers.
  Synthesis gives 53,546 cells (R10) against 58,492.
- Hold is repaired at TT as well as SS and FF, after the tree, after global
  routing and in the ECO stage.
- Slew repair at placement and global routing aims 10% under each limit, and
  the ECO stage ends with a slew step that swaps the driver of a net within 2%
  of its limit to the SLVT cell of the same footprint (`flow/eco_slew.tcl`).
- The scan chains are stitched again by clock leaf after the tree (about 240
  leaf crossings in place of about 3,000), and scan_en gets a planned tree in
  the stitching.
- Clock balancing takes out a delay buffer that moved a leaf past the tree's
  latest sink, and buffers only a leaf's own sinks where its net also feeds
  gates or far-register buffers; a group of eight or more registers more than
  25 um from its clock buffer gets a far-register buffer.
- The ECO stage keeps 15 ps of setup and hold margin, repairs slew 5% under
  each limit on the routed block's extracted parasitics, and routes every
  signal net again along its guides in a session of its own (the incremental
  route had stopped on DRT-1231, a pin without access point, in R7 to R10).
  Its shift-mode hold repair times the registers behind clock gates, keeps
  off nets within 100 ps of their functional setup limit, and an endpoint
  that sizing leaves short gets a delay buffer ahead of its register's clock
  pin.
- The floorplan keeps the frozen 270.0 x 216.0 um outline whatever the
  netlist's area.
- Area mapping of the cones off the critical units was tried and taken out
  (`runs/recovery.rst`).

<img src="runs/routed_r10.png" alt="srr routed, run R10b after the ECO stage" width="420">

`runs/baseline.rst` holds the release 1.0 baseline tables (`make baseline`),
`runs/recovery.rst` the trial and development runs of 1.1 (R9 the last), and
`runs/signoff.rst` the release runs. Figures of R10b from sign-off, against
release 1.0:

| figure | 1.1 target | R3 (1.0) | R10b (1.1) |
|---|---|---|---|
| workload power at TT (sign-off's power check) | ≤ 60.0 mW | 72.1 mW | 51.9 mW |
| standard cells placed | ≤ 58,000 | 61,957 | 57,618 |
| cell area | ≤ 8,100 um2 | 8,339.4 um2 | 8,074.9 um2 |
| setup WNS, func, SS | ≥ +8 ps | +10.6 ps | +11.7 ps |
| hold WNS, func and shift, SS / TT / FF | ≥ +8 ps each | +10.2 / +8.6 / +9.0 ps | +23.8 / +21.9 / +11.3 ps |
| insertion and skew, SS / FF (own script) | ≤ 350 / 80 ps | 322.9 / 68.4, 248.8 / 63.7 ps | 340.1 / 47.6, 237.9 / 38.0 ps |
| clock slew at TT | ≤ 60 ps | 46.2 ps | 48.7 ps |
| port registers from the mean, worst corner | ≤ 45.2 ps | 37.4 ps | 26.4 ps |
| IR drop, worst rail | ≤ 3% | 2.38% | 2.09% |
| SLVT share | ≤ 25% | 2.2% | 3.3% |

A clean `make signoff` of the present main is estimated at 3 h 15 min on
eight threads from R10's layout (5,583 s) and R10b's later steps (6,098 s);
no single run has gone through all of it at 77675df.

Open for release 1.1:

- No clean clone of the present main has run `make signoff` from the start:
  R10 built the layout at 768753f and R10b the rest at 77675df in the same
  checkout.
- Functional and shift hold at FF (+11.3 ps) is the smallest margin against
  the 8 ps target; the ECO's repair ended at +15 ps before its route. Setup
  at SS is +11.7 ps, and insertion delay at SS 340.1 ps, 9.9 ps inside its
  limit.
- The tree stage's latest sink moved from 338 ps (trial C1) to 371 ps in R8
  and R9 and 383 ps in R10, and balancing then added 575 and 723 delay
  buffers (C1: 345); the cause is not known.
- The rtl check rests 28 of 19,869 compare points, among them registers
  behind the `[[retimed]]` butterfly registers, on its random cycles (R10b;
  27 in R9). On R10b and R8 two of them never changed there; on R7b none
  did, and the check stopped with an error. Their equivalence rests on the random runs and on the
  project's bench builds' constant checks.
- Not built: input port registers on leaves of their own (R18), a wider
  balance window.
- The power figure rests on the typical-only fakeram views and the
  specification's SRAM estimate.
- The symbols-only window of `signoff/srr_symbols.toml` starts at a time
  entered by hand: the first grid beat's clock edge was read from a probe of
  the RTL bench that is not in the repository, since the bench does not
  print it. It must be derived again if the bench, its vectors or the APB
  timing change; the same probe on the present bench, whose change touches
  only `test=handshake`, gave the same edge (32,914, 29,753.804 ns). On
  R10b's block `make power-symbols` gave 55.6 mW over 94,729 ns (whole run
  51.9 mW; R9b 55.4 mW).

Release 1.0 against the requirements' targets (R3; R10b's figures are above
and in `runs/signoff.rst`):

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup, func, SS / TT / FF | WNS ≥ 0 at 904.2 ps | +10.6 / +149.8 / +220.0 ps | R3 |
| hold, func, SS / TT / FF | ≥ 0 | +10.2 / +8.6 / +9.0 ps | R3 |
| setup, shift, SS / TT / FF | ≥ 0 at 10 ns | +1,527 / +1,651 / +1,721 ps | R3 |
| hold, shift, SS / TT / FF | ≥ 0 | +10.2 / +8.6 / +9.0 ps | R3 |
| full-band symbol, eight ports | ≤ 29,520 + 25,920/LANES = 38,160 and ≤ 39,456 cycles | 34,970 cycles | `test=workload`, R3 |
| clk_core insertion delay and skew, every flop and macro pin | ≤ 350 ps, ≤ 80 ps | SS 322.9 and 68.4 ps, FF 248.8 and 63.7 ps | R3 |
| clock slew at clock pins, TT | ≤ 60 ps | 46.2 ps | R3 |
| port registers from the mean clock arrival, func | ≤ 45.2 ps | 37.4 ps (FF) | R3 |
| SLVT share | ≤ 25% of cells | 2.2% (1,364 of 61,957) | R3 |
| starting utilization | 54% | 54.4% at floorplan, 55.3% routed | R3 |
| outline | width 1.25 × height, die_area_um2 58,320 | 270.0 × 216.0 um (58,320 um2) | R3 |
| cells | about 52,000 (specification: about 62,000) | 58,492 synthesized, 61,957 standard cells placed | R3 |
| scan | eight chains | 8 × 778 flops, one lockup latch, flushed on the final netlist | R3 |
| signal layers | M1 to M7, M8 and M9 power only | sign-off routing check passes | R3 |
| static IR drop, 20 feed points a rail | ≤ 3% per rail | VDD 2.38%, VSS 2.22% at 72.1 mW | R3 |
| DRC and LVS | clean | 0 markers on sign-off's draw and two more, LVS pass | R3 |
| lines, branches, mutants | 90%, 90%, 85% and 70% | 99.4%, 99.2%, 96.7% and 95.0% | R3 |
| review findings put back as faults | caught | 17 of 17 | R3 |

The requirement's 52,000 cells were exceeded at the smallest accepted lane
count. The specification now plans about 62,000 standard cells as placed, and
`runs/cells.rst` gives the count by class and unit; `runs/sizing.rst` gives
the lane count's derivation.

## Hand-off views

`make views` writes into `build/views` the GDS, the LEF abstract, the netlist,
the SPEF, Liberty for the modes `func` and `shift` at SS and FF, and the SDC
of both modes, each from the routed block in a session of its own. The LEF,
the four Liberty files and the two SDC files are committed in `views/` and
held to each rebuild by sign-off's `rebuilt` check. `make views-check` reads
each SDC view back in OpenSTA with the netlist and SPEF views and compares its
port slacks with sign-off's. `doc/integration.rst` tells a parent how to
connect, supply, clock, reset, test and time the block.

## Open items

- There is no `signoff/pending`: no locked limit was found to misstate the
  requirements; release 1.0's run R3 and release 1.1's run R10b passed every
  check. `runs/signoff.csv` holds the figures that R10b recorded; those of R3
  are in f6febf5.
- The smallest margins, with what sets them (`runs/signoff.rst`, R3): setup at
  SS +10.6 ps on the lane product path from the sequencer's H beat register
  into a lane's first sum register, restored by the ECO stage's setup repair
  after routing had left it at −6.7 ps; hold +8.6 ps (TT) and +9.0 ps (FF)
  against the 10 ps margin of repair, on scan paths between neighbouring
  flops; port registers 37.4 ps from the mean clock arrival at FF against
  45.2 ps, the received-grid registers at the west edge; clock slew 46.2 ps
  against 60 ps; insertion delay 322.9 ps at SS against 350 ps.
- The cell count is about 19% over the requirement's 52,000. The
  specification plans about 62,000 (`runs/cells.rst`).
- The register-data and scan hold buffers (1,549 and 1,420) come from port
  registers, whose inputs have a minimum delay of 0, and from scan paths
  between flops on different leaves. Neither was brought lower.
- The aimed stall of R4 (`test=unload_stall`) is aimed only in the project's
  own bench builds. Sign-off's bench may not reach inside the design and runs
  the case with a stall every fifth cycle.
- Flat synthesis merges the stall register's copies into one register, so the
  replicated stall register of the plan is not in the netlist. The buffered
  single register meets timing.
- The setup margin comes from repair (VT swaps and sizing). The synthesized
  adders of the twiddle multiply and butterfly remain MAJ ripple chains
  (`runs/placement.rst`).
- The four-state reset simulation runs on netlists with the kit's cell models,
  not on the RTL, because Icarus 13 rejects the variable indices of
  `srr_dft_sched`, `srr_dft_twmul`, `srr_dft_unload` and `srr_lane_tree`. Its
  three cases start from unknown state and release both resets together after
  their minimum length. Two of them then assert one reset alone for its
  minimum length: the core reset while APB accesses go on (a TW_DATA write in
  it must end at once with PSLVERR), and the APB reset while a TW_DATA write
  waits for the core, with a table write in the first pclk cycle after
  presetn rises. cw_tready, chan_tready, grid_tready, echo_tvalid, echo_tlast,
  pready, pslverr, irq and scan_out must be known from the first release on,
  and prdata in every read. A single reset starts from the state that the
  first release left, not from unknown state, and comes at one phase of the
  clocks. There is no stream traffic, so echo_tdata is not checked and no
  reset meets a symbol in flight. The netlist simulations have no cell delays.
- The scan shift simulation covers shift only, not capture, and no pattern
  generation has been made.
- The Liberty views carry no derate and see an ideal edge at the clock pins,
  so that the parent applies its own. Their clock-to-output delays lie below
  sign-off's paths by the 5% derate and the clock driver's delay (chan_tready
  at SS: 452 ps in the R2 view against 492.0 ps in sign-off, 468.6 ps
  without the derate, `doc/integration.rst`).
- The hand-off SDC views name one reference register per corner, which the
  reader picks with the Tcl variable `srr_corner`, because sign-off's register
  nearest the mean clock arrival differs between SS and FF, and no single
  register comes within 1 ps of both.
- Mutants that survive the bench (seeds 1 to 3), none of them observable at the
  ports with the specification's inputs: the twiddle directory request state
  (bit 3 of its reset value), which only moves a pass start by up to four
  cycles with the same data; psel in the APB access end, which matters only
  when a master drops psel in mid-transfer; the withdrawn-request flag, which
  matters only for a core reset shorter than the minimum; two butterfly digit
  controls that select the same rows; the echo valid register's reset, masked
  by the reset itself; an output count bit that matters only for odd sizes,
  while N is always even; and a read count bit that only adds reads that
  nothing uses.
- One hold-stage select stands between the working buffers' read data and the
  first register, against the plan's rule of no logic after an SRAM output. A
  register first would cut the unload rate below what five lanes need.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), DFT schedule (`schedule.rst`, generated), floorplan and clocking (`floorplan.rst`), integration notes (`integration.rst`, with `port_timing.inc` generated by `make views-table`), design review (`design_review.rst`) |
| `model/` | bit-exact reference model, schedule check, model tests |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, its vector generator and vectors (generated by `tb/gen_vectors.py`), simulation models of the kit cells for own runs |
| `constraints/` | SDC for the modes `func` and `shift` |
| `views/` | hand-off LEF, Liberty of both modes at SS and FF, and SDC of both modes, generated by `make views` from the routed block (run R10b; the LEF equals release 1.0's) |
| `flow/` | OpenROAD-flow-scripts configuration and the project's floorplan, power grid, scan, clock tree, repair and ECO scripts, hand-off views |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | CI steps, floorplan, scan and layout check, clock insertion and skew, netlist simulations, feed points, views and their read-back checks, port timing table, layout picture |
| `tests/` | damaged databases and netlists that the own checks must fail, and their make fragments |
| `runs/` | run table, run records and the layout picture |

## Test

    make test

runs the CI steps: the model's tests and the schedule check, `signoff run
signoff/srr.toml --only lock,design,bench,coverage,mutants`, the testbench at
four and five lanes, the flow through placement with its checks, the floorplan
and scan check, `signoff run --early` on the placed database, the floorplan
check on damaged copies, the four-state reset and scan shift simulations on
the placed netlist with their broken cases, and the clock script on a database
without a tree, and `make bench-faults`. Independent steps run side by side
within fourteen threads, each with its log in `build/ci/`; a clean clone took
19 min 50 s and 19 min 44 s (runs C2 and C3, `runs/runs.rst`). It ends with a line
`N passed, N failed`. Single steps are make
targets of the same names. The flow builds into `build/`.

The testbench checks the ports against the specification and the model's
vectors. The project's own bench builds (`make bench-run`, `bench-lanes3` to
`bench-lanes5`) also bind two files into the design, which watch internal
signals, and give every run `+bound_checks`, so that a run fails if they are
not bound. Sign-off's bench may not reach inside the design and runs without
them, as do netlists. `tb/srr_unload_watch.sv` marks the cycle in which the
DFT unload issues a user's last buffer read (`srr_dft_unload`'s issue with no
reads remaining). `test=unload_stall` drops echo_tready in that cycle and
fails unless the stall register is low in the next cycle at least once while
a 1-RB user is loaded and waiting (R4). Without the watch the run stalls
every fifth cycle instead. `tb/srr_constant_check.sv` fails a run if, after
reset, a register bit that flat synthesis removes as constant leaves its
value, or a carry bit whose zero leaves removed register bits unread becomes
one (the registers and their reasons are in `signoff/srr.toml`). `make
bench-faults` runs `test=unload_stall` on the workload's vectors, which have
no 1-RB user after another, and with each of those bits forced by
`tests/cases/bench_constant_faults.sv`, and passes only if each run fails
with its message.

    make signoff

builds every stage from the checkout to GDS (`make layout`), applies the ECO
stage (`make eco`), writes the hand-off views into `build/views` (`make
views`: GDS, LEF, Liberty of both modes at SS and FF, netlist, SPEF, SDC), runs the clock
insertion and skew script at SS and FF, the floorplan and layout check on the
routed block and on its damaged copies, the reset and scan simulations on the
final netlist, `signoff run signoff/srr.toml` in full, and the read-back of
the SDC views. It took 2 h 10 min on eight threads from a clean clone (run
R3), 2 h 20 min in run R4. With the release 1.1 flow it took 3 h 57 min
in run R9 (layout 6,013 s, ECO stage 5,735 s with its second route of every
signal net, sign-off 1,720 s); R10's layout took 5,583 s and R10b's ECO
stage, with one route of every signal net, and the steps after it 6,098 s
(sign-off 1,531 s). `make signoff
SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`, default
`/opt/orfs/flow`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`, for the layout picture) and
Python 3. `scripts/install_tools.sh`, run by CI, checks that they are present.
