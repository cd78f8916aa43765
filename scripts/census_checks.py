#!/usr/bin/env python3
"""Limits on the cell counts of each level, from the census of its database.

Checks: slvt_share, hold_buffer_area, utilization and total_cells. Each
prints one line a level and a closing line, and exits 1 on a miss or on a
census that is missing or incomplete.
"""

import argparse
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 25.0
HOLD_LIMIT_PCT = 10.0
OUTLINE_TOLERANCE_PCT = 1.0
TOTAL_TARGET = 110_000
TOTAL_TOLERANCE_PCT = 10.0

FIELDS = ("level", "cells", "slvt_cells", "cell_area_um2", "tap_area_um2", "macro_area_um2",
          "hold_buffers", "hold_buffer_area_um2", "core_area_um2", "unplaced")


class CensusError(Exception):
    pass


def read_census(path):
    path = Path(path)
    if not path.is_file():
        raise CensusError(f"census {path} is missing")
    figures = {"blocks": {}}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "block":
            figures["blocks"][words[1]] = int(words[2])
        elif len(words) == 2:
            figures[words[0]] = words[1] if words[0] in ("level", "database") else float(words[1])
        elif words:
            raise CensusError(f"census {path} has a line that can't be read: {line!r}")
    missing = [field for field in FIELDS if field not in figures]
    if missing:
        raise CensusError(f"census {path} has no {', '.join(missing)}")
    return figures


def percent(part, whole):
    return 100.0 * part / whole if whole > 0 else float("inf")


def check_slvt(levels, stage, _):
    results = []
    for census in levels:
        share = percent(census["slvt_cells"], census["cells"])
        passed = census["cells"] > 0 and share <= SLVT_LIMIT_PCT
        results.append((census["level"], passed, share,
                        f"{share:.1f}% SLVT ({census['slvt_cells']:,.0f} of {census['cells']:,.0f} cells), "
                        f"limit {SLVT_LIMIT_PCT:.0f}%"))
    worst = max(results, key=lambda result: result[2])
    return results, f"worst {worst[2]:.1f}% SLVT ({worst[0]}), limit {SLVT_LIMIT_PCT:.0f}%"


def check_hold(levels, stage, _):
    results = []
    for census in levels:
        share = percent(census["hold_buffer_area_um2"], census["cell_area_um2"])
        passed = census["cell_area_um2"] > 0 and share < HOLD_LIMIT_PCT
        results.append((census["level"], passed, share,
                        f"{share:.2f}% of cell area in {census['hold_buffers']:,.0f} hold buffers "
                        f"({census['hold_buffer_area_um2']:.1f} of {census['cell_area_um2']:.1f} um2), "
                        f"limit {HOLD_LIMIT_PCT:.0f}%"))
    worst = max(results, key=lambda result: result[2])
    return results, f"worst {worst[2]:.2f}% of cell area ({worst[0]}), limit {HOLD_LIMIT_PCT:.0f}%"


def utilization(census, core_area):
    return percent(census["cell_area_um2"] + census["tap_area_um2"] + census["macro_area_um2"], core_area)


def check_utilization(levels, stage, options):
    results = []
    judged = 0
    for census in levels:
        level = census["level"]
        if census["core_area_um2"] <= 0:
            results.append((level, False, 0.0, "the database has no core area"))
            continue
        placed = utilization(census, census["core_area_um2"])
        plan = options.plan.get(level)
        if plan is None:
            results.append((level, None, placed,
                            f"{placed:.1f}% at {stage}: the specification gives no utilization for this "
                            "level, whose outline follows from its partitions and channels"))
            continue
        synthesized = options.synthesized.get(level)
        if synthesized is None:
            results.append((level, False, placed, f"{placed:.1f}% at {stage}, but no census of the "
                            "synthesized netlist to measure the outline by"))
            continue
        outline = utilization(synthesized, census["core_area_um2"])
        passed = abs(outline - plan) <= OUTLINE_TOLERANCE_PCT
        judged += 1
        results.append((level, passed, placed,
                        f"outline {outline:.1f}% by the synthesized cells and macros against the plan's "
                        f"{plan:g}% (within {OUTLINE_TOLERANCE_PCT:g} point), {placed:.1f}% at {stage}"))
    return results, f"{judged} levels judged against the plan"


def check_total(levels, stage, options):
    by_name = {census["level"]: census for census in levels}
    top = by_name.get(options.top)
    if top is None:
        return [(options.top, False, 0.0, "no census of the top")], f"no total: no census of {options.top}"
    total = top["cells"]
    parts = [f"{options.top} {top['cells']:,.0f}"]
    for block, count in sorted(top["blocks"].items()):
        if block in by_name:
            total += count * by_name[block]["cells"]
            parts.append(f"{count} x {block} {by_name[block]['cells']:,.0f}")
    missing = [name for name in options.partitions if name not in by_name or name not in top["blocks"]]
    if missing:
        message = f"no census of {', '.join(missing)}, or no instance of it at the top"
        return [("all levels", False, 0.0, message)], f"no total: {message}"
    low = TOTAL_TARGET * (1 - TOTAL_TOLERANCE_PCT / 100)
    high = TOTAL_TARGET * (1 + TOTAL_TOLERANCE_PCT / 100)
    passed = low <= total <= high
    off = percent(total - TOTAL_TARGET, TOTAL_TARGET)
    message = (f"{total:,.0f} cells at {stage} ({', '.join(parts)}), {off:+.1f}% against about "
               f"{TOTAL_TARGET:,} ({low:,.0f} to {high:,.0f})")
    return [("all levels", passed, total, message)], message


CHECKS = {
    "slvt_share": check_slvt,
    "hold_buffer_area": check_hold,
    "utilization": check_utilization,
    "total_cells": check_total,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--census", nargs="+", required=True, help="one census a level, at the stage checked")
    parser.add_argument("--synthesized", nargs="*", default=[], help="census of each synthesized netlist")
    parser.add_argument("--plan", nargs="*", default=[], help="LEVEL=PERCENT, the plan's utilization")
    parser.add_argument("--top", default="rtu_top")
    parser.add_argument("--partitions", nargs="*", default=["rtu_slice", "rtu_sched"])
    parser.add_argument("--stage", required=True)
    options = parser.parse_args()

    try:
        levels = [read_census(path) for path in options.census]
        options.synthesized = {census["level"]: census for census in map(read_census, options.synthesized)}
        options.plan = {item.split("=")[0]: float(item.split("=")[1]) for item in options.plan}
    except (CensusError, ValueError, IndexError) as error:
        print(f"{options.check}: FAIL can't run: {error}")
        sys.exit(1)

    unplaced = [census["level"] for census in levels if census["unplaced"] > 0]
    if unplaced:
        print(f"{options.check}: FAIL {', '.join(unplaced)} has unplaced instances at {options.stage}")
        sys.exit(1)

    results, summary = CHECKS[options.check](levels, options.stage, options)
    failed = [result for result in results if result[1] is False]
    for level, passed, _, message in results:
        verdict = {True: "PASS", False: "FAIL", None: "NOT JUDGED"}[passed]
        print(f"  {options.check} {level}, {options.stage}: {verdict} {message}")
    print(f"{options.check}: {'FAIL' if failed else 'PASS'} {summary}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
