#!/usr/bin/env python3
"""Closing line of a check that runs in several sessions, one log each.

Every log must hold the check's result line. A log without one is a session
that failed to run, and counts as a failure.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("check")
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--details", action="store_true", help="print the indented lines before each result")
    parser.add_argument("--figure", action="append", default=[],
                        help="NAME:min|max:REGEX, a figure to take the worst of over the sessions")
    args = parser.parse_args()

    figures = []
    for item in args.figure:
        name, worst, pattern = item.split(":", 2)
        figures.append((name, max if worst == "max" else min, re.compile(pattern), []))

    failed = 0
    for log in args.logs:
        path = Path(log)
        lines = path.read_text(errors="replace").splitlines() if path.is_file() else []
        results = [line for line in lines if line.startswith(f"{args.check} ")]
        if args.details:
            for line in lines:
                if line.startswith("  "):
                    print(line)
        if not results:
            failed += 1
            print(f"{args.check} {path.stem}: FAIL the session ended without a result, log {path}")
            continue
        for line in results:
            print(line)
            if ": PASS " not in line:
                failed += 1
            for name, _, pattern, values in figures:
                match = pattern.search(line)
                if match:
                    values.append((float(match.group(1)), line.split(":")[0][len(args.check) + 1:]))

    summary = []
    for name, worst, _, values in figures:
        if values:
            value, where = worst(values)
            summary.append(f"{name} {value:g} ({where})")
    verdict = "FAIL" if failed else "PASS"
    counts = f"{failed} of {len(args.logs)} runs failed" if failed else f"{len(args.logs)} runs"
    print(f"{args.check}: {verdict} {counts}{'; ' + ', '.join(summary) if summary else ''}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
