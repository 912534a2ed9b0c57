import argparse
import collections
import os
import pathlib
import re
import sys
import time

import sim_netlist

CHAINS = 8
PATTERN_CYCLES = 256
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
SCAN_OUT = re.compile(r"scan_out\[(\d+)\]")


def expected_lengths(flops):
    """Chain lengths as the stitching assigns them: balanced, the first flops % 8 chains one longer."""
    return [flops // CHAINS + (1 if chain < flops % CHAINS else 0) for chain in range(CHAINS)]


def trace(cells, assigns):
    """Each chain from scan_in to scan_out: its flops, inversions and lockup latches, or the fault found."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    aliases = collections.defaultdict(list)
    for left, right in assigns.items():
        aliases[right].append(left)

    # scan flops and scan outputs reached from a net through buffers, inverters, lockup latches and the output gate
    def reached(start):
        found = []
        queue = [(start, 0, 0)]
        seen = set()
        while queue:
            net, inversions, latches = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            port = SCAN_OUT.fullmatch(net)
            if port:
                found.append(("port", int(port.group(1)), inversions, latches))
                continue
            queue += [(alias, inversions, latches) for alias in aliases[net]]
            for name, pin in loads[net]:
                master, pins = cells[name]
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", name, inversions, latches))
                elif master.startswith(("BUF", "HB")) and pin == "A":
                    queue.append((pins.get("Y"), inversions, latches))
                elif master.startswith(("INV", "CKINV")) and pin == "A":
                    queue.append((pins.get("Y"), inversions + 1, latches))
                elif master.startswith(("DLL", "DHL")) and pin == "D":
                    queue.append((pins.get("Q"), inversions, latches + 1))
                elif master.startswith("AND2") and (SCAN_OUT.fullmatch(pins.get("Y", "")) or "scan_out_gate" in name):
                    queue.append((pins.get("Y"), inversions, latches))
        return found

    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        members = []
        inversions = 0
        latches = 0
        fault = None
        while fault is None:
            found = reached(net)
            if len(found) != 1:
                where = f"after {members[-1]}" if members else "at scan_in"
                fault = f"{'no' if not found else len(found)} scan paths {where}"
                break
            kind, target, path_inversions, path_latches = found[0]
            inversions += path_inversions
            latches += path_latches
            if kind == "port":
                if target != chain:
                    fault = f"ends at scan_out[{target}]"
                break
            if target in members:
                fault = f"loops at {target}"
                break
            members.append(target)
            inversions += 1
            net = cells[target][1].get("QN")
        chains.append({"flops": members, "inversions": inversions, "latches": latches, "fault": fault})
    return chains


def compare(chain, length, polarity, shifts):
    """Faults of one chain's scan_out against its scan_in, delayed by length and inverted by polarity."""
    bit = 7 - chain
    driven = [shift[0][bit] for shift in shifts]
    seen = [shift[1][bit] for shift in shifts]
    faults = []

    known = [cycle for cycle, value in enumerate(seen) if value in "01"]
    first_known = known[0] + 1 if known else None
    if first_known != length + 1:
        measured = "never" if first_known is None else f"from cycle {first_known}, a chain of {first_known - 1} flops"
        faults.append(f"scan_out[{chain}] known {measured}, expected from cycle {length + 1} ({length} flops)")

    unknown = [cycle + 1 for cycle in range(length, len(seen)) if seen[cycle] not in "01"]
    if unknown:
        faults.append(f"scan_out[{chain}] unknown in {len(unknown)} cycles after the chain is full, first in cycle {unknown[0]}")

    mismatches = [cycle + 1 for cycle in range(length, len(seen))
                  if seen[cycle] in "01" and int(seen[cycle]) != int(driven[cycle - length]) ^ polarity]
    if mismatches:
        faults.append(f"scan_out[{chain}] differs from scan_in[{chain}] {length} cycles earlier in {len(mismatches)} "
                      f"cycles, first in cycle {mismatches[0]}")
    checked = len(seen) - length - len(unknown) - len(mismatches)
    return faults, checked


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a placed or routed srr")
    parser.add_argument("--netlist", required=True, help="Verilog netlist or OpenROAD database")
    parser.add_argument("--build", required=True)
    parser.add_argument("--fault", help="fault case applied to the database first")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    faults = []
    try:
        netlist = sim_netlist.verilog(arguments.netlist, build, arguments.fault)
        width = sim_netlist.ports(netlist)["echo_tdata"][1]
        cells, assigns = sim_netlist.instances(netlist)
        scan_flops = {name for name, (master, _) in cells.items() if master.startswith("SDF")}
        if not scan_flops:
            raise sim_netlist.CannotRun(f"{netlist} holds no scan flops, so it is not stitched")
        lengths = expected_lengths(len(scan_flops))
        plain_flops = sum(1 for master, _ in cells.values() if master.startswith("DFF"))
        print(f"sim-scan: {len(scan_flops)} scan flops and {plain_flops} flops outside the chains in {netlist}")

        chains = trace(cells, assigns)
        on_chains = collections.Counter(flop for chain in chains for flop in chain["flops"])
        for index, chain in enumerate(chains):
            print(f"trace: chain {index}, {len(chain['flops'])} flops, {chain['latches']} lockup latches, "
                  f"{chain['inversions']} inversions, expected {lengths[index]} flops")
            if chain["fault"]:
                faults.append(f"trace: chain {index} {chain['fault']}")
            elif len(chain["flops"]) != lengths[index]:
                faults.append(f"trace: chain {index} holds {len(chain['flops'])} flops, expected {lengths[index]}")
        outside = len(scan_flops - set(on_chains))
        twice = sum(1 for count in on_chains.values() if count > 1)
        if outside or twice:
            faults.append(f"trace: {outside} scan flops on no chain, {twice} on more than one")

        cycles = max(lengths) + 1 + PATTERN_CYCLES
        cell_file = sim_netlist.cell_models(build, arguments.kit)
        sources = [pathlib.Path(__file__).with_name("sim_scan_tb.sv"), netlist, cell_file] + sim_netlist.MACRO_MODELS
        parameters = {"STREAM_WIDTH": width, "SHIFT_CYCLES": cycles, "SEED": arguments.seed}
        lines = sim_netlist.compile_and_run("sim_scan_tb", sources, build, parameters, arguments.timeout)
    except sim_netlist.CannotRun as error:
        print(f"sim-scan: cannot run: {error}")
        print("SIM SCAN FAIL")
        return sim_netlist.CANNOT_RUN

    shifts = [line.split()[2:4] for line in lines if line.startswith("SHIFT ")]
    if len(shifts) != cycles or not any(line.startswith("DONE ") for line in lines) \
            or any(len(values) != 2 or len(values[0]) != 8 or len(values[1]) != 8 for values in shifts):
        print(f"sim-scan: the simulation gave {len(shifts)} of {cycles} shift cycles")
        print("SIM SCAN FAIL")
        return sim_netlist.CANNOT_RUN

    for index, chain in enumerate(chains):
        polarity = (lengths[index] if chain["fault"] else chain["inversions"]) % 2
        chain_faults, checked = compare(index, lengths[index], polarity, shifts)
        print(f"shift: chain {index}, {checked} bits returned after {lengths[index]} cycles"
              f"{', inverted' if polarity else ''}")
        faults += [f"shift: chain {index} {fault}" for fault in chain_faults]

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"sim-scan: {cycles} shift cycles, {time.monotonic() - start:.1f} s in all")
    if faults:
        print("SIM SCAN FAIL")
        return sim_netlist.CHECK_FAILED
    print("SIM SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
