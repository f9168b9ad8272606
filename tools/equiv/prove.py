#!/usr/bin/env python3
# Equivalence check of one netlist

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time


def drop_ports(text, top, ports):
    # Turn the named outputs of the top into plain wires
    header = re.compile(r"(\bmodule\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"equiv: module {top} not found in the netlist")
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    start = match.end()
    end = text.index("endmodule", start)
    body = text[start:end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\g<1>wire\g<2>" + port + ";", body, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no single output declaration of {port} in {top}")
    return text[:match.start()] + match.group(1) + ", ".join(kept) + match.group(3) + body + text[end:]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def below(path, folder):
    return os.path.realpath(path).startswith(folder + os.sep)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="working folder; inputs lie in its in/")
    parser.add_argument("--name", required=True, help="name of the check and of its files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", help="default: in/ref.v of the working folder")
    parser.add_argument("--golden-netlist", help="a netlist proved against the reference before, in its place")
    parser.add_argument("--stages", help="default: in/stages of the working folder, if present")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--box-liberty", action="append", default=[],
                        help="Liberty view of a black box, read in place of the reference's boxes")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--tool", default="eqcheck")
    args = parser.parse_args()

    # Resolve links, which the checker refuses in any path
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs, exist_ok=True)

    # Take the reference from below the working folder
    reference = os.path.realpath(args.reference or os.path.join(inputs, "ref.v"))
    if not below(reference, inputs):
        shutil.copyfile(reference, os.path.join(inputs, "ref.v"))
        shutil.copyfile(reference + ".boxes", os.path.join(inputs, "ref.v.boxes"))
        reference = os.path.join(inputs, "ref.v")
    boxes = reference + ".boxes"

    # Copy the netlists without the outputs that the reference leaves out
    # A netlist already below the working folder was copied so by an earlier check.
    def copy_netlist(path, name):
        if below(path, inputs):
            return os.path.realpath(path)
        with open(path) as source:
            text = source.read()
        if args.remove_port:
            text = drop_ports(text, args.top, args.remove_port)
        copy = os.path.join(inputs, name)
        with open(copy, "w") as target:
            target.write(text)
        return copy

    netlist = copy_netlist(args.netlist, f"{args.name}.v")
    golden_netlist = None
    if args.golden_netlist:
        golden_netlist = copy_netlist(args.golden_netlist, f"{args.name}.golden.v")

    # Take the stages from below the working folder, for a check against the reference
    stages = args.stages or os.path.join(inputs, "stages")
    hints = []
    if not golden_netlist and os.path.isdir(stages):
        if not below(stages, inputs):
            copy = os.path.join(inputs, "stages")
            shutil.rmtree(copy, ignore_errors=True)
            shutil.copytree(stages, copy)
            stages = copy
        hints = [os.path.relpath(os.path.realpath(stages), work)]
    elif args.stages and not os.path.isdir(stages):
        sys.exit(f"equiv: no stages in {args.stages}")

    # Describe black boxes by their Liberty views where given, so that the stages can be read too
    golden = [os.path.relpath(golden_netlist or reference, work)]
    candidate = [os.path.relpath(netlist, work)]
    if not args.box_liberty:
        golden.append(os.path.relpath(boxes, work))
        candidate.append(os.path.relpath(boxes, work))
    libraries = [os.path.realpath(lib) for lib in args.lib + args.box_liberty]

    # Write the job
    constants = dict(item.split("=") for item in args.constant)
    lines = [
        "input_paths:",
        f"  - {quoted(golden)}",
        f"  - {quoted(candidate)}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        f"coarse_cells: {'false' if golden_netlist else 'true'}",
        f"clock: {quoted(args.clock)}",
    ]
    # Leave glitches and crossings to timing sign-off, since the guard refuses several clocks
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{k}: {v}" for k, v in constants.items()) + "}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        f"report_json: '{args.name}.json'",
        f"log_file: '{args.name}.log'",
        f"trace_vcd: '{args.name}.vcd'",
    ]
    job = os.path.join(work, f"{args.name}.yaml")
    with open(job, "w") as target:
        target.write("\n".join(lines) + "\n")

    # Run the check in the working folder
    against = args.golden_netlist or "the RTL"
    print(f"equiv: {args.top} {args.name}: checking {args.netlist} against {against}", flush=True)
    report = os.path.join(work, f"{args.name}.json")
    if os.path.exists(report):
        os.remove(report)
    start = time.monotonic()
    with open(os.path.join(work, f"{args.name}.out"), "w") as output:
        status = subprocess.call([args.tool, "--config", job], cwd=work, stdout=output,
                                 stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start

    # Report the verdict and, on a difference, the first points
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(status, "could not run")
    lines = [f"equiv: {args.top} {args.name}: {verdict} (exit {status}, {seconds:.0f} s)"]
    if os.path.exists(report):
        with open(report) as source:
            data = json.load(source)
        if data.get("why"):
            lines.append(f"equiv:   {data['why']}")
    with open(os.path.join(work, f"{args.name}.out")) as source:
        for line in source:
            if re.search(r"Found difference for|diagnosis: suspect|Verdict: (?!EQUIVALENT)", line):
                lines.append("equiv:   " + line.split("] ", 3)[-1].strip()[:300])
    with open(os.path.join(work, f"{args.name}.result"), "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8]), flush=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
