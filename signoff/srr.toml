include = "signoff/srr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/srr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/srr/base/6_final.odb"
gds = "build/flow/results/asap7/srr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srr_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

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
