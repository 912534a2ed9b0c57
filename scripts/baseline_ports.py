# hold buffers by endpoint class and port register offsets at SS, TT and FF, as tables, from the reports of scripts/baseline_hold.tcl
# run as: BASELINE_HOLD="hold_SS.txt hold_TT.txt hold_FF.txt" BASELINE_REPORT=... python3 scripts/baseline_ports.py
import os
import sys

from baseline_lib import table


def fail(text):
    sys.exit(f"baseline_ports: {text}")


def read_report(path):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    report = {"hold": {}, "groups": {}, "references": []}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "corner":
                report["corner"] = words[1]
            elif words[0] == "reference":
                report["references"].append(words[1:])
            elif words[0] == "hold" and words[1] != "buffers":
                report["hold"][" ".join(words[1:-1])] = int(words[-1])
            elif words[0] == "hold":
                report["total"] = int(words[2])
            elif words[0] == "group":
                label, side, clock, count, low, mean, high, buffers = words[1:]
                report["groups"][(label, side)] = (clock, int(count), float(low), float(mean), float(high), buffers)
    for section in ("corner", "total"):
        if section not in report:
            fail(f"{path} has no {section} line")
    if not report["hold"] or not report["groups"] or len(report["references"]) != 2:
        fail(f"{path} lacks hold classes, port groups or references")
    return report


for name in ("BASELINE_HOLD", "BASELINE_REPORT"):
    if not os.environ.get(name):
        fail(f"{name} is not set")
reports = [read_report(path) for path in os.environ["BASELINE_HOLD"].split()]
corners = [report["corner"] for report in reports]
if sorted(corners) != ["FF", "SS", "TT"]:
    fail(f"the reports are of the corners {corners}, not SS, TT and FF")
reports.sort(key=lambda report: "SS TT FF".split().index(report["corner"]))
first = reports[0]
for report in reports[1:]:
    if report["hold"] != first["hold"] or report["groups"].keys() != first["groups"].keys():
        fail(f"the {report['corner']} report counts other cells than the {first['corner']} report")

# hold buffers by class
order = ["port registers " + " ".join(key) for key in first["groups"] if key[1] == "in"]
order += ["other registers", "scan inputs", "SRAM inputs", "crossings", "output ports"]
unknown = set(first["hold"]) - set(order)
if unknown:
    fail(f"hold buffers of an unknown class: {sorted(unknown)}")
rows = []
for kind in order:
    if kind in first["hold"] or kind.startswith("port registers"):
        label = kind
        if kind.startswith("port registers"):
            label = f"register data inputs, {kind.split()[2]} port registers"
        elif kind == "other registers":
            label = "register data inputs, other registers"
        rows.append([label, first["hold"].get(kind, 0)])
if sum(row[1] for row in rows) != first["total"]:
    fail("the classes do not add up to the hold buffers counted")
rows.append(["total", first["total"]])
text = [table(["endpoint class", "hold buffers"], rows), ""]

# port registers
rows = []
for key in first["groups"]:
    clock, count, _, _, _, buffers = first["groups"][key]
    offsets = [" / ".join(f"{value:+.1f}" for value in report["groups"][key][2:5]) for report in reports]
    rows.append([key[0], "input" if key[1] == "in" else "output", clock, count, buffers, *offsets])
header = ["ports", "side", "clock", "registers", "hold buffers"] + [f"{corner} min / mean / max ps" for corner in "SS TT FF".split()]
text.append(table(header, rows))
text.append("")
for report in reports:
    for clock, pin, at, _, _, mean, _ in report["references"]:
        text.append(f"reference {report['corner']} {clock}: {pin} at {at} ps, mean {mean} ps")
with open(os.environ["BASELINE_REPORT"], "w") as file:
    file.write("\n".join(text) + "\n")
print(f"baseline_ports: {len(first['groups'])} port groups at {', '.join(corners)}, written to {os.environ['BASELINE_REPORT']}")
