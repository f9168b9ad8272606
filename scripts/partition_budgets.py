#!/usr/bin/env python3
"""Bank port budgets from the resolved constraints"""

import argparse
import csv
import re
import sys
from pathlib import Path

PORT = re.compile(r"\[get_ports \{([^}]*)\}\]")


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def read_constraints(path):
    text = path.read_text()
    mode = re.search(r"_([a-z]+)\.sdc$", path.name).group(1)
    periods = {clock: float(period) for clock, period in
               re.findall(r"^create_clock -name (\S+) -period (\S+)", text, re.M)}
    uncertainty = {clock: float(value) for value, clock in
                   re.findall(r"^set_clock_uncertainty -setup (\S+) (\S+)$", text, re.M)}
    loads = {port: float(load) for load, port in
             re.findall(r"^set_load -pin_load (\S+) \[get_ports \{([^}]*)\}\]", text, re.M)}
    drivers = {port: cell for cell, port in
               re.findall(r"^set_driving_cell -lib_cell (\S+) .*\[get_ports \{([^}]*)\}\]", text, re.M)}

    # Gather each bus's delays, one entry a bit
    groups = {}
    for line in text.splitlines():
        match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)$", line)
        if not match:
            continue
        direction, delay, clock, rest = match.groups()
        side = "max" if " -max" in " " + rest else "min"
        port = PORT.findall(rest)[-1]
        entry = groups.setdefault((bus(port), direction), {
            "bits": set(), "clock": clock, "max": set(), "min": set(), "loads": set(), "drivers": set(),
            "reference": "-reference_pin" in rest})
        entry["bits"].add(port)
        entry[side].add(float(delay))
        if port in loads:
            entry["loads"].add(loads[port])
        if port in drivers:
            entry["drivers"].add(drivers[port])
        if entry["clock"] != clock:
            sys.exit(f"budgets: FAIL {port} in {path} is timed on two clocks")

    rows = []
    for (name, direction), entry in sorted(groups.items()):
        if len(entry["max"]) != 1 or len(entry["min"]) != 1:
            sys.exit(f"budgets: FAIL the bits of {name} in {path} have different delays")
        period = periods[entry["clock"]]
        outside = entry["max"].pop()
        rows.append({
            "mode": mode,
            "port": name,
            "bits": len(entry["bits"]),
            "direction": direction,
            "clock": entry["clock"],
            "period_ps": f"{period:g}",
            "engine_max_ps": f"{outside:g}",
            "engine_min_ps": f"{entry['min'].pop():g}",
            "bank_max_ps": f"{period - outside:g}",
            "setup_uncertainty_ps": f"{uncertainty.get(entry['clock'], 0.0):g}",
            "counted_from": "mean register clock arrival" if entry["reference"] else "clock port",
            "load_ff": "/".join(f"{load:g}" for load in sorted(entry["loads"])),
            "driver": "/".join(sorted(entry["drivers"])),
        })
    print(f"budgets: {path.name}, {len(rows)} buses, {sum(row['bits'] for row in rows)} ports")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("constraints", nargs="+", type=Path)
    arguments = parser.parse_args()

    rows = []
    for path in arguments.constraints:
        rows += read_constraints(path)
    if not rows:
        sys.exit("budgets: FAIL no port delays found")

    # Write one row for each bus and mode
    with open(arguments.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"budgets: wrote {arguments.out}")


if __name__ == "__main__":
    main()
