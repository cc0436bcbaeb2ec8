#!/usr/bin/env python3
import argparse
import json
import re
import sys

from netlist import bit_nets, read

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[A-Z]+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_[A-Z]+$")


class ChainError(Exception):
    pass


def port_bits(module, name):
    kind, width, low = module.ports[name]
    if width == 0:
        return [name]
    return [f"{name}[{index}]" for index in range(low, low + width)]


def sinks_of(modules, module):
    sinks = {}
    for cell, name, pins in module.instances:
        if cell in modules:
            if "scan_in" in pins:
                for bit, net in bit_nets(modules, cell, "scan_in", pins["scan_in"]).items():
                    sinks.setdefault(module.net(net), []).append((cell, name, bit))
            continue
        for pin, nets in pins.items():
            if len(nets) == 1:
                sinks.setdefault(module.net(nets[0]), []).append((cell, name, pin))
    return sinks


def outputs_of(modules, module):
    outputs = {}
    for cell, name, pins in module.instances:
        if cell in modules:
            if "scan_out" in pins:
                for bit, net in bit_nets(modules, cell, "scan_out", pins["scan_out"]).items():
                    outputs[(name, bit)] = module.net(net)
            continue
        for pin in ("QN", "Y"):
            if pin in pins and len(pins[pin]) == 1:
                outputs[(name, pin)] = module.net(pins[pin][0])
    return outputs


def next_stage(modules, sinks, outputs, ports, net):
    # buffers and inverters between stages are followed, other logic is not
    found = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        net, inversions, depth = pending.pop()
        if net in seen or depth > 40:
            continue
        seen.add(net)
        if net in ports:
            found.append(("port", net, None, inversions, net))
        for cell, name, pin in sinks.get(net, []):
            if cell in modules and pin.startswith("scan_in"):
                found.append(("block", name, pin, inversions, cell))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, pin, inversions, cell))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                step = 1 if INVERTER.match(cell) else 0
                output = outputs.get((name, "Y"))
                if output is not None:
                    pending.append((output, inversions + step, depth + 1))
    return found


def trace_module(modules, top, blocks):
    module = modules[top]
    sinks = sinks_of(modules, module)
    outputs = outputs_of(modules, module)
    out_ports = {module.net(bit) for bit in port_bits(module, "scan_out")}
    chains = []
    for start in port_bits(module, "scan_in"):
        net = module.net(start)
        flops = 0
        inversions = 0
        visited = set()
        while True:
            found = next_stage(modules, sinks, outputs, out_ports, net)
            if len(found) != 1:
                where = ", ".join(f"{kind} {name}" for kind, name, *_ in found) or "nothing"
                raise ChainError(f"chain from {start}: after {flops} flops, net {net} leads to {where}")
            kind, name, pin, step, cell = found[0]
            inversions += step
            if kind == "port":
                end = name
                break
            if name in visited:
                raise ChainError(f"chain from {start}: loops at {name}")
            visited.add(name)
            if kind == "flop":
                flops += 1
                inversions += 1
                net = outputs.get((name, "QN"))
            else:
                inner = blocks[cell][pin]
                flops += inner["flops"]
                inversions += inner["inversions"]
                net = outputs.get((name, inner["end"]))
            if net is None:
                raise ChainError(f"chain from {start}: {name} has no output net")
        chains.append({"start": start, "end": end, "flops": flops, "inversions": inversions})
    return chains


def trace(paths, top):
    modules = read(paths)
    if top not in modules:
        raise ChainError(f"no module {top} in {' '.join(paths)}")
    blocks = {}
    for cell, name, pins in modules[top].instances:
        if cell in modules and cell not in blocks:
            blocks[cell] = {chain["start"]: chain for chain in trace_module(modules, cell, {})}
    return trace_module(modules, top, blocks)


def command_trace(args):
    try:
        chains = trace(args.netlist, args.top)
    except (ChainError, ValueError, OSError) as error:
        print(f"FAIL scan_trace {args.top}: {error}")
        return 1
    status = 0
    for chain in chains:
        expected = chain["start"].replace("scan_in", "scan_out")
        verdict = "PASS" if chain["end"] == expected and chain["flops"] > 0 else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"{verdict} scan_trace {args.top} {chain['start']} -> {chain['end']}: "
              f"{chain['flops']} flops, {chain['inversions']} inversions")
    with open(args.out, "w") as file:
        json.dump({"top": args.top, "chains": chains}, file, indent=1)
    longest = max(chain["flops"] for chain in chains)
    with open(args.out.rsplit(".", 1)[0] + ".options", "w") as file:
        file.write(f"-DSCAN_CHAINS={len(chains)} +cycles={longest + args.margin}\n")
    return status


def command_judge(args):
    try:
        with open(args.chains) as file:
            chains = json.load(file)["chains"]
        with open(args.shift) as file:
            rows = [line.split() for line in file if line.strip()]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL scan_shift: cannot read {error}")
        return 1
    if not rows or rows[-1] != ["end"]:
        print(f"FAIL scan_shift: {args.shift} has no end line, the simulation stopped early")
        return 1
    rows = rows[:-1]
    try:
        cycles = [(row[0], row[1]) for row in rows]
    except IndexError:
        print(f"FAIL scan_shift: {args.shift} has a short line")
        return 1
    status = 0
    count = len(chains)
    for index, chain in enumerate(chains):
        # bit strings are written with the highest chain first
        position = count - 1 - index
        pattern = [row[0][position] for row in cycles]
        seen = [row[1][position] for row in cycles]
        length = chain["flops"]
        polarity = chain["inversions"] % 2
        checked = len(cycles) - length
        if checked < args.min_bits:
            print(f"FAIL scan_shift {chain['start']}: {len(cycles)} cycles leave {checked} bits for a "
                  f"{length}-flop chain")
            status = 1
            continue
        misses = 0
        unknown = 0
        first = None
        for cycle in range(length, len(cycles)):
            want = str(int(pattern[cycle - length]) ^ polarity)
            got = seen[cycle]
            if got not in "01":
                unknown += 1
            if got != want:
                misses += 1
                if first is None:
                    first = cycle
        shift = None
        for delay in range(1, len(cycles) - args.min_bits):
            if all(seen[cycle] in "01" and int(seen[cycle]) ^ int(pattern[cycle - delay]) == delay % 2
                   for cycle in range(delay, len(cycles))):
                shift = delay
                break
        measured = f"measured length {shift}" if shift is not None else "no length matches"
        if misses:
            status = 1
            print(f"FAIL scan_shift {chain['start']} -> {chain['end']}: {misses} of {checked} bits wrong "
                  f"({unknown} unknown), first at cycle {first}, netlist length {length}, {measured}")
        else:
            print(f"PASS scan_shift {chain['start']} -> {chain['end']}: {length} flops, {checked} bits "
                  f"shifted through, {chain['inversions']} inversions")
    total = sum(chain["flops"] for chain in chains)
    print(f"scan chains: {count}, {total} flops, lengths "
          f"{min(chain['flops'] for chain in chains)} to {max(chain['flops'] for chain in chains)}")
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--top", required=True)
    tracing.add_argument("--out", required=True)
    tracing.add_argument("--margin", type=int, default=256)
    tracing.add_argument("netlist", nargs="+")
    judging = commands.add_parser("judge")
    judging.add_argument("--chains", required=True)
    judging.add_argument("--shift", required=True)
    judging.add_argument("--min-bits", type=int, default=128)
    args = parser.parse_args()
    if args.command == "trace":
        return command_trace(args)
    return command_judge(args)


if __name__ == "__main__":
    sys.exit(main())
