import argparse
import os
import pathlib
import re
import sys
import time

import sim_netlist

# control outputs must be known after the release. The data buses are qualified by
# echo_tvalid and by an APB read, neither of which happens here, so they may stay unknown.
CONTROL_OUTPUTS = {"cw_tready", "chan_tready", "grid_tready", "echo_tvalid", "echo_tlast",
                   "pready", "pslverr", "irq", "scan_out"}
DATA_OUTPUTS = {"echo_tdata", "prdata"}
INPUTS = {"clk_core", "core_rst_n", "cw_tdata", "cw_tvalid", "cw_tlast", "chan_tdata", "chan_tvalid",
          "chan_tlast", "grid_tdata", "grid_tvalid", "grid_tlast", "echo_tready", "pclk", "presetn",
          "paddr", "psel", "penable", "pwrite", "pwdata", "scan_en", "test_mode", "scan_in"}


def stream_width(found):
    outputs = {name for name, (direction, _) in found.items() if direction == "output"}
    inputs = {name for name, (direction, _) in found.items() if direction == "input"}
    if outputs != CONTROL_OUTPUTS | DATA_OUTPUTS or inputs != INPUTS:
        unknown = sorted((outputs - CONTROL_OUTPUTS - DATA_OUTPUTS) | (inputs - INPUTS))
        missing = sorted((CONTROL_OUTPUTS | DATA_OUTPUTS | INPUTS) - outputs - inputs)
        raise sim_netlist.CannotRun(f"ports differ from the interface: unclassified {unknown}, missing {missing}")
    width = found["echo_tdata"][1]
    if found["grid_tdata"][1] != width or width % 32 != 0:
        raise sim_netlist.CannotRun(f"grid_tdata and echo_tdata are {found['grid_tdata'][1]} and {width} bits")
    return width


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of a gate-level srr")
    parser.add_argument("--netlist", required=True, help="Verilog netlist or OpenROAD database")
    parser.add_argument("--build", required=True)
    parser.add_argument("--fault", help="fault case applied to the database first")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        netlist = sim_netlist.verilog(arguments.netlist, build, arguments.fault)
        width = stream_width(sim_netlist.ports(netlist))
        cells = sim_netlist.cell_models(build, arguments.kit)
        sources = [pathlib.Path(__file__).with_name("sim_reset_tb.sv"), netlist, cells] + sim_netlist.MACRO_MODELS
        lines = sim_netlist.compile_and_run("sim_reset_tb", sources, build, {"STREAM_WIDTH": width}, arguments.timeout)
    except sim_netlist.CannotRun as error:
        print(f"sim-reset: cannot run: {error}")
        print("SIM RESET FAIL")
        return sim_netlist.CANNOT_RUN

    for line in lines:
        if re.match(r"(RELEASE|READY|DONE|VIOLATION|LAST_UNKNOWN) ", line):
            print(line)
    done = [line for line in lines if line.startswith("DONE ")]
    violations = [line for line in lines if line.startswith("VIOLATION ")]
    print(f"sim-reset: {netlist}, {time.monotonic() - start:.1f} s in all")
    if len(done) != 1 or not any(line.startswith("RELEASE ") for line in lines):
        print("sim-reset: the simulation did not reach its end")
        print("SIM RESET FAIL")
        return sim_netlist.CANNOT_RUN
    # a run in which no control output ever starts unknown did not start from unknown state
    if all(line.endswith(" never") for line in lines if line.startswith("LAST_UNKNOWN ")):
        print("sim-reset: no control output was ever unknown, so the registers did not start unknown")
        print("SIM RESET FAIL")
        return sim_netlist.CANNOT_RUN
    if violations or not done[0].endswith(" 0 violations"):
        print("SIM RESET FAIL")
        return sim_netlist.CHECK_FAILED
    print("SIM RESET PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
