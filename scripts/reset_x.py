#!/usr/bin/env python3
"""Four-state reset check of rtu_top on the RTL or a netlist.

The bench (reset_x_bench.sv beside this script) starts from all X, applies
the minimum resets and then watches the control outputs for unknown values.
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

CHECK = "reset_four_state"
BENCH = Path(__file__).resolve().parent / "reset_x_bench.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design.json, whose files are the RTL")
    source.add_argument("--netlist", action="append", help="the top's netlist and its partitions'")
    parser.add_argument("--model", action="append", default=[], help="simulation models of macros")
    parser.add_argument("--simulator", required=True, help="command that runs FILELIST TOP")
    parser.add_argument("--work", required=True)
    parser.add_argument("--label", required=True, help="what is simulated, for the result line")
    parser.add_argument("--core-period", type=float, help="core_clk period in ns, if not the bench's own")
    args = parser.parse_args()

    def finish(passed, message, details=()):
        for line in details:
            print(f"  {line}")
        print(f"{CHECK} rtu_top, {args.label}: {'PASS' if passed else 'FAIL'} {message}")
        sys.exit(0 if passed else 1)

    if args.design:
        design = Path(args.design)
        if not design.is_file():
            finish(False, f"input {design} is missing")
        sources = [design.parent / name for name in json.loads(design.read_text())["files"]]
    else:
        sources = [Path(path) for path in args.netlist]
    sources = [Path(path) for path in args.model] + sources
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        finish(False, f"input {missing[0]} is missing")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        models = cell_models.write_models(work / "cells")
    except OSError as error:
        finish(False, f"can't prepare the cell models: {error}")
    period = ""
    if args.core_period is not None:
        period_file = work / "core_period.svh"
        period_file.write_text(f"`define RESET_X_CORE_PERIOD {args.core_period}\n")
        period = f"{period_file.resolve()}\n"
    file_list = work / "files.f"
    file_list.write_text("".join(f"-v {path.resolve()}\n" for path in models)
                         + "".join(f"{path.resolve()}\n" for path in sources)
                         + period + f"{BENCH}\n")

    log = work / "simulation.log"
    with open(log, "w") as output:
        status = subprocess.run(args.simulator.split() + [str(file_list), "reset_x_bench"],
                                stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    unknown = re.findall(r"RESET_X UNKNOWN (\S+) in cycle (\d+)", text)
    verdict = re.search(r"RESET_X (PASS|FAIL) (.*)", text)
    if verdict is None:
        finish(False, f"the simulation did not run to its end (exit {status}), log {log}")

    first = {}
    for name, cycle in unknown:
        first.setdefault(name, int(cycle))
    details = [f"{name} unknown from cycle {cycle} after reset" for name, cycle in first.items()]
    if verdict.group(1) == "PASS" and status == 0 and not unknown:
        finish(True, verdict.group(2))
    if verdict.group(1) == "PASS":
        finish(False, f"the simulation ended with exit {status}, log {log}")
    finish(False, f"{verdict.group(2)} ({', '.join(first)})", details)


if __name__ == "__main__":
    main()
