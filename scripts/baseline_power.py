# workload power by sign-off's classes, by SRAM macro and by cell class, from sign-off's power folder
# run as: BASELINE_SIGNOFF=build/signoff/srr BASELINE_CONFIG=signoff/srr.toml BASELINE_REPORT=... python3 scripts/baseline_power.py
import json
import os
import re
import sys
import tomllib

from baseline_lib import table


def fail(text):
    sys.exit(f"baseline_power: {text}")


def read(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as file:
        return file.read()


# the estimates that sign-off adds to each macro, from the configuration and the files it includes
def macro_estimates(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    found = dict(config.get("power", {}).get("macro_mw", {}))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        found |= macro_estimates(os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(path))), include))
    return found


# the class of a cell by its name, as make cell-classes finds it, with clock gates and fill apart
def cell_class(name, master):
    rules = [
        (master.startswith("fakeram"), "SRAM macros"),
        (re.match(r"(TAPCELL|FILLER|DECAP)", master), "taps, fill and decap"),
        (name.startswith("hold"), "hold buffers"),
        (name.startswith("clkbuf_delay"), "clock tree, balancing delay buffers"),
        (name.startswith("clkload"), "clock tree, balancing loads"),
        (re.match(r"(clkbuf|clkinv)", name), "clock tree, buffers"),
        (re.match(r"(input|output|scan_in_buffer|scan_out_buffer|scan_out_gate)", name), "port buffers"),
        (re.match(r"(place|wire)", name), "slew, capacitance and fanout repair"),
        (re.match(r"(rebuffer|split|clone|gate_clone)", name), "setup repair"),
        (name.startswith("scan_lockup"), "lockup latch"),
        (name.startswith("scan_enable_buffer"), "scan_en tree"),
        (master.startswith("SDF"), "registers (scan flops)"),
        (master.startswith("ICG"), "clock gates"),
        (master.startswith("TIE"), "tie cells"),
    ]
    return next((label for matched, label in rules if matched), "logic")


# the unit of a named cell, as make cell-classes finds it: the first level of its name, the second inside the dft engine
def unit_of_name(name):
    parts = name.replace("\\", "").split("$")[0].split(".")
    if len(parts) < 2:
        return ""
    if parts[0].startswith("gen_lane"):
        return "removal lanes"
    if parts[0] == "u_dft":
        return f"u_dft.{parts[1]}" if len(parts) > 2 else "u_dft"
    return parts[0]


for name in ("BASELINE_SIGNOFF", "BASELINE_CONFIG", "BASELINE_REPORT"):
    if not os.environ.get(name):
        fail(f"{name} is not set")
folder = os.environ["BASELINE_SIGNOFF"]
report = json.loads(read(os.path.join(folder, "report.json")))
check = report.get("checks", {}).get("power")
if not check or check["status"] != "pass":
    fail(f"sign-off's power check in {folder} did not pass")
figures = check["figures"]
run = next((item["text"] for item in check["items"] if item["name"] == "total"), None)
if run is None:
    fail("sign-off's power check names no workload run")

# instances with sign-off's groups: registers, then cells that drive a clock, then macros
rows = [line.split("\t") for line in read(os.path.join(folder, "power", "instances.tsv")).splitlines()]
if rows[0][:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail("power/instances.tsv has other columns than sign-off writes")
rows = rows[1:]
group_of = {}
for group, name in re.findall(r"^GROUP (\w+) (\S+)$", read(os.path.join(folder, "power", "clocks.log")), re.M):
    group_of[name] = group
if not group_of:
    fail("power/clocks.log has no GROUP lines")
estimates = macro_estimates(os.environ["BASELINE_CONFIG"])
if not estimates:
    fail(f"{os.environ['BASELINE_CONFIG']} gives no power.macro_mw")

classes = {}
macros = []
cells = {}
units = {}
for name, master, internal, switching, leakage, total in rows:
    parts = [float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3]
    group = "macro" if master in estimates else group_of.get(name, "combinational")
    entry = classes.setdefault(group, [0.0, 0.0, 0.0])
    for index, value in enumerate(parts):
        entry[index] += value
    if master in estimates:
        macros.append((name, master, sum(parts), estimates[master]))
    label = cell_class(name, master)
    count, power, groups = cells.get(label, (0, 0.0, set()))
    cells[label] = (count + 1, power + sum(parts), groups | {group})
    kind = 0 if re.match(r"(SDF|DFF)", master) else 2 if master.startswith("ICG") else None
    if kind is not None:
        unit = unit_of_name(name)
        if not unit:
            fail(f"the register or clock gate {name} has no unit in its name")
        entry = units.setdefault(unit, [0, 0.0, 0, 0.0])
        entry[kind] += 1
        entry[kind + 1] += sum(parts)

# what sign-off reported, to the hundredth of a milliwatt
estimate_total = sum(estimate for _, _, _, estimate in macros)
total = sum(sum(entry) for entry in classes.values()) + estimate_total
checks = {"power_mw": total, "macro_power_mw": sum(classes.get("macro", [0.0])) + estimate_total}
for group in ("clock", "sequential", "combinational"):
    checks[f"{group}_power_mw"] = sum(classes.get(group, [0.0]))
for figure, value in checks.items():
    if figure not in figures or abs(figures[figure]["value"] - value) > 0.01:
        fail(f"{figure} sums to {value:.3f} mW here, and sign-off reported {figures.get(figure, {}).get('value')}")

text = [f"sign-off power, {run}, workload {figures['workload_ns']['value'] / 1e3:.1f} us", ""]
header = ["sign-off class", "mW", "internal", "switching", "leakage", "share"]
body = []
for group in ("clock", "sequential", "combinational", "macro", "pad"):
    if group not in classes:
        continue
    internal, switching, leakage = classes[group]
    label = "macro, Liberty" if group == "macro" else group
    power = internal + switching + leakage
    body.append([label, f"{power:.2f}", f"{internal:.2f}", f"{switching:.2f}", f"{leakage:.2f}", f"{100 * power / total:.1f}%"])
body.append(["macro, power.macro_mw estimate", f"{estimate_total:.2f}", "", "", "", f"{100 * estimate_total / total:.1f}%"])
body.append(["total", f"{total:.2f}", "", "", "", ""])
text += [table(header, body), ""]

body = [[name, master, f"{liberty:.2f}", f"{estimate:.2f}", f"{liberty + estimate:.2f}"] for name, master, liberty, estimate in sorted(macros)]
body.append(["total", "", f"{sum(row[2] for row in macros):.2f}", f"{estimate_total:.2f}", f"{sum(row[2] + row[3] for row in macros):.2f}"])
text += [table(["macro instance", "master", "Liberty mW", "estimate mW", "mW"], body), ""]

body = []
for label, (count, power, groups) in sorted(cells.items(), key=lambda item: -item[1][1]):
    body.append([label, count, f"{power:.2f}", ", ".join(sorted(groups))])
text += [table(["cell class", "cells", "mW", "sign-off class"], body), ""]

# registers and clock gates by unit; the tree's buffers, which no unit owns, stand in the cell classes above
body = []
for unit, (registers, register_power, gates, gate_power) in sorted(units.items(), key=lambda item: -item[1][1] - item[1][3]):
    body.append([unit, registers, f"{register_power:.2f}", gates, f"{gate_power:.2f}", f"{register_power + gate_power:.2f}"])
sums = [sum(entry[index] for entry in units.values()) for index in range(4)]
body.append(["total", sums[0], f"{sums[1]:.2f}", sums[2], f"{sums[3]:.2f}", f"{sums[1] + sums[3]:.2f}"])
text += [table(["unit", "registers", "register mW", "clock gates", "gate mW", "mW"], body), ""]
with open(os.environ["BASELINE_REPORT"], "w") as file:
    file.write("\n".join(text))
print(f"baseline_power: {total:.2f} mW, {run}, written to {os.environ['BASELINE_REPORT']}")
