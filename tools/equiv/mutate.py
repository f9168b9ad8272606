#!/usr/bin/env python3
# Faulty copies for the equivalence self-test

import argparse
import re
import sys


def netlist_fault(text):
    # Tie input A of the first two-input gate to the net on its input B
    cell = re.compile(r"^\s*((?:AND|OR|NAND|NOR|XOR|XNOR)2x\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
    for match in cell.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        if "A" in pins and "B" in pins and pins["A"] != pins["B"]:
            body = match.group(3).replace(f".A({pins['A']})", f".A({pins['B']})", 1)
            where = f"instance {match.group(2)} ({match.group(1)}): pin A moved from {pins['A']} to {pins['B']}"
            return text[:match.start(3)] + body + text[match.end(3):], where
    sys.exit("equiv: no two-input gate found")


def rtl_fault(text):
    # Invert the first else-if condition
    lines = text.split("\n")
    for number, line in enumerate(lines):
        match = re.match(r"^(\s*end else if \()(.*)(\) begin\s*)$", line)
        if match:
            lines[number] = f"{match.group(1)}!({match.group(2)}){match.group(3)}"
            return "\n".join(lines), f"line {number + 1}: {line.strip()} -> {lines[number].strip()}"
    sys.exit("equiv: no else-if condition found")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["netlist", "rtl"])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    with open(args.source) as source:
        text = source.read()
    text, where = (netlist_fault if args.kind == "netlist" else rtl_fault)(text)
    with open(args.target, "w") as target:
        target.write(text)
    print(f"equiv: fault in {args.target}: {where}")


if __name__ == "__main__":
    main()
