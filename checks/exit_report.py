#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import subprocess
import sys
import textwrap
import tomllib
from pathlib import Path

from vt_mix import MIN_RVT_PCT, count

ROOT = Path(__file__).resolve().parent.parent
TOTAL_IR_PCT = 3.0
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
LEVELS = ("binner_partition", "binner")
RAILS = ("VDD", "VSS")

# Every pattern that keeps a cell out of synthesis or layout needs a reason
# here, so a new pattern stops the report until it is explained.
BARRED = {
    "*x1p*": "fractional drives of 1.5, barred as in the platform's own list",
    "*xp*": "drives below one, the weakest cells, kept out to ease routing as in the platform's own list",
    "SDF*": "scan flip-flops, which only the layout flow's scan swap places",
    "ICG*": "clock gates, which only the RTL's clock gate wrapper instantiates",
    "DFFHQx4*": "a flip-flop without a scan twin, which the scan swap could not replace",
    "DFFL*": "falling-edge flip-flops, which the design does not use",
    "DFFASRHQN*": "flip-flops with asynchronous set and reset, which the design does not use",
    "DHL*": "latches, which the netlist must not hold",
    "DLL*": "latches, which the netlist must not hold",
}


class Missing(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return path


def kit_lists(path):
    lists = {}
    for line in need(path).read_text().splitlines():
        if " := " in line:
            name, value = line.split(" := ", 1)
            lists[name.strip()] = value.split()
    for name in ("SLOW_LIBS", "TYPICAL_LIBS", "FAST_LIBS", "MACRO_LIBS", "CELL_LEFS", "MACRO_LEFS", "CELL_GDS",
                 "CELL_MODELS", "MACRO_MODELS", "TECH_LEF", "KIT_VTS"):
        if not lists.get(name):
            raise Missing(f"{path} lists no {name}")
    return lists


def kit_summary(path):
    summary = {}
    for line in need(path).read_text().splitlines():
        if ": " in line:
            key, value = line.split(": ", 1)
            summary[key] = value
    for key in ("corners", "SLVT cells removed", "SLVT views removed", "SLVT and SRAM-Vt views removed"):
        if key not in summary:
            raise Missing(f"{path} gives no '{key}'")
    return summary


def in_kit(kit, listed):
    # kit.mk holds absolute paths of the machine that built it
    return need(kit / Path(listed).parent.name / Path(listed).name)


def liberty_header(path):
    text = need(path).read_text(errors="replace")[:20000]
    header = {}
    for key in ("nom_voltage", "nom_temperature"):
        found = re.search(rf"^\s*{key}\s*:\s*\"?([^;\"]+)\"?\s*;", text, re.M)
        if not found:
            raise Missing(f"{path} states no {key}")
        header[key] = found.group(1).strip()
    return header


def liberty_cells(path):
    return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", need(path).read_text(errors="replace"), re.M)


def lef_macros(path):
    return re.findall(r"^MACRO\s+(\S+)", need(path).read_text(errors="replace"), re.M)


def flavour_of(cell):
    found = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell)
    if not found:
        raise Missing(f"cell {cell} has no Vt suffix")
    return {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM-Vt"}[found.group(1)]


def barred_patterns():
    # synthesis script, then each level's layout settings
    sources = {"synthesis": ROOT / "tools" / "synth.tcl",
               "partition layout": ROOT / "flow" / "partition" / "settings.tcl",
               "top layout": ROOT / "flow" / "top" / "settings.tcl"}
    found = {}
    for stage, path in sources.items():
        text = need(path).read_text()
        match = re.search(r"^set_dont_use\s+\{([^}]*)\}", text, re.M) or \
            re.search(r"^set dont_use_cells\s+\{([^}]*)\}", text, re.M)
        if not match:
            raise Missing(f"no list of barred cells in {path.relative_to(ROOT)}")
        found[stage] = match.group(1).split()
    freed = re.search(r"^set hold_cells\s+\{([^}]*)\}", sources["top layout"].read_text(), re.M)
    if not freed:
        raise Missing("no hold cells in flow/top/settings.tcl")
    return found, freed.group(1).split()


def reason_key(pattern):
    return re.sub(r"_?\*$", "", re.sub(r"_ASAP7.*$", "", pattern)) + "*"


def library_set(build):
    kit = build / "kit"
    lists = kit_lists(kit / "kit.mk")
    summary = kit_summary(kit / "kit.txt")

    files = []
    for folder, contents in (("lib", "Liberty, cells per corner and flavour, and the two macros"),
                             ("lef", "technology LEF, cell LEF per flavour, macro LEF"),
                             ("gds", "cell layouts per flavour"),
                             ("verilog", "cell simulation models per flavour, record macro model")):
        names = sorted(path.name for path in (kit / folder).glob("*") if path.is_file())
        if not names:
            raise Missing(f"{kit / folder} holds no files")
        files.append((f"``{folder}/``", str(len(names)), contents))
    platform = kit / "platform"
    platform_files = [path for path in platform.rglob("*") if path.is_file()]
    if not platform_files:
        raise Missing(f"{platform} holds no files")
    files.append(("``platform/``", str(len(platform_files)),
                  "copy of the layout flow's ASAP7 platform without the removed views"))
    for name, contents in (("kit.mk", "view lists for make"), ("kit.tcl", "view lists for Tcl"),
                           ("kit.txt", "summary of kept and removed flavours")):
        need(kit / name)
        files.append((f"``{name}``", "1", contents))

    corners = []
    for tag in summary["corners"].split():
        if tag not in CORNERS:
            raise Missing(f"unknown corner {tag} in kit.txt")
        cell_libs = [in_kit(kit, path) for path in lists[f"{CORNERS[tag].upper()}_LIBS"]]
        header = liberty_header(cell_libs[0])
        for path in cell_libs[1:]:
            other = liberty_header(path)
            if any(float(other[key]) != float(header[key]) for key in ("nom_voltage", "nom_temperature")):
                raise Missing(f"{path} is not at the supply and temperature of {cell_libs[0]}")
        corners.append((tag, CORNERS[tag], header["nom_voltage"] + " V", header["nom_temperature"] + " C",
                        str(len(cell_libs))))
    macro_conditions = []
    for path in lists["MACRO_LIBS"]:
        header = liberty_header(in_kit(kit, path))
        macro_conditions.append(f"``{Path(path).stem}`` at {float(header['nom_voltage']):g} V and "
                                f"{float(header['nom_temperature']):g} C")

    # cells left, by flavour
    timed = {}
    for path in lists["SLOW_LIBS"]:
        for cell in liberty_cells(in_kit(kit, path)):
            timed.setdefault(flavour_of(cell), set()).add(cell)
    drawn = {}
    for path in lists["CELL_LEFS"]:
        for cell in lef_macros(in_kit(kit, path)):
            drawn.setdefault(flavour_of(cell), set()).add(cell)
    if set(timed) != {"RVT", "LVT"} or set(drawn) != {"RVT", "LVT"}:
        raise Missing(f"the kit holds flavours {sorted(set(timed) | set(drawn))}, not RVT and LVT alone")
    slvt_views = int(summary["SLVT views removed"])
    cells = [("SLVT", summary["SLVT cells removed"], "none", f"removed, with its {slvt_views} views"),
             ("SRAM-Vt", "not counted", "none",
              f"removed, with its {int(summary['SLVT and SRAM-Vt views removed']) - slvt_views} views")]
    for flavour in ("RVT", "LVT"):
        cells.append((flavour, str(len(drawn[flavour])), str(len(timed[flavour])), "kept"))

    # barred cells
    stages, hold_cells = barred_patterns()
    names = sorted(timed["RVT"] | timed["LVT"])
    patterns = {}
    for stage, stage_patterns in stages.items():
        for pattern in stage_patterns:
            key = reason_key(pattern)
            if key not in BARRED:
                raise Missing(f"the barred pattern {pattern} ({stage}) has no reason in checks/exit_report.py")
            patterns.setdefault(key, {"stages": [], "cells": set()})
            patterns[key]["stages"].append(stage)
            patterns[key]["cells"] |= {name for name in names if fnmatch.fnmatchcase(name, pattern)}
    barred = []
    for key, entry in patterns.items():
        reason = BARRED[key]
        freed = sorted(cell for cell in hold_cells if cell in entry["cells"])
        if freed and "top layout" in entry["stages"]:
            reason += f"; {len(freed)} hold buffers are freed for the top's hold repair alone"
        barred.append((f"``{key}``", ", ".join(entry["stages"]), str(len(entry["cells"])), reason))
    return {"files": files, "corners": corners, "macros": macro_conditions, "cells": cells, "barred": barred}


def vt_mix(build, runs, top_synth):
    stages = {
        "binner_partition": (("synthesis", build / "synth" / "binner_partition" / "synth.v"),
                             ("placement", build / "partition" / "2_place.v"),
                             ("final", runs["binner_partition"] / "layout" / "final.v")),
        "binner": (("synthesis", top_synth),
                   ("placement", build / "checks" / "top" / "place.v"),
                   ("final", runs["binner"] / "layout" / "final.v")),
    }
    rows = {}
    for level, level_stages in stages.items():
        rows[level] = []
        for stage, path in level_stages:
            need(path)
            try:
                counts, _ = count(str(path), level)
            except (OSError, ValueError) as error:
                raise Missing(f"cannot count {path}: {error}")
            cells = counts["RVT"] + counts["LVT"] + counts["SLVT"] + counts["other"]
            if cells == 0:
                raise Missing(f"no standard cells in {path}")
            share = 100.0 * counts["RVT"] / cells
            verdict = "met" if share >= MIN_RVT_PCT and counts["SLVT"] == 0 and counts["other"] == 0 else "missed"
            rows[level].append((stage, f"{cells:,}", f"{counts['RVT']:,}", f"{counts['LVT']:,}", str(counts["SLVT"]),
                                str(counts["other"]), f"{share:.1f}%", verdict, f"{counts['physical']:,}"))
    return rows


ITEM = re.compile(r"^(?P<pct>[-+0-9.eE]+) % \(at most (?P<bar>[-+0-9.eE]+)\), (?P<mv>[-+0-9.eE]+) mV at "
                  r"(?P<where>\S+) \((?P<x>[-+0-9.eE]+), (?P<y>[-+0-9.eE]+)\)$")


def signoff_run(path):
    report = json.loads(need(path / "report.json").read_text())
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            raise Missing(f"{path / 'report.json'} has no {key}")
    return report


def ir_drop(level, report, path, grade):
    share = tomllib.loads(need(ROOT / "signoff" / f"{level}{grade}.limits.toml").read_text())["limits"]["ir_drop_pct"]
    check = report["checks"].get("ir")
    if not check:
        raise Missing(f"{path} holds no ir check, so the run left it out")
    rails = {}
    for item in check.get("items", []):
        rail = item["name"].removeprefix("drop/")
        if rail not in RAILS:
            continue
        found = ITEM.match(item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not found:
            raise Missing(f"{path}: the item {item['name']} gives no drop ({item.get('text', '')!r})")
        rails[rail] = {"pct": float(found["pct"]), "mv": float(found["mv"]), "status": item["status"],
                       "where": f"{found['where']} ({float(found['x']):.1f}, {float(found['y']):.1f})"}
    if set(rails) != set(RAILS):
        raise Missing(f"{path}: drops given for {sorted(rails)}, not for {' and '.join(RAILS)}")
    power = {}
    for name in ("power_mw", "macro_power_mw"):
        value = report["figures"].get(name)
        if not isinstance(value, (int, float)):
            raise Missing(f"{path} gives no {name} figure")
        power[name] = float(value)
    notes = [note for name in ("power", "ir") for note in report["checks"].get(name, {}).get("notes", [])]

    # Without the partition's own run beside it, the top counts each partition
    # with its Liberty view's power, which is nearly none.
    partition = None
    if level == "binner":
        found = [re.search(r"each binner_partition counts with the ([-+0-9.eE]+) mW of its own run", note)
                 for note in notes]
        found = [match for match in found if match]
        if not found:
            raise Missing(f"{path}: the top's power does not count the partitions with their own run's power")
        partition = float(found[0][1])
    return {"share": float(share), "rails": rails, "power": power["power_mw"], "macro": power["macro_power_mw"],
            "status": check.get("status", "none"), "notes": notes, "partition": partition}


def commit_of(given):
    if given:
        return given, False
    try:
        head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "HEAD"], check=True, capture_output=True,
                              text=True).stdout.strip()
        changed = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                                 check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise Missing(f"the build's commit is not given and git cannot tell it ({error})")
    local = [line for line in changed.splitlines() if not line.endswith("doc/exit-report.rst")]
    return head, bool(local)


def paragraph(text):
    return textwrap.wrap(text, width=78, break_long_words=False, break_on_hyphens=False) + [""]


def table(title, header, rows):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + list(rows):
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def body(marks, build_name, commit, local, library, mix, levels, macro_mw, kit_folder, grade):
    short = commit[:7]
    source = f"commit {short}" + (" with local changes" if local else "")
    lines = []
    first, second = LEVELS
    opening = (f"The tables below come from the build of {source} (``{commit}``), read from the folder "
               f"``{build_name}`` by ``checks/exit_report.py``. The sign-off run of ``{first}{grade}`` ended in "
               f"SIGNOFF {levels[first]['verdict']}, and that of ``{second}{grade}`` in SIGNOFF "
               f"{levels[second]['verdict']}.")
    partial = [f"{', '.join(levels[level]['run'])} at ``{level}``" for level in LEVELS if levels[level]["not_run"]]
    if partial:
        opening += f" The runs were partial, and only these checks ran: {' and '.join(partial)}."
    lines += paragraph(opening)
    lines += ["Library set", marks * len("Library set"), ""]
    lines += paragraph(f"The technology set-up builds the ASAP7 views in ``{kit_folder}`` without the SLVT implant, "
                       "and leaves out the SRAM-Vt flavour and the multi-bit flip-flop placeholders as well.")
    lines += table("Files written by the technology set-up", ["Folder or file", "Files", "Contents"], library["files"])
    lines += table("Corners", ["Corner", "Used as", "Supply", "Temperature", "Cell Liberty files"],
                   library["corners"])
    lines += paragraph("The SRAM macros have one typical view each (" + "; ".join(library["macros"]) +
                       "), which every corner uses.")
    lines += table("Cells by flavour", ["Flavour", "Cells in the LEF", "Cells with timing, each corner", "In the set"],
                   library["cells"])
    lines += paragraph("The cell LEF of each flavour also holds the tap, fill and decap cells, which have no "
                       "timing. The SLVT count is that of the installed kit's SLVT LEF.")
    lines += table("Cells barred from use", ["Pattern", "Barred in", "Kit cells matched", "Reason"],
                   library["barred"])
    lines += ["Vt mix", marks * len("Vt mix"), ""]
    lines += paragraph(f"RVT must be at least {MIN_RVT_PCT:.0f}% of the standard cells at each level, and no SLVT "
                       "cell may appear. Tap, fill and decap cells, macros and the hardened partitions are not "
                       "counted. The final netlist is the one that the sign-off run wrote from the routed layout.")
    for level in LEVELS:
        lines += table(f"``{level}``", ["Stage", "Standard cells", "RVT", "LVT", "SLVT", "Other", "RVT share",
                                        f"{MIN_RVT_PCT:.0f}% floor", "Tap, fill, decap"], mix[level])
    lines += ["Static IR drop", marks * len("Static IR drop"), ""]
    lines += paragraph(f"The static drop of {TOTAL_IR_PCT:.0f}% on each rail is shared between the levels, "
                       "because their drops add. Each figure is the sign-off run's worst drop on the rail at the "
                       "power of the workload. The SRAM power comes from their typical-only Liberty views on the "
                       f"workload together with the stated {macro_mw[0]} mW for each fakeram_256x128 and "
                       f"{macro_mw[1]} mW for each fakeregfile_128x64, so every drop here is an estimate.")
    rows = []
    for level in LEVELS:
        entry = levels[level]["ir"]
        for rail in RAILS:
            drop = entry["rails"][rail]
            rows.append((f"``{level}``", rail, f"{drop['pct']:.3f}%", f"{drop['mv']:.2f}", f"{entry['share']:.1f}%",
                         "met" if drop["pct"] <= entry["share"] else "missed", drop["where"]))
    lines += table("Drop at each level", ["Level", "Rail", "Drop", "Drop (mV)", "Share", "Result",
                                          "Worst point (um)"], rows)
    sums = []
    for rail in RAILS:
        total = sum(levels[level]["ir"]["rails"][rail]["pct"] for level in LEVELS)
        sums.append((rail, " + ".join(f"{levels[level]['ir']['rails'][rail]['pct']:.3f}%" for level in LEVELS),
                     f"{total:.3f}%", f"{TOTAL_IR_PCT:.1f}%", "met" if total <= TOTAL_IR_PCT else "missed"))
    worst = sum(max(drop["pct"] for drop in levels[level]["ir"]["rails"].values()) for level in LEVELS)
    sums.append(("worst rail of each level", " + ".join(
        f"{max(drop['pct'] for drop in levels[level]['ir']['rails'].values()):.3f}%" for level in LEVELS),
        f"{worst:.3f}%", f"{TOTAL_IR_PCT:.1f}%", "met" if worst <= TOTAL_IR_PCT else "missed"))
    lines += table("Drop of both levels together", ["Rail", "Partition + top", "Sum", "Limit", "Result"], sums)
    power = " and ".join(f"{levels[level]['ir']['power']:.1f} mW at ``{level}`` ({levels[level]['ir']['macro']:.1f} mW "
                         "in macros)" for level in LEVELS)
    lines += paragraph(f"The workload power that the drops rest on is {power}. At the top the eight partitions "
                       f"count as macros, each with the {levels['binner']['ir']['partition']:.1f} mW of its own "
                       "run. The sign-off runs noted this on power and drop:")
    for level in LEVELS:
        for note in levels[level]["ir"]["notes"]:
            lines += textwrap.wrap(f"* ``{level}``: {note}", width=78, subsequent_indent="  ",
                                   break_long_words=False, break_on_hyphens=False)
    lines += [""]
    return lines


HEADER = ".. Written by checks/exit_report.py from a build folder and its sign-off reports. Do not edit."
GRADE_BEGIN = ".. The 900 MHz grade's section, from the grade's own build folder, follows."
GRADE_TITLE = "Release 1.4: 900 MHz grade with SRAM clock gating and planned hold repair"


def write(out, lines):
    text = "\n".join(lines).rstrip() + "\n"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)


def write_base(out, *args):
    # The grade's section, written from another build, is kept.
    kept = []
    if out.is_file():
        text = out.read_text().splitlines()
        if GRADE_BEGIN in text:
            kept = [""] + text[text.index(GRADE_BEGIN):]
    write(out, [HEADER, "", "Exit report", "===========", ""] + body("-", *args) + kept)


def write_grade(out, *args):
    if not out.is_file():
        raise Missing(f"{out} is missing, so the grade's section has no report to join")
    text = out.read_text().splitlines()
    if GRADE_BEGIN in text:
        text = text[:text.index(GRADE_BEGIN)]
    section = [GRADE_BEGIN, "", GRADE_TITLE, "-" * len(GRADE_TITLE), ""]
    section += paragraph("Release 1.4 is the function of release 1.1 at 900 MHz, built in a folder of its own and "
                         "signed off as binner_partition_900 and binner_900, with a clock gate in front of every "
                         "SRAM clock pin (since release 1.3) and a hold repair with the kit's delay cells on the "
                         "timing as sign-off reads it, kept to the endpoints that miss its margin. It replaces release 1.3, whose "
                         "tables are in this report at commit ebe0e9a, as release 1.2's are at commit c307360. The "
                         "power and the drops rest on the kit's SRAM views, which bill an idle clock edge like an "
                         "access, so the saving that the gates give is an estimate. Its tables follow.")
    while text and not text[-1].strip():
        text.pop()
    write(out, text + [""] + section + body("~", *args))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build", help="build folder")
    parser.add_argument("--out", default="doc/exit-report.rst")
    parser.add_argument("--commit", help="commit of the checkout that made the build (default: HEAD)")
    parser.add_argument("--partition-run", help="sign-off folder of binner_partition (default BUILD/signoff/binner_partition)")
    parser.add_argument("--top-run", help="sign-off folder of binner (default BUILD/signoff/binner)")
    parser.add_argument("--top-synth", help="the top's synthesized netlist (default BUILD/synth/binner/synth.v)")
    parser.add_argument("--grade", default="", help="'_900' writes the 900 MHz grade's section from the grade's "
                        "build folder into the report, keeping the rest")
    args = parser.parse_args()
    build = Path(args.build)
    runs = {"binner_partition": Path(args.partition_run or build / "signoff" / "binner_partition"),
            "binner": Path(args.top_run or build / "signoff" / "binner")}
    out = Path(args.out)
    try:
        commit, local = commit_of(args.commit)
        library = library_set(build)
        mix = vt_mix(build, runs, Path(args.top_synth or build / "synth" / "binner" / "synth.v"))
        levels = {}
        for level in LEVELS:
            report = signoff_run(runs[level])
            levels[level] = {"verdict": report["verdict"], "not_run": report.get("not_run") or [],
                             "run": sorted(report["checks"]),
                             "ir": ir_drop(level, report, runs[level] / "report.json", args.grade)}
        limits = tomllib.loads(need(ROOT / "signoff" / f"binner_partition{args.grade}.limits.toml").read_text())
        macro_mw = [str(float(limits["power"]["macro_mw"][name])) for name in ("fakeram_256x128", "fakeregfile_128x64")]
        arguments = (args.build, commit, local, library, mix, levels, macro_mw, str(build / "kit"), args.grade)
        if args.grade:
            write_grade(out, *arguments)
        else:
            write_base(out, *arguments)
    except (Missing, json.JSONDecodeError, tomllib.TOMLDecodeError, KeyError) as error:
        print(f"FAIL exit_report: {error}; nothing written")
        return 1
    print(f"exit_report: wrote {args.out} from {args.build} (commit {commit[:7]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
