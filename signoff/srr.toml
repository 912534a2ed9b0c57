include = "signoff/srr.limits.toml"
design = "design.json"

# the flow's work folder, which make sets to build/flow
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/srr/base/1_2_yosys.v"
odb = "$flow/results/asap7/srr/eco/6_final.odb"
gds = "$flow/results/asap7/srr/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srr_shift.sdc"]

# hand-off views, written by make views from the routed block
[[rebuilt]]
committed = "views/srr.lef"
built = "build/views/srr.lef"

[[rebuilt]]
committed = "views/srr_*.lib"
built = "build/views/srr_*.lib"

[[rebuilt]]
committed = "views/srr_*.sdc"
built = "build/views/srr_*.sdc"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

# registers that synthesis removes, by group
[[retimed]]
registers = ["gen_lane[0].u_lane.sum_i[0]", "gen_lane[0].u_lane.sum_i[1]", "gen_lane[0].u_lane.sum_q[0]", "gen_lane[0].u_lane.sum_q[1]", "gen_lane[1].u_lane.sum_i[0]", "gen_lane[1].u_lane.sum_i[1]", "gen_lane[1].u_lane.sum_q[0]", "gen_lane[1].u_lane.sum_q[1]", "gen_lane[2].u_lane.sum_i[0]", "gen_lane[2].u_lane.sum_i[1]", "gen_lane[2].u_lane.sum_q[0]", "gen_lane[2].u_lane.sum_q[1]"]
reason = "bits 1 and 0 of each lane's stage-1 sum rows have no load. The carry rows' bits 1 and 0 are zero, bit 0 being shifted in and bit 1 the carry of a column in which two of the last 3:2 adder's inputs are carry rows, so total_i and total_q take these bits unchanged and carry nothing into bit 2, and stage 2 keeps bits 34 to 8 only. The project's bench builds check that the carry bits stay zero after reset"

[[retimed]]
registers = ["u_dft.u_bfly.g_part[0].u_last.g_level[0].g_group[0].a[0]", "u_dft.u_bfly.g_part[1].u_last.g_level[0].g_group[0].a[0]"]
reason = "a[0] of u_last is partial[part][0][0], bit 0 of the first row of each part, and has no load. Rows 1 and 2 are carry rows of the final reduction with bit 0 zero, so the last 3:2 adder passes a[0] only to bit 0 of its sum and carries nothing, and the result keeps bits 17 and up. The project's bench builds check the zero bits after reset"

[[retimed]]
registers = ["u_dft.u_bfly.product[187]", "u_dft.u_bfly.product[188]", "u_dft.u_bfly.product[189]", "u_dft.u_bfly.product[265]", "u_dft.u_bfly.product[491]", "u_dft.u_bfly.product[492]", "u_dft.u_bfly.product[493]", "u_dft.u_bfly.product[569]"]
reason = "product[part][2][0] bits 35 to 37 and product[part][3][0] bit 37 are constant ones. These rows are loaded only from 47615 v and 201699 v (v of 19 bits), whose highest terms 2^16 v and 2^18 v end at bits 34 and 36, so the sum row's bits above them equal the ones of each multiplier's correction constant (0x3ad7fc4801 and 0x2baf6d0021) for every v. The project's bench builds check them after each part's first load. partial[113] and partial[227], which they feed, are not constant, since radix-5 inputs larger than about a quarter of full scale can set them (test=directed sets partial[113] in one cycle)"

[[retimed]]
registers = ["u_dft.u_load.last_address[0]", "u_dft.u_load.last_address[1]"]
reason = "last_address bits 1 and 0 are constant ones, since last_address is points - 1 and points = 12 num_rb is a multiple of 4. The register has no reset and nothing reads it before a load starts and loads it. The project's bench builds check the ones after the first load start"

[[retimed]]
registers = ["u_dft.u_twmul.partial_i[0]", "u_dft.u_twmul.partial_i[1]", "u_dft.u_twmul.partial_q[0]", "u_dft.u_twmul.partial_q[1]"]
reason = "bits 1 and 0 of the sum rows of partial_i and partial_q have no load. Their carry rows' bits 1 and 0 are zero, bit 0 being shifted in and bit 1 the carry of a column in which two of the last 3:2 adder's inputs are carry rows, so these bits carry nothing into bit 2, and out_i and out_q keep bits 34 to 17. The project's bench builds check that the carry bits stay zero after reset"

# design review findings put back
[[fault]]
patch = "tests/faults/schedule_constant_input.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/faults/model_schedule_constant_input.patch"
command = "make model-check"
says = "FAIL test_aligned_corners"

[[fault]]
patch = "tests/faults/channel_write_any_symbol.patch"
fails = "bench:run/test=slots"

[[fault]]
patch = "tests/faults/unload_end_at_lane_use.patch"
command = "make bench-lanes5"
says = "no progress for 60000 cycles"

[[fault]]
patch = "tests/faults/unload_hold_stalled.patch"
fails = "bench:run/test=stall"

[[fault]]
patch = "tests/faults/channel_hold_stalled.patch"
fails = "bench:run/test=stall"

[[fault]]
patch = "tests/faults/stall_gate_closed_in_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/event_reported_in_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/table_access_waits_in_reset.patch"
fails = "bench:run/test=handshake"

[[fault]]
patch = "tests/faults/lane_product_wrapped.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/faults/model_lane_product_wrapped.patch"
command = "make model-check"
says = "FAIL test_lane_r9"

[[fault]]
patch = "tests/faults/lane_gain_dropped.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/faults/model_gain_dropped.patch"
command = "make model-check"
says = "FAIL test_schedule_table"

[[fault]]
patch = "tests/faults/empty_slot_without_write.patch"
fails = "bench:run/test=slots"

[[fault]]
patch = "tests/faults/reset_asserted_async.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/table_read_data_reset.patch"
fails = "bench:run/test=handshake"

# a table access started while PSEL is low
[[fault]]
patch = "tests/faults/table_start_without_psel.patch"
fails = "bench:run/test=handshake"

[[fault]]
patch = "tests/faults/event_toggle_per_pulse.patch"
fails = "bench:run/test=headers"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch on the launching clock where a scan chain passes from clk_core to pclk"

# drivers, loads and shift-mode tester timing, which the specification leaves open
[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.362]
output_ns = [0.0, 0.362]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# crossings between clk_core and pclk, and the reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "the core reset pin is asynchronous to clk_core and is sampled only by the first stage of srr_reset_sync, so that both its assertion and its release reach the core two clk_core edges later"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1"]
modes = ["func"]
reason = "the APB reset pin is asynchronous to pclk and is sampled only by the first stage of srr_reset_sync, so that both its assertion and its release reach the register file two pclk edges later"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the pins drive the synchronous resets directly. The tester holds them steady through shift, and the shift constraints time them as ordinary inputs of their clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2", "u_apb_reset.stage2"]
reason = "each domain's synchronized reset is a level that is taken into the other domain by srr_sync. The core reset seen in pclk sets STATUS.CORE_RESET, answers table accesses with PSLVERR and blocks events. The APB reset seen in clk_core keeps the core from starting or acknowledging a table access and clears pending events"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ctrl_enable"]
reason = "CTRL.ENABLE is a register level taken into clk_core by srr_sync. The mapper reads it only when it starts a header, so a change takes effect between users"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.tw_request", "u_core_regs.tw_acknowledge"]
reason = "request and acknowledge of the four-phase twiddle handshake. Each is a level taken in by srr_sync and held until the other side's answer has been seen, unless a reset ends the handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.event_toggle", "u_apb.event_ack_toggle"]
reason = "one toggle per event (HDR_ERR, CW_LEN_ERR, CHAN_LEN_ERR, GRID_LEN_ERR) and its acknowledge toggle. The core sends the next toggle of an event only after the previous one has been acknowledged, so each bit changes at most once per round trip"

[[crossing]]
scheme = "qualified"
from = ["u_apb.tw_write", "u_apb.tw_address", "u_apb.tw_wdata"]
to = ["u_core_regs.access_write", "u_core_regs.access_address", "u_core_regs.access_wdata"]
reason = "direction, address and write data of a table access, loaded into pclk registers at the edge at which the request rises and held until the next access. The core loads them only when it starts the access on the synchronized request, at least two clk_core edges after they settled"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.tw_rdata"]
to = ["u_apb.prdata", "u_apb.rdata_high"]
reason = "read data of a table access, loaded in clk_core at the edge at which the acknowledge rises and held until the next read. The register file takes it only when the synchronized acknowledge is seen"

# feed points at the parent's supply bumps, one per rail every 50 um in x and y with VSS offset by 25 um in both, each on the nearest M9 strap of its rail.
# generated by scripts/power_sources.tcl (make power-sources) from the routed database, and again whenever the outline moves
[power]
mode = "func"
sources.VDD = [["M9", 28.360, 25.000], ["M9", 71.560, 25.000], ["M9", 125.560, 25.000], ["M9", 179.560, 25.000], ["M9", 222.760, 25.000], ["M9", 28.360, 75.000], ["M9", 71.560, 75.000], ["M9", 125.560, 75.000], ["M9", 179.560, 75.000], ["M9", 222.760, 75.000], ["M9", 28.360, 125.000], ["M9", 71.560, 125.000], ["M9", 125.560, 125.000], ["M9", 179.560, 125.000], ["M9", 222.760, 125.000], ["M9", 28.360, 175.000], ["M9", 71.560, 175.000], ["M9", 125.560, 175.000], ["M9", 179.560, 175.000], ["M9", 222.760, 175.000]]
sources.VSS = [["M9", 47.360, 50.000], ["M9", 101.360, 50.000], ["M9", 155.360, 50.000], ["M9", 198.560, 50.000], ["M9", 252.560, 50.000], ["M9", 47.360, 100.000], ["M9", 101.360, 100.000], ["M9", 155.360, 100.000], ["M9", 198.560, 100.000], ["M9", 252.560, 100.000], ["M9", 47.360, 150.000], ["M9", 101.360, 150.000], ["M9", 155.360, 150.000], ["M9", 198.560, 150.000], ["M9", 252.560, 150.000], ["M9", 47.360, 200.000], ["M9", 101.360, 200.000], ["M9", 155.360, 200.000], ["M9", 198.560, 200.000], ["M9", 252.560, 200.000]]
