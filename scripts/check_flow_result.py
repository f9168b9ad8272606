#!/usr/bin/env python3
"""Flow result check against the open items"""

import argparse
import pathlib
import re
import sys

SUMMARY = re.compile(
    r"^(?P<stage>\S+): ss setup (?P<ss_setup>-?[\d.]+) ps \(TNS (?P<ss_setup_tns>-?[\d.]+)\), "
    r"hold (?P<ss_hold>-?[\d.]+) ps \(TNS (?P<ss_hold_tns>-?[\d.]+)\); "
    r"ff setup (?P<ff_setup>-?[\d.]+) ps \(TNS (?P<ff_setup_tns>-?[\d.]+)\), "
    r"hold (?P<ff_hold>-?[\d.]+) ps \(TNS (?P<ff_hold_tns>-?[\d.]+)\);"
)


def read_pending(path):
    keys = []
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    # a row for the level's check, or any item under it, covers the miss
    for key in keys:
        parts = key.split(":")
        if len(parts) >= 2 and parts[0] in (level, "*") and parts[1] == check:
            return key
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--summary", required=True, type=pathlib.Path)
    parser.add_argument("--drc", required=True, type=pathlib.Path)
    parser.add_argument("--pending", default="signoff/pending", type=pathlib.Path)
    args = parser.parse_args()
    keys = read_pending(args.pending)
    failures = 0

    # read the last timing summary
    if not args.summary.exists():
        print(f"flow-result: FAIL {args.summary} is missing")
        return 1
    lines = [line for line in args.summary.read_text().splitlines() if line.strip()]
    match = SUMMARY.match(lines[-1]) if lines else None
    if not match:
        print(f"flow-result: FAIL {args.summary} has no readable summary line")
        return 1
    figures = {name: float(value) for name, value in match.groupdict().items() if name != "stage"}

    # judge slack at both corners
    for corner in ("ss", "ff"):
        for kind in ("setup", "hold"):
            slack = figures[f"{corner}_{kind}"]
            name = f"{corner} {kind} {slack:+.1f} ps"
            if slack >= 0:
                print(f"flow-result: PASS {args.level} {name}")
                continue
            row = listed(keys, args.level, "slack")
            if row:
                print(f"flow-result: LISTED {args.level} {name} under {row}")
            else:
                print(f"flow-result: FAIL {args.level} {name}, not listed in {args.pending}")
                failures += 1

    # count the router's violations
    if not args.drc.exists():
        print(f"flow-result: FAIL {args.drc} is missing")
        return 1
    violations = sum(1 for line in args.drc.read_text().splitlines() if line.startswith("violation type:"))
    if violations == 0:
        print(f"flow-result: PASS {args.level} router violations 0")
    else:
        row = listed(keys, args.level, "routing")
        if row:
            print(f"flow-result: LISTED {args.level} router violations {violations} under {row}")
        else:
            print(f"flow-result: FAIL {args.level} router violations {violations}, not listed in {args.pending}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
