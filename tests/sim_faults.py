import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CHECKS = {"reset": "scripts/sim_reset.py", "scan": "scripts/sim_scan.py"}


def run_case(case, database, build):
    """One fault case: its check must fail, for the reason that the case states."""
    check = case.stem.split("_")[1]
    expect = re.search(r"^# expect: (.*)$", case.read_text(), re.MULTILINE)
    if check not in CHECKS or expect is None:
        return False, f"{case.name}: no check or no expect line"
    log = build / case.stem / "check.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    command = [sys.executable, str(REPOSITORY / CHECKS[check]), "--netlist", str(database), "--fault", str(case),
               "--build", str(log.parent)]
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    text = log.read_text()
    matched = re.search(expect.group(1), text)
    if status == 1 and matched:
        return True, f"{case.name}: sim-{check} failed as expected in {seconds:.0f} s ({matched.group(0).strip()})"
    if status == 0:
        return False, f"{case.name}: sim-{check} passed on the broken netlist, see {log}"
    return False, f"{case.name}: sim-{check} ended with status {status} without '{expect.group(1)}', see {log}"


def main():
    parser = argparse.ArgumentParser(description="every fault case must make its simulation check fail")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()

    cases = [pathlib.Path(case) for case in arguments.cases] or sorted((REPOSITORY / "tests/cases").glob("sim_*.tcl"))
    database = pathlib.Path(arguments.odb).resolve()
    if not database.is_file():
        print(f"sim-faults: no database at {database}")
        return 2
    build = pathlib.Path(arguments.build)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda case: run_case(case, database, build), cases))
    for _, message in results:
        print(message)
    caught = sum(1 for result, _ in results if result)
    print(f"sim-faults: {caught} of {len(results)} fault cases caught")
    return 0 if cases and caught == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
