#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import re
import sys
import tomllib
from pathlib import Path

RESIDUAL_MW = 0.05
ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
GATE_CELL = "ICGx8DC_ASAP7_75t_R"
GATE_NAME = re.compile(r"\.u_(gate|read_gate|write_gate)\.u_icg$")
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
UNITS = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


class AccountError(Exception):
    pass


def read_text(path):
    path = Path(path)
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as file:
                return file.read()
        return path.read_text()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise AccountError(f"cannot read {path}: {error}")


# liberty reading

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]

    def value(self, name, default=None):
        return self.attributes.get(name, default)


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def strip_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"\\\s*\n", " ", text)


def parse_liberty(text, source):
    tokens = [token[1:-1] if token.startswith('"') else token for token in TOKEN.findall(text)]
    stack = [Group("root", [])]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
                continue
            if token == ";":
                index += 1
                continue
            following = tokens[index + 1]
            if following == ":":
                stack[-1].attributes[token] = tokens[index + 2]
                index += 3
                continue
            if following != "(":
                raise AccountError(f"{source}: unexpected '{following}' after '{token}'")
            close = tokens.index(")", index)
            args = [item for item in tokens[index + 2:close] if item != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes[token] = args
    except (IndexError, ValueError):
        raise AccountError(f"{source}: the Liberty text ends inside a statement")
    if len(stack) != 1 or len(stack[0].groups) != 1:
        raise AccountError(f"{source}: unbalanced braces in the Liberty text")
    return stack[0].groups[0]


class Library:
    def __init__(self, path, only_cell=None):
        self.path = str(path)
        text = strip_liberty(read_text(path))
        if only_cell is None:
            self.group = parse_liberty(text, self.path)
            cells = self.group.find("cell")
        else:
            first = re.search(r"\bcell\s*\(", text)
            found = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(only_cell), text)
            if not first or not found:
                raise AccountError(f"{self.path}: no cell {only_cell}")
            self.group = parse_liberty(text[:first.start()] + "}", self.path)
            cells = [parse_liberty(self.cell_text(text, found.start()), self.path)]
        self.cells = {cell.args[0]: cell for cell in cells}
        self.templates = {}
        for kind in ("lu_table_template", "power_lut_template"):
            for template in self.group.find(kind):
                self.templates[template.args[0]] = template
        self.time = self.scaled(self.group.value("time_unit", "1ns"), "s")
        self.voltage = self.scaled(self.group.value("voltage_unit", "1V"), "V")
        self.leakage = self.scaled(self.group.value("leakage_power_unit", "1nW"), "W")
        load = self.group.value("capacitive_load_unit")
        if not load or len(load) != 2 or load[1].lower() not in ("ff", "pf"):
            raise AccountError(f"{self.path}: no capacitive_load_unit")
        self.capacitance = number(load[0], f"{self.path} capacitive_load_unit") * UNITS[load[1][0].lower()]
        self.energy = self.capacitance * self.voltage ** 2
        nominal = self.group.value("nom_voltage")
        self.nominal_voltage = number(nominal, f"{self.path} nom_voltage") if nominal else math.nan

    @staticmethod
    def cell_text(text, start):
        depth = 0
        for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[{}]', text[start:]):
            if match.group() == "{":
                depth += 1
            elif match.group() == "}":
                depth -= 1
                if depth == 0:
                    return text[start:start + match.end()]
        raise AccountError("a cell group has no closing brace")

    def scaled(self, unit, base):
        found = re.fullmatch(r"\s*([0-9.]+)\s*([fpnum]?)%s\s*" % base, unit, re.I)
        if not found:
            raise AccountError(f"{self.path}: unit '{unit}' not understood")
        return number(found.group(1), f"{self.path} unit") * UNITS[found.group(2).lower()]

    def table(self, group, slew_s, load_f):
        if group.args == ["scalar"]:
            return number((group.value("values") or [None])[0], f"{self.path} scalar table")
        template = self.templates.get(group.args[0]) if group.args else None
        axes = []
        for axis in (1, 2, 3):
            variable = template.value(f"variable_{axis}") if template else None
            index = group.value(f"index_{axis}") or (template.value(f"index_{axis}") if template else None)
            if variable is None and index is None:
                break
            if variable is None or index is None:
                raise AccountError(f"{self.path}: table {group.kind} lacks a variable or an index")
            points = [number(item, f"{self.path} index") for item in index[0].split(",")]
            if "transition" in variable:
                point = slew_s / self.time
            elif "capacitance" in variable:
                point = load_f / self.capacitance
            else:
                raise AccountError(f"{self.path}: table variable {variable} not handled")
            axes.append((points, point))
        rows = [[number(item, f"{self.path} table") for item in row.split(",")] for row in group.value("values", [])]
        if not axes or not rows:
            raise AccountError(f"{self.path}: empty table {group.kind}")
        if len(axes) == 1:
            return interpolate(axes[0][0], [row for line in rows for row in line], axes[0][1])
        column = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
        return interpolate(axes[0][0], column, axes[0][1])


def interpolate(points, values, point):
    if len(points) != len(values):
        raise AccountError("a Liberty table does not match its index")
    if len(points) == 1:
        return values[0]
    segment = 0
    while segment < len(points) - 2 and point > points[segment + 1]:
        segment += 1
    low, high = points[segment], points[segment + 1]
    share = (point - low) / (high - low)
    return values[segment] + share * (values[segment + 1] - values[segment])


def condition(text, state):
    if not re.fullmatch(r"[\w\s()!*&+|]*", text):
        raise AccountError(f"when '{text}' is not a plain boolean expression")
    expression = text.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ")
    for name in set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"}:
        if name not in state:
            raise AccountError(f"when '{text}' names {name}, which the estimate does not model")
    return eval(expression, {"__builtins__": {}}, dict(state))


# run folder reading

def number(value, what):
    try:
        result = float(value)
    except (TypeError, ValueError):
        raise AccountError(f"{what} is '{value}', not a number")
    if not math.isfinite(result):
        raise AccountError(f"{what} is {value}")
    return result


class Run:
    def __init__(self, folder):
        self.folder = Path(folder)
        try:
            self.report = json.loads(read_text(self.folder / "report.json"))
            self.name = self.report["name"]
            self.top = self.report["top"]
            self.figures = self.report["figures"]
        except (ValueError, KeyError, TypeError) as error:
            raise AccountError(f"{self.folder}/report.json: {type(error).__name__} {error}")
        for log in ("power/power.log", "power/clocks.log"):
            if "SCRIPT FINISHED" not in read_text(self.folder / log):
                raise AccountError(f"{self.folder}/{log} does not end with SCRIPT FINISHED")
        self.instances = self.read_instances()
        self.groups = self.read_groups()

    def figure(self, name):
        if name not in self.figures:
            raise AccountError(f"{self.folder}/report.json has no figure {name}")
        return number(self.figures[name], f"{self.name} {name}")

    def read_instances(self):
        path = self.folder / "power/instances.tsv"
        text = read_text(path)
        if not text.endswith("\n"):
            raise AccountError(f"{path}: the last row is cut off")
        lines = text.splitlines()
        if not lines or lines[0].split("\t") != INSTANCE_HEADER:
            raise AccountError(f"{path}: the header is not {' '.join(INSTANCE_HEADER)}")
        rows = {}
        for count, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 6:
                raise AccountError(f"{path}:{count}: {len(fields)} fields, not 6")
            name, cell = fields[:2]
            internal, switching, leakage, total = (number(field, f"{path}:{count}") for field in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise AccountError(f"{path}:{count}: the parts of {name} do not add up to its total")
            rows[name] = (cell, internal * 1e3, switching * 1e3, leakage * 1e3)
        if not rows:
            raise AccountError(f"{path}: no instance")
        return rows

    def read_groups(self):
        path = self.folder / "power/clocks.log"
        groups = {}
        for line in read_text(path).splitlines():
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP":
                groups.setdefault(fields[2], fields[1])
        missing = [name for name in groups if name not in self.instances]
        if missing:
            raise AccountError(f"{self.folder}/power/instances.tsv lacks {len(missing)} instances of clocks.log, "
                               f"{missing[0]} the first")
        return groups

    def libraries(self):
        text = read_text(self.folder / "power/power.tcl")
        found = re.search(r"set ::so::libs \[list (.*)\]", text)
        if not found:
            raise AccountError(f"{self.folder}/power/power.tcl names no libraries")
        return re.findall(r'"([^"]+)"', found.group(1))

    def activity(self):
        path = self.folder / "activity/activity.tcl"
        pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
        values = {}
        for line in read_text(path).splitlines():
            found = pattern.match(line)
            if found:
                name = found.group(1).replace("\\", "")
                values[name] = (number(found.group(2), f"{path} {name}"), number(found.group(3), f"{path} {name}"))
        if not values:
            raise AccountError(f"{path}: no activity")
        return values

    def bench(self, clock):
        log = read_text(self.folder / "activity/run.log")
        command = read_text(self.folder / "activity/run.log.cmd")
        tests = re.findall(r"\+test=(\S+)", command)
        clocks = set(re.findall(r"^SIGNOFF clock %s (\S+) (\d+)$" % re.escape(clock), log, re.M))
        if len(tests) != 1:
            raise AccountError(f"{self.folder}/activity/run.log.cmd names {len(tests)} tests")
        if len(clocks) != 1:
            raise AccountError(f"{self.folder}/activity/run.log gives {len(clocks)} different counts of {clock}")
        period, cycles = clocks.pop()
        flat = self.folder / "activity/flat.sv"
        sampled = re.search(r'so_here = \$sformatf\("%m"\) == "([^"]+)"', read_text(flat)) if flat.exists() else None
        if sampled:
            instance = sampled.group(1)
        else:
            places = re.findall(r"^SIGNOFF place (\S+)\.signoff_place$", log, re.M)
            if len(places) != 1:
                raise AccountError(f"{self.folder}/activity: the sampled instance is not stated")
            instance = places[0]
        return tests[0], instance, number(period, "clock period"), int(cycles)


def stated_power(config, root):
    power = {}
    pending = [Path(config)]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        try:
            with open(path, "rb") as file:
                data = tomllib.load(file)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise AccountError(f"cannot read the configuration {path}: {error}")
        include = data.get("include", [])
        for item in [include] if isinstance(include, str) else include:
            pending.append(Path(root) / item)
        for cell, value in data.get("power", {}).get("macro_mw", {}).items():
            power[cell] = number(value, f"{path} power.macro_mw.{cell}")
    return power


# the account of one partition run

class Partition:
    def __init__(self, folder, config, root, liberty, clock):
        self.run = Run(folder)
        self.clock = clock
        self.test, self.instance, self.period, self.cycles = self.run.bench(clock)
        self.slew = self.run.figure("clock_slew_ps") * 1e-12
        self.power = self.run.figure("power_mw")
        config = config or Path(root) / "signoff" / f"{self.run.name}.toml"
        macro_mw = stated_power(config, root)

        # The sign-off copies the macro views into the run's power folder, so a moved run still finds its own.
        paths = liberty or [self.run.folder / "power" / Path(path).name for path in self.run.libraries()
                            if Path(path).parent.name == "power"]
        if not paths:
            raise AccountError(f"{folder}: no SRAM Liberty view in power/")
        self.libraries = [Library(path) for path in paths]
        self.sram_cells = {name: library for library in self.libraries for name in library.cells}
        self.srams = {name: row for name, row in self.run.instances.items() if row[0] in self.sram_cells}
        if not self.srams:
            raise AccountError(f"{folder}: no instance of {' '.join(sorted(self.sram_cells))}")
        self.stated = sum(macro_mw.get(row[0], 0.0) for row in self.srams.values())

        activity = self.run.activity()
        if clock not in activity:
            raise AccountError(f"{folder}/activity/activity.tcl has no clock {clock}")
        self.clock_rate = activity[clock][0]
        self.energies = {}
        self.pins = []
        for name, row in sorted(self.srams.items()):
            library = self.sram_cells[row[0]]
            cell = library.cells[row[0]]
            for pin in cell.find("pin"):
                if pin.value("clock") != "true":
                    continue
                pin_name = pin.args[0]
                rise, fall = self.edge_energy(library, cell, pin, self.slew)
                self.energies[(row[0], pin_name)] = (rise, fall)
                enable = ENABLES.get(pin_name)
                if enable is None:
                    raise AccountError(f"no enable is known for clock pin {pin_name} of {row[0]}")
                for key in (f"{name}.{pin_name}", f"{name}.{enable}"):
                    if key not in activity:
                        raise AccountError(f"{folder}/activity/activity.tcl has no pin {key}")
                rate = activity[f"{name}.{pin_name}"][0]
                duty = activity[f"{name}.{enable}"][1]
                load = number(pin.value("capacitance"), f"{row[0]} {pin_name} capacitance") * library.capacitance
                self.pins.append({
                    "pin": f"{name}.{pin_name}", "enable": enable, "duty": duty, "rate": rate, "load": load,
                    "mw": (rise + fall) / 2 * rate * 1e3,
                })
        if not self.pins:
            raise AccountError(f"{folder}: the SRAM views mark no clock pin")
        self.split()

    @staticmethod
    def edge_energy(library, cell, pin, slew):
        rise = fall = 0.0
        for power in pin.find("internal_power"):
            if power.value("when"):
                raise AccountError(f"{library.path}: {cell.args[0]} {pin.args[0]} has state-dependent power")
            for table in power.find("rise_power"):
                rise += library.table(table, slew, 0.0) * library.energy
            for table in power.find("fall_power"):
                fall += library.table(table, slew, 0.0) * library.energy
        if rise == 0.0 and fall == 0.0:
            raise AccountError(f"{library.path}: {cell.args[0]} clock pin {pin.args[0]} has no internal power")
        return rise, fall

    def split(self):
        groups = dict.fromkeys(("sram_clock", "sram_other", "stated", "clock", "sequential", "combinational",
                                "leakage"), 0.0)
        signoff = dict.fromkeys(("clock", "sequential", "combinational", "macro"), 0.0)
        for name, (cell, internal, switching, leakage) in self.run.instances.items():
            if name in self.srams:
                kind = "macro"
                groups["sram_other"] += internal + switching
            else:
                kind = self.run.groups.get(name, "combinational")
                if kind not in signoff:
                    raise AccountError(f"{self.run.folder}/power/clocks.log puts {name} in an unknown group {kind}")
                groups[kind] += internal + switching
            groups["leakage"] += leakage
            signoff[kind] += internal + switching + leakage
        groups["sram_clock"] = sum(pin["mw"] for pin in self.pins)
        groups["sram_other"] -= groups["sram_clock"]
        if groups["sram_other"] < -RESIDUAL_MW:
            raise AccountError(f"the SRAM clock pins take {groups['sram_clock']:.3f} mW, more than the SRAMs' "
                               f"internal and switching power, so the Liberty views are not the run's")
        groups["stated"] = self.stated
        signoff["macro"] += self.stated
        self.groups = groups
        self.signoff = signoff
        self.residual = sum(groups.values()) - self.power
        self.checks = [(f"{kind}_power_mw", value, self.run.figure(f"{kind}_power_mw"))
                       for kind, value in signoff.items()]

    def failures(self):
        found = []
        if abs(self.residual) > RESIDUAL_MW:
            found.append(f"{self.run.name}: groups differ from power_mw by {self.residual:+.4f} mW")
        for name, value, report in self.checks:
            if abs(value - report) > RESIDUAL_MW:
                found.append(f"{self.run.name}: {name} recomputed {value:.4f} mW, report {report:.4f} mW")
        return found


def state_energy(library, pin, state, slew, load):
    energy = 0.0
    for power in pin.find("internal_power"):
        if condition(power.value("when", "1"), state):
            for kind in ("rise_power", "fall_power"):
                for table in power.find(kind):
                    energy += library.table(table, slew, load)
    return energy * library.energy


class Gate:
    def __init__(self, partition, liberty, cell_name):
        paths = [liberty] if liberty else partition.run.libraries()
        pattern = re.compile(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell_name))
        self.path = next((path for path in paths if pattern.search(read_text(path))), None)
        if self.path is None:
            raise AccountError(f"no library of {partition.run.folder}/power/power.tcl holds {cell_name}")
        library = Library(self.path, cell_name)
        cell = library.cells[cell_name]
        pins = {}
        for role in ("clock_gate_clock_pin", "clock_gate_out_pin", "clock_gate_enable_pin"):
            pins[role] = next((pin for pin in cell.find("pin") if pin.value(role) == "true"), None)
            if pins[role] is None:
                raise AccountError(f"{self.path}: {cell_name} has no {role}")
        test = next((pin.args[0] for pin in cell.find("pin") if pin.value("clock_gate_test_pin") == "true"), "SE")
        clock, out = pins["clock_gate_clock_pin"], pins["clock_gate_out_pin"]

        def state(enabled):
            return {pins["clock_gate_enable_pin"].args[0]: enabled, test: False, clock.args[0]: False,
                    out.args[0]: False}

        slew = partition.slew
        self.clock_on = state_energy(library, clock, state(True), slew, 0.0)
        self.clock_off = state_energy(library, clock, state(False), slew, 0.0)
        capacitance = number(clock.value("capacitance"), f"{cell_name} clock pin capacitance")
        self.capacitance = capacitance * library.capacitance
        if not math.isfinite(library.nominal_voltage):
            raise AccountError(f"{self.path}: no nom_voltage")
        self.voltage = library.nominal_voltage * library.voltage
        by_state = {}
        for group in cell.find("leakage_power"):
            key = group.value("when", "")
            by_state[key] = by_state.get(key, 0.0) + number(group.value("value"), f"{cell_name} leakage")
        self.leakage = (sum(by_state.values()) / len(by_state) if by_state else 0.0) * library.leakage
        self.output = []
        self.watts = []
        for pin in partition.pins:
            output = state_energy(library, out, state(True), slew, pin["load"])
            cycles = pin["rate"] / 2
            duty = pin["duty"]
            switched = self.capacitance * self.voltage ** 2
            self.output.append(output)
            self.watts.append(cycles * (duty * (self.clock_on + output) + (1 - duty) * self.clock_off + switched)
                              + self.leakage)

    def total_mw(self):
        return sum(self.watts) * 1e3


class Top:
    def __init__(self, folder, partition):
        self.run = Run(folder)
        copies = [name for name, row in self.run.instances.items() if row[0] == partition.run.top]
        if not copies:
            raise AccountError(f"{folder}: no instance of {partition.run.top}")
        counted = [name for name in copies if any(self.run.instances[name][1:])]
        if counted:
            raise AccountError(f"{folder}: the top's power run gives {counted[0]} a power of its own")
        self.copies = len(copies)
        self.own = sum(sum(row[1:]) for name, row in self.run.instances.items() if name not in copies)
        self.power = self.run.figure("power_mw")
        self.macro = self.run.figure("macro_power_mw")
        self.partition_power = partition.power
        self.residual = self.own + self.copies * partition.power - self.power

    def failures(self):
        found = []
        if abs(self.residual) > RESIDUAL_MW:
            found.append(f"{self.run.name}: its own cells and {self.copies} partitions differ from power_mw "
                         f"by {self.residual:+.4f} mW")
        if abs(self.macro - self.copies * self.partition_power) > RESIDUAL_MW:
            found.append(f"{self.run.name}: macro_power_mw is not {self.copies} x the partition's power_mw")
        return found


# printing

def table(headers, rows):
    cells = [headers] + [[str(item) for item in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def heading(text, mark="-"):
    return f"{text}\n{mark * len(text)}\n"


GROUP_NAMES = {
    "sram_clock": "SRAM clock pins",
    "sram_other": "other SRAM pins",
    "stated": "stated SRAM power (macro_mw)",
    "clock": "clock tree cells and clock gates",
    "sequential": "other sequential",
    "combinational": "combinational",
    "leakage": "leakage, all cells",
}


def mw(value):
    return f"{value:.3f}"


def signed(value):
    return f"{round(value, 4) + 0.0:+.4f}"


def gated_mw(partition):
    return sum(pin["mw"] * pin["duty"] for pin in partition.pins)


def print_partition(partition, gate, top):
    run = partition.run
    window = partition.clock_rate * run.figure("workload_ns") * 1e-9 / 2
    print(heading(f"Power account of {run.name}", "="))
    print(f"Run folder {run.folder}: test={partition.test}, activity of {partition.instance}, "
          f"{partition.cycles} cycles of {partition.clock} at {partition.period:g} ns "
          f"({window:.1f} in the activity window of {run.figure('workload_ns'):.3f} ns).\n")

    print(heading("SRAM clock energy"))
    rows = [(cell, pin, f"{rise * 1e12:.3f}", f"{fall * 1e12:.3f}", f"{(rise + fall) / 2 * 1e12:.3f}")
            for (cell, pin), (rise, fall) in sorted(partition.energies.items())]
    print(table(["Cell", "Pin", "Rise (pJ)", "Fall (pJ)", "Each edge (pJ)"], rows))

    print(heading("Power by group"))
    rows = [(GROUP_NAMES[name], mw(value)) for name, value in partition.groups.items()]
    rows += [("sum of groups", mw(sum(partition.groups.values()))), ("report power_mw", mw(partition.power)),
             ("residual", signed(partition.residual))]
    print(table(["Group", "mW"], rows))
    rows = [(name, f"{value:.4f}", f"{report:.4f}", signed(value - report)) for name, value, report in partition.checks]
    print(table(["Sign-off group", "Recomputed (mW)", "Report (mW)", "Residual"], rows))

    print(heading("Enabled cycles"))
    rows = []
    for pin, watts in zip(partition.pins, gate.watts):
        rows.append((pin["pin"], pin["enable"], f"{pin['duty']:.4f}", f"{pin['duty'] * partition.cycles:.0f}",
                     f"{pin['rate'] / partition.clock_rate:.4f}", mw(pin["mw"]), mw(pin["mw"] * pin["duty"]),
                     f"{watts * 1e6:.2f}"))
    gated = gated_mw(partition)
    rows.append(("all", "", f"{gated / partition.groups['sram_clock']:.4f}", "", "",
                 mw(partition.groups["sram_clock"]), mw(gated), f"{gate.total_mw() * 1e3:.2f}"))
    print(table(["SRAM clock pin", "Enable", "Duty", "Enabled cycles", "Edges / clk edges", "Now (mW)",
                 "Gated (mW)", "Gate (uW)"], rows))
    print(f"The duty of the last row is that of the whole SRAM clock energy. Each gate ({GATE_CELL}, from "
          f"{gate.path}) is costed at the run's clock slew of {partition.slew * 1e12:.1f} ps: clock pin "
          f"{gate.clock_on * 1e15:.2f} fJ a cycle while enabled and {gate.clock_off * 1e15:.2f} fJ while "
          f"disabled, output {gate.output[0] * 1e15:.2f} fJ an enabled cycle into the SRAM pin, its "
          f"{gate.capacitance * 1e15:.2f} fF clock pin charged at {gate.voltage:g} V every cycle, and "
          f"{gate.leakage * 1e6:.4f} uW of leakage.\n")

    expected = partition.power - partition.groups["sram_clock"] + gated + gate.total_mw()
    block_now = top.own + top.copies * partition.power
    block_expected = top.own + top.copies * expected
    print(heading("Expected power after gating"))
    rows = [
        ("partition", mw(partition.power), mw(partition.groups["sram_clock"]), mw(gated), mw(gate.total_mw()),
         mw(expected)),
        ("block", mw(block_now), mw(top.copies * partition.groups["sram_clock"]), mw(top.copies * gated),
         mw(top.copies * gate.total_mw()), mw(block_expected)),
    ]
    print(table(["Level", "Now (mW)", "SRAM clock now", "SRAM clock gated", "Gates", "Expected (mW)"], rows))
    print(f"The block is the top's own cells ({top.own:.3f} mW in {top.run.folder}) and {top.copies} copies of "
          f"{run.top}. The top's instances.tsv gives each copy no power, and its macro_power_mw of "
          f"{top.macro:.4f} mW is {top.copies} x the partition's power_mw "
          f"{signed(top.macro - top.copies * partition.power)} mW, so each copy counts at the partition run's figure. "
          f"The top's power_mw of {top.power:.4f} mW less these parts leaves {signed(-top.residual)} mW.\n")
    return expected, block_expected


def print_after(before, after, expected, gate):
    print(heading("Partition before and after"))
    print(f"After: {after.run.folder}, test={after.test}, activity of {after.instance}, {after.cycles} cycles.\n")
    rows = [(GROUP_NAMES[name], mw(before.groups[name]), mw(after.groups[name]),
             f"{after.groups[name] - before.groups[name]:+.3f}") for name in before.groups]
    rows.append(("power_mw", mw(before.power), mw(after.power), f"{after.power - before.power:+.3f}"))
    rows.append(("expected after gating", "", mw(expected), ""))
    rows.append(("measured less expected", "", f"{after.power - expected:+.3f}", ""))
    print(table(["Group", "Before (mW)", "After (mW)", "Change"], rows))
    rows = [(pin["pin"], pin["enable"], f"{pin['duty']:.4f}", f"{pin['rate'] / after.clock_rate:.4f}", mw(pin["mw"]))
            for pin in after.pins]
    print(table(["SRAM clock pin", "Enable", "Enable duty", "Edges / clk edges", "mW"], rows))
    gates = {name: row for name, row in after.run.instances.items() if row[0] == GATE_CELL}
    named = [name for name in gates if GATE_NAME.search(name)]
    power = sum(sum(row[1:]) for row in gates.values())
    print(f"{len(gates)} instances of {GATE_CELL}, {len(named)} of them named as SRAM clock gates, take "
          f"{power * 1e3:.2f} uW against an allowance of {gate.total_mw() * 1e3:.2f} uW.\n")


def print_after_top(before, after, block_expected):
    print(heading("Block before and after"))
    rows = []
    for label, old, new in (("top's own cells", before.own, after.own),
                            ("partitions", before.power - before.own, after.power - after.own),
                            ("power_mw", before.power, after.power)):
        rows.append((label, mw(old), mw(new), f"{new - old:+.3f}"))
    rows.append(("expected after gating", "", mw(block_expected), ""))
    rows.append(("measured less expected", "", f"{after.power - block_expected:+.3f}", ""))
    print(table(["Part", "Before (mW)", "After (mW)", "Change"], rows))


def main():
    parser = argparse.ArgumentParser(description="power account of a partition and its top, by group and SRAM duty")
    parser.add_argument("partition", help="sign-off run folder of the partition")
    parser.add_argument("top", help="sign-off run folder of the top")
    parser.add_argument("--liberty", nargs="+", help="SRAM Liberty views as the partition run used them "
                        "(default: those of its power folder that its power.tcl reads)")
    parser.add_argument("--config", help="the partition's sign-off configuration (default: signoff/NAME.toml)")
    parser.add_argument("--root", default=".", help="project root, against which configurations and includes are read")
    parser.add_argument("--gate-liberty", help=f"Liberty holding {GATE_CELL} (default: found among power.tcl's)")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--after", metavar="RUN", help="a later run of the partition, with gated SRAM clocks")
    parser.add_argument("--after-top", metavar="RUN", help="a later run of the top, which counts RUN of --after")
    args = parser.parse_args()

    try:
        if args.after_top and not args.after:
            raise AccountError("--after-top needs --after, the partition run that the later top counts")
        partition = Partition(args.partition, args.config, args.root, args.liberty, args.clock)
        gate = Gate(partition, args.gate_liberty, GATE_CELL)
        top = Top(args.top, partition)
        expected, block_expected = print_partition(partition, gate, top)
        failures = partition.failures() + top.failures()
        if args.after:
            after = Partition(args.after, args.config, args.root, None, args.clock)
            print_after(partition, after, expected, gate)
            failures += after.failures()
            if args.after_top:
                after_top = Top(args.after_top, after)
                print_after_top(top, after_top, block_expected)
                failures += after_top.failures()
    except AccountError as error:
        print(f"FAIL power_account: {error}")
        return 1
    for failure in failures:
        print(f"FAIL power_account: {failure}")
    if failures:
        return 1
    print(f"PASS power_account: each level's groups add up to its power_mw within {RESIDUAL_MW} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
