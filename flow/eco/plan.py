import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "checks"))
import netlist  # noqa: E402

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
REGISTER_PREFIXES = ("SDF", "DFF", "DHL", "DLL", "ICG", "ASYNC")


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def matches(pattern, name):
    # '*' is the only wildcard, so brackets of bit and generate names stand for themselves
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def function(cell):
    # a cell's function, without its drive, flavour or threshold voltage
    return re.sub(r"(x\d.*|xp\d+)$", "", cell.split("_")[0])


def is_register(cell):
    return cell.startswith(REGISTER_PREFIXES)


class Design:
    def __init__(self, path, top):
        module = netlist.read([path])[top]
        self.module = module
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            for pin, nets in pins.items():
                if not nets:
                    continue
                net = module.net(nets[0])
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (cell, _) in self.cells.items():
            if is_register(cell):
                self.registers.setdefault(register_name(name), []).append(name)

    def signature(self, net, memo):
        # Buffers are transparent, so a net reads the same behind the
        # layout's repair buffers as in synthesis.
        if net in memo:
            return memo[net]
        memo[net] = None
        if self.is_port(net, ("input",)):
            result = ("port", net)
        elif net not in self.driver:
            result = ("undriven", net)
        else:
            name, pin = self.driver[net]
            cell, pins = self.cells[name]
            kind = function(cell)
            if is_register(cell):
                result = ("register", register_name(name), pin)
            elif kind in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                result = self.signature(self.module.net(pins["A"][0]), memo)
            else:
                inputs = tuple((input_pin, self.signature(self.module.net(nets[0]), memo))
                               for input_pin, nets in sorted(pins.items()) if input_pin not in OUTPUTS and nets)
                result = (kind, pin, inputs)
        memo[net] = result
        return result

    def pin_net(self, name, pin):
        nets = self.cells[name][1].get(pin)
        return self.module.net(nets[0]) if nets else None

    def find_register(self, pattern):
        hits = [name for key, names in self.registers.items() if matches(pattern, key) for name in names]
        return sorted(hits)

    def is_port(self, net, kinds=("input", "output", "inout")):
        declared = self.module.ports.get(net) or self.module.ports.get(re.sub(r"\[\d+\]$", "", net))
        return declared is not None and declared[0] in kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True)
    parser.add_argument("--base", required=True, help="routed netlist of the base build")
    parser.add_argument("--reference", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.change) as file:
        change = json.load(file)
    top = change["top"]
    prefix = change["prefix"]
    base = Design(args.base, top)
    reference = Design(args.reference, top)
    report = []
    cells = []
    moves = []
    scan = []

    # leaves of a copied cone: registers and ports of the base
    def base_register_net(name):
        names = base.registers.get(register_name(name))
        if not names or len(names) != 1:
            raise SystemExit(f"plan: register {register_name(name)} is not in the base netlist once")
        return base.pin_net(names[0], "QN")

    def base_port_net(port):
        # an input port drives one buffer or delay cell, whose output the logic reads
        loads = base.loads.get(port, [])
        if len(loads) != 1 or not base.cells[loads[0][0]][0].startswith(("BUF", "HB")):
            raise SystemExit(f"plan: input port {port} does not drive one buffer or delay cell in the base netlist")
        return base.pin_net(loads[0][0], "Y")

    # new registers and their fan-in cones, copied from the reference
    new_registers = {}
    for entry in change["new_registers"]:
        names = reference.find_register(entry["name"])
        if len(names) != 1:
            raise SystemExit(f"plan: {entry['name']} matches {len(names)} registers of the reference")
        if base.find_register(entry["name"]):
            raise SystemExit(f"plan: {entry['name']} is already in the base netlist")
        new_registers[names[0]] = entry
    copied = {}
    net_map = {}

    # logic that the base already has is read from the base, found by its
    # structure from named registers and ports
    base_memo = {}
    base_index = {}
    for net, (name, pin) in base.driver.items():
        cell = base.cells[name][0]
        if is_register(cell) or function(cell) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
            continue
        base_index.setdefault(base.signature(net, base_memo), net)
    reference_memo = {}
    shared = []
    counter = collections.Counter()

    def map_net(net):
        if net in net_map:
            return net_map[net]
        if net in ("1'b0", "1'b1") or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            raise SystemExit(f"plan: constant {net} in a copied cone")
        if reference.is_port(net, ("input",)):
            mapped = base_port_net(net)
        else:
            driver = reference.driver.get(net)
            if driver is None:
                raise SystemExit(f"plan: net {net} of the reference has no driver")
            name, pin = driver
            cell = reference.cells[name][0]
            if is_register(cell):
                if pin != "QN":
                    raise SystemExit(f"plan: register {name} is read at {pin}")
                mapped = f"{prefix}_{register_name(name).split('.')[-1]}_qn" if name in new_registers \
                    else base_register_net(name)
            elif reference.signature(net, reference_memo) in base_index:
                mapped = base_index[reference.signature(net, reference_memo)]
                shared.append(mapped)
            else:
                counter["net"] += 1
                mapped = f"{prefix}_net_{counter['net']}"
                net_map[net] = mapped
                copy_gate(name)
        net_map[net] = mapped
        return mapped

    def copy_gate(name):
        if name in copied:
            return
        cell, pins = reference.cells[name]
        counter["gate"] += 1
        copied[name] = f"{prefix}_gate_{counter['gate']}"
        connections = []
        entry = [copied[name], cell, connections]
        cells.append(entry)
        for pin, nets in sorted(pins.items()):
            if not nets:
                continue
            net = reference.module.net(nets[0])
            if pin in OUTPUTS:
                if net not in net_map:
                    counter["net"] += 1
                    net_map[net] = f"{prefix}_net_{counter['net']}"
                connections.extend([pin, net_map[net]])
            else:
                connections.extend([pin, map_net(net)])

    for name, entry in new_registers.items():
        cell, pins = reference.cells[name]
        qn = f"{prefix}_{register_name(name).split('.')[-1]}_qn"
        d_net = map_net(reference.module.net(pins["D"][0]))
        cells.append([name, entry["master"], ["D", d_net, "QN", qn]])
        scan.append([name, entry["clock"], entry["chain_clock"]])
        report.append(f"new register {name} ({entry['clock']}), D cone of "
                      f"{sum(1 for item in cells if item[0].startswith(prefix + '_gate_'))} gates so far")

    report.append(f"base nets read by the copied logic: {len(shared)} ({' '.join(sorted(shared))})")

    # the clear condition: the two registers of the crossing differ
    clear = change["clear"]
    toggle, copy = (reference.find_register(name)[0] for name in clear["registers"])
    toggle_qn = f"{prefix}_{register_name(toggle).split('.')[-1]}_qn"
    copy_qn = f"{prefix}_{register_name(copy).split('.')[-1]}_qn"
    cells.append([f"{prefix}_clear_xor", clear["differ"], ["A", toggle_qn, "B", copy_qn, "Y", f"{prefix}_clear"]])
    cells.append([f"{prefix}_clear_n_xnor", clear["equal"], ["A", toggle_qn, "B", copy_qn, "Y", f"{prefix}_clear_n"]])

    # registers that the clear loads with 0, found in the base by name
    cleared = []
    for pattern in change["cleared_registers"]:
        hits = base.find_register(pattern)
        if not hits:
            raise SystemExit(f"plan: {pattern} matches no register of the base netlist")
        cleared.extend(hits)
    cleared = sorted(set(cleared))
    cleared_set = set(cleared)
    report.append(f"cleared registers: {len(cleared)}")

    # reset nets: the reset register's output through buffers and inverters,
    # with polarity 'low' where the net carries the active-low reset
    roots = base.find_register(change["reset_register"])
    if len(roots) != 1:
        raise SystemExit(f"plan: {change['reset_register']} matches {len(roots)} registers")
    root_net = base.pin_net(roots[0], "QN")
    polarity = {root_net: "high"}
    front = [root_net]
    while front:
        net = front.pop()
        for name, pin in base.loads[net]:
            cell, pins = base.cells[name]
            if cell.startswith(("BUF", "HB", "INV")):
                out = base.pin_net(name, "Y")
                if out not in polarity:
                    flip = cell.startswith("INV")
                    polarity[out] = {"high": "low", "low": "high"}[polarity[net]] if flip else polarity[net]
                    front.append(out)
    report.append(f"reset nets from {roots[0]}: {len(polarity)}")

    # reset pins in the cleared registers' fan-in cones
    reset_pins = {}
    cone_gates = set()
    depth_max = 0
    for register in cleared:
        stack = [(base.pin_net(register, "D"), 1)]
        seen = set()
        while stack:
            net, depth = stack.pop()
            if net in seen or net in polarity or net not in base.driver:
                continue
            seen.add(net)
            gate = base.driver[net][0]
            cell, pins = base.cells[gate]
            if is_register(cell) or gate.startswith(prefix):
                continue
            cone_gates.add(gate)
            for pin, nets in pins.items():
                if pin in OUTPUTS or not nets:
                    continue
                source = base.module.net(nets[0])
                if source in polarity:
                    reset_pins[(gate, pin)] = source
                    depth_max = max(depth_max, depth)
                else:
                    stack.append((source, depth + 1))
    by_polarity = collections.Counter(polarity[net] for net in reset_pins.values())
    gated = sorted({gate for gate, _ in reset_pins})
    report.append(f"reset pins in the cones: {len(reset_pins)} ({by_polarity['low']} active-low, "
                  f"{by_polarity['high']} active-high) on {len(gated)} gates, up to {depth_max} gates before D")

    # Every gate with a moved pin must feed cleared registers' D pins alone,
    # or the clear would reach other logic.
    for gate in gated:
        stack = [gate]
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            for pin in OUTPUTS:
                net = base.pin_net(name, pin)
                if net is None:
                    continue
                if base.is_port(net):
                    raise SystemExit(f"plan: reset gate {gate} reaches port {net}")
                for load, load_pin in base.loads[net]:
                    cell = base.cells[load][0]
                    if is_register(cell):
                        if load not in cleared_set or load_pin != "D":
                            raise SystemExit(f"plan: reset gate {gate} reaches {load}/{load_pin}")
                    else:
                        stack.append(load)
    report.append("every gate with a moved reset pin feeds cleared registers alone")

    # one gate for each reset net that carries moved pins
    nets = collections.defaultdict(list)
    for (gate, pin), net in sorted(reset_pins.items()):
        nets[net].append((gate, pin))
    for index, (net, pins) in enumerate(sorted(nets.items()), 1):
        gated_net = f"{prefix}_reset_{index}"
        if polarity[net] == "low":
            cells.append([f"{prefix}_reset_gate_{index}", clear["and"], ["A", net, "B", f"{prefix}_clear_n", "Y", gated_net]])
        else:
            cells.append([f"{prefix}_reset_gate_{index}", clear["or"], ["A", net, "B", f"{prefix}_clear", "Y", gated_net]])
        for gate, pin in pins:
            moves.append([gate, pin, net, gated_net])
        report.append(f"reset net {net} ({polarity[net]}): {len(pins)} pins to {gated_net}")

    with open(args.out, "w") as file:
        file.write(f"# generated by flow/eco/plan.py from {args.base} and {args.reference}\n")
        file.write(f"set eco_prefix {prefix}\n")
        file.write("set eco_cells {\n")
        for name, master, connections in cells:
            file.write("    {" + " ".join(["{" + name + "}", master, "{" + " ".join(connections) + "}"]) + "}\n")
        file.write("}\nset eco_moves {\n")
        for gate, pin, old, new in moves:
            file.write(f"    {{{{{gate}}} {pin} {old} {new}}}\n")
        file.write("}\nset eco_scan {\n")
        for name, clock, chain_clock in scan:
            file.write(f"    {{{{{name}}} {clock} {chain_clock}}}\n")
        file.write("}\n")
    logic = sum(1 for item in cells if not is_register(item[1]))
    report.append(f"cells added: {logic} logic, {len(scan)} registers; pins moved: {len(moves)}")
    with open(args.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
