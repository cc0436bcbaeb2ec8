#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys


def without_ports(text, top, names):
    """The netlist with these outputs of the top turned into plain wires."""
    header = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"prepare: no module {top} in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    if missing := [name for name in names if name not in ports]:
        sys.exit(f"prepare: the netlist has no port {', '.join(missing)}")
    head = text[:header.start(1)] + ", ".join(port for port in ports if port not in names)
    body = text[header.end(1):]
    for name in names:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(name)}\s*;)", r"\1wire\2", body, count=1, flags=re.M)
        if not count:
            sys.exit(f"prepare: no declaration of output {name}")
    return head + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", type=int, default=1)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--wall", type=int, required=True)
    options = parser.parse_args()

    # eqcheck refuses paths through links, so every path is written resolved
    folder = os.path.realpath(options.dir)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)
    if not os.path.exists(os.path.join(inputs, "ref.v")):
        sys.exit("prepare: the reference in/ref.v is missing")

    with open(options.netlist) as source:
        text = source.read()
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(without_ports(text, options.top, options.remove_port))

    hints = []
    if options.stages:
        shutil.copytree(options.stages, os.path.join(inputs, "stages"), dirs_exist_ok=True)
        hints.append("in/stages")

    boxes = os.path.join(inputs, "ref.v.boxes")
    pair = ["in/ref.v.boxes"] if os.path.exists(boxes) else []
    constants = dict(item.split("=", 1) for item in options.constant)
    resets = dict(item.split("=", 1) for item in options.reset)

    # Where the reference leaves a value open (an x, an undriven net, a
    # full_case), the netlist may take any value there, as the synthesis did.
    findings = os.path.join(inputs, "ref.findings")
    open_kinds = {"x", "undriven", "full_case", "parallel_case"}
    golden_x = "free"
    if os.path.exists(findings):
        with open(findings) as lines:
            if any(line.split(" ", 1)[0] in open_kinds for line in lines):
                golden_x = "dont_care"
    libraries = [os.path.realpath(path) for path in options.lib]

    def listed(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    lines = [
        "input_paths:",
        f"  - {listed(['in/ref.v'] + pair)}",
        f"  - {listed(['in/net.v'] + pair)}",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {listed(libraries)}",
        "coarse_cells: true",
        "mode: replace",
        f"golden_x: {golden_x}",
        f"clock: {listed(options.clock)}",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
        "reset: {" + ", ".join(f"{name}: {value}" for name, value in resets.items()) + "}",
        f"reset_cycles: {options.reset_cycles}",
        f"hints: {listed(hints)}",
        f"budget_wall_s: {options.wall}",
        f"threads: {options.threads}",
        "report_json: report.json",
        "log_file: run.log",
    ]
    # glitches between several clocks are beyond the checker
    if len(options.clock) > 1:
        lines.append("control_rule: off")
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


main()
