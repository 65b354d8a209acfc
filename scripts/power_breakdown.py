#!/usr/bin/env python3
"""Breakdown of a sign-off power run into groups, units, threshold flavors and SRAM clocks."""

import argparse
import csv
import json
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TOLERANCE_MW = 0.1
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PARTITION_NOTE = re.compile(r"each (\S+) counts with the ([0-9.]+) mW of its own run")


class BreakdownError(Exception):
    pass


def fail(text):
    raise BreakdownError(text)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# Sign-off run folder
def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    report = json.loads(path.read_text())
    power = report.get("checks", {}).get("power")
    if not power or "figures" not in power:
        fail(f"{path} has no power check with figures")
    figures = {name: entry["value"] for name, entry in power["figures"].items()}
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if figures.get(name) is None:
            fail(f"{path}: power figure {name} is missing")
    workload = None
    for item in power.get("items", []):
        match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item.get("text", ""))
        if item.get("name") == "total" and match:
            workload = match.groups()
    if workload is None:
        fail(f"{path}: the power check names no run, mode and corner")
    return {"top": report.get("top"), "name": report.get("name"), "figures": figures,
            "notes": power.get("notes", []), "workload": workload}


def read_instances(run):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number_, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number_}: {len(fields)} fields")
            where = f"{path}:{number_}"
            internal, switching, leakage, total = (number(value, where) for value in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{where}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                fail(f"{where}: {fields[0]} is listed twice")
            rows[fields[0]] = {"cell": fields[1], "internal": internal * 1e3, "switching": switching * 1e3,
                               "leakage": leakage * 1e3, "total": total * 1e3}
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(run, wanted):
    path = run / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"{path} is missing")
    found = {}
    with path.open() as script:
        for number_, line in enumerate(script, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number_}: unreadable activity line")
            name = match.group(1).replace("\\", "")
            if name in wanted:
                found[name] = (number(match.group(2), f"{path}:{number_}"), number(match.group(3), f"{path}:{number_}"))
    missing = sorted(set(wanted) - set(found))
    if missing:
        fail(f"{path} has no activity for {', '.join(missing[:5])}")
    return found


def read_macro_mw(config):
    """[power.macro_mw] of a sign-off configuration and the files it includes."""
    found = {}
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        if not path.is_file():
            fail(f"{path} is missing")
        data = tomllib.loads(path.read_text())
        found.update(data.get("power", {}).get("macro_mw", {}))
        include = data.get("include", [])
        # Included paths are relative to the project's root, one level above signoff/
        for name in [include] if isinstance(include, str) else include:
            pending.append(path.parent.parent / name)
    return found


# Per-cell pieces from the timer session
def read_cells(folder, run):
    cells_path = folder / "cells.tsv"
    loads_path = folder / "loads.tsv"
    if not cells_path.is_file() or not loads_path.is_file():
        folder.mkdir(parents=True, exist_ok=True)
        log = folder / "cells.log"
        with log.open("w") as output:
            result = subprocess.run(
                ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                 str(ROOT / "scripts" / "power_cells.tcl")],
                env={"PATH": "/usr/local/bin:/usr/bin:/bin", "POWER_DIR": str(run / "power"),
                     "CELLS_OUT": str(folder)},
                stdout=output, stderr=subprocess.STDOUT)
        if result.returncode != 0 or "CELLS FINISHED" not in log.read_text():
            fail(f"the timer session failed, see {log}")
    cells = {}
    with cells_path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "role", "clock", "internal_w", "clock_pin_internal_w", "rclk_internal_w"]:
            fail(f"{cells_path}: unexpected header {header}")
        for number_, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{cells_path}:{number_}: {len(fields)} fields")
            where = f"{cells_path}:{number_}"
            values = [number(value, where) * 1e3 if value else None for value in fields[4:]]
            cells[fields[0]] = {"cell": fields[1], "role": fields[2], "clock": fields[3], "internal": values[0],
                                "clock_pin": values[1], "rclk": values[2]}
    loads = {}
    with loads_path.open() as table:
        if table.readline().rstrip("\n") != "instance\tloads":
            fail(f"{loads_path}: unexpected header")
        for line in table:
            name, _, names = line.rstrip("\n").partition("\t")
            loads[name] = names.split()
    return cells, loads


# Grouping
def flavor(cell):
    match = re.search(r"_(R|L|SL)$", cell)
    return FLAVORS[match.group(1)] if match else None


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    return ".".join(parts[:2]) if parts[0] == "u_pipe" and len(parts) > 2 else parts[0]


def attribute(names, loads, cells):
    """Unit of each cell outside the hierarchy: the unit that most of its loads belong to."""
    units = {}

    def resolve(name, trail):
        if name in units:
            return units[name]
        role = cells[name]["role"] if name in cells else ""
        if name in cells and PHYSICAL.match(cells[name]["cell"]):
            units[name] = {"fillers, taps and decaps": 1}
            return units[name]
        if role in ("tree", "logic") and cells[name]["clock"]:
            units[name] = {f"clock tree {cells[name]['clock']}": 1}
            return units[name]
        counts = defaultdict(int)
        for load in loads.get(name, []):
            if load.startswith("port:"):
                counts["top ports"] += 1
            elif unit_of(load):
                counts[unit_of(load)] += 1
            elif load in cells and cells[load]["role"] == "partition":
                counts[load] += 1
            elif load not in trail:
                for unit, count in resolve(load, trail | {name}).items():
                    counts[unit] += count
        units[name] = dict(counts) if counts else {"unattributed": 1}
        return units[name]

    sys.setrecursionlimit(100000)
    chosen = {}
    for name in names:
        counts = resolve(name, frozenset())
        chosen[name] = max(sorted(counts), key=lambda unit: counts[unit])
    return chosen


def breakdown(run, partition_run, config, cells_folder):
    report = read_report(run)
    rows = read_instances(run)
    cells, loads = read_cells(cells_folder, run)
    macro_mw = read_macro_mw(config) if config else {}
    figures = report["figures"]

    # Same cells in the timer session and in the run's table
    if set(cells) != set(rows):
        extra = sorted(set(cells) ^ set(rows))[:5]
        fail(f"the timer session and instances.tsv differ in their cells, e.g. {', '.join(extra)}")
    for name, cell in cells.items():
        if cell["internal"] is not None and abs(cell["internal"] - rows[name]["internal"]) > 1e-9 + 1e-4 * rows[name]["internal"]:
            fail(f"{name}: internal power {cell['internal']:.6g} mW in the timer session against "
                 f"{rows[name]['internal']:.6g} mW in instances.tsv")

    # Partitions at their own run's figure
    partition = None
    if partition_run:
        partition = read_report(partition_run)
        partition["mw"] = partition["figures"]["power_mw"]
        for note in report["notes"]:
            match = PARTITION_NOTE.search(note)
            if match and match.group(1) == partition["top"] and abs(float(match.group(2)) - partition["mw"]) > 0.0005:
                fail(f"the run counts {match.group(1)} at {match.group(2)} mW, its own run gives {partition['mw']:.4f} mW")
    partitions = sorted(name for name, row in rows.items() if partition and row["cell"] == partition["top"])
    for name in partitions:
        if rows[name]["total"] != 0.0:
            fail(f"{name}: the top's table already counts {rows[name]['total']} mW for the partition")
        cells[name]["role"] = "partition"
    if any(PARTITION_NOTE.search(note) for note in report["notes"]) and not partitions:
        fail("the run counts partitions at their own run's figure, but no partition run matches them")

    macros = sorted(name for name, cell in cells.items() if cell["rclk"] is not None and name not in partitions)
    for name in macros:
        if rows[name]["cell"] not in macro_mw and macro_mw:
            fail(f"{name}: no assumed power for {rows[name]['cell']} under [power.macro_mw]")
    unknown = sorted({row["cell"] for name, row in rows.items()
                      if flavor(row["cell"]) is None and name not in macros and name not in partitions})
    if unknown:
        fail(f"cells that are neither standard cells, macros nor partitions: {', '.join(unknown)}")

    # Pieces of the total
    table_total = sum(row["total"] for row in rows.values())
    partition_total = len(partitions) * partition["mw"] if partitions else 0.0
    assumed = {name: macro_mw.get(rows[name]["cell"], 0.0) for name in macros}
    assumed_total = sum(assumed.values())
    total = table_total + partition_total + assumed_total
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"instances {table_total:.3f} + partitions {partition_total:.3f} + assumed macro power "
             f"{assumed_total:.3f} = {total:.3f} mW, sign-off gives {figures['power_mw']:.3f} mW")
    for kind in ("internal", "switching", "leakage"):
        table = sum(row[kind] for row in rows.values())
        if abs(table - figures[f"{kind}_power_mw"]) > TOLERANCE_MW:
            fail(f"{kind} power of the table {table:.3f} mW, sign-off gives {figures[f'{kind}_power_mw']:.3f} mW")

    # Groups
    groups = defaultdict(lambda: defaultdict(float))

    def add(group, internal=0.0, switching=0.0, leakage=0.0, count=0):
        groups[group]["internal"] += internal
        groups[group]["switching"] += switching
        groups[group]["leakage"] += leakage
        groups[group]["total"] += internal + switching + leakage
        groups[group]["cells"] += count

    for name, row in rows.items():
        role = cells[name]["role"]
        if name in partitions:
            add("partitions at their own run", internal=0.0, count=1)
            groups["partitions at their own run"]["total"] += partition["mw"]
        elif name in macros:
            pin = cells[name]["clock_pin"]
            add("SRAM macros, Liberty clock pins", internal=pin, count=1)
            add("SRAM macros, Liberty rest", row["internal"] - pin, row["switching"], row["leakage"])
            add("SRAM macros, assumed power", count=0)
            groups["SRAM macros, assumed power"]["total"] += assumed[name]
        elif PHYSICAL.match(row["cell"]):
            add("fillers, taps and decaps", row["internal"], row["switching"], row["leakage"], 1)
        elif role in ("tree", "logic") and cells[name]["clock"]:
            label = "clock tree buffers and inverters" if role == "tree" else "clock tree logic cells"
            add(label, row["internal"], row["switching"], row["leakage"], 1)
        elif role == "gate" and cells[name]["clock"]:
            add("clock gates", row["internal"], row["switching"], row["leakage"], 1)
        elif cells[name]["clock_pin"] is not None:
            pin = cells[name]["clock_pin"]
            add("register clock pins", internal=pin, count=1)
            add("registers, rest", row["internal"] - pin, row["switching"], row["leakage"])
        elif re.match(r"(BUF|INV|HB)", row["cell"]):
            add("combinational, buffers and inverters", row["internal"], row["switching"], row["leakage"], 1)
        else:
            add("combinational, logic", row["internal"], row["switching"], row["leakage"], 1)
    group_total = sum(group["total"] for group in groups.values())
    # The table's totals carry single-precision rounding against its three parts
    if abs(group_total - total) > 1e-3:
        fail(f"the groups add up to {group_total:.6f} mW, not {total:.6f} mW")

    # Units
    outside = [name for name in rows if unit_of(name) is None and name not in partitions]
    chosen = attribute(outside, loads, cells)
    units = defaultdict(lambda: defaultdict(float))
    for name, row in rows.items():
        unit = name if name in partitions else unit_of(name) or chosen[name]
        entry = units[unit]
        entry["cells"] += 1
        entry["liberty"] += row["total"]
        entry["assumed"] += assumed.get(name, 0.0)
        entry["partition"] += partition["mw"] if name in partitions else 0.0
        entry["total"] += row["total"] + assumed.get(name, 0.0) + (partition["mw"] if name in partitions else 0.0)
        if cells[name]["clock_pin"] is not None and name not in macros:
            entry["register clock pins"] += cells[name]["clock_pin"]
    unit_total = sum(entry["total"] for entry in units.values())
    if abs(unit_total - total) > 1e-3:
        fail(f"the units add up to {unit_total:.6f} mW, not {total:.6f} mW")

    # Leakage by flavor
    flavors = defaultdict(lambda: defaultdict(float))
    for name, row in rows.items():
        if name in partitions:
            continue
        key = "SRAM macros" if name in macros else flavor(row["cell"])
        flavors[key]["cells"] += 1
        flavors[key]["leakage"] += row["leakage"]
    if partitions:
        flavors["partitions at their own run"]["cells"] = len(partitions)
        flavors["partitions at their own run"]["leakage"] = len(partitions) * partition["figures"]["leakage_power_mw"]

    # SRAM clock pins against their enables
    wanted = [f"{name}.{pin}" for name in macros for pin in ("rclk", "wclk", "ren_in", "wen_in")]
    activity = read_activity(run, wanted)
    sram = []
    for name in macros:
        read_clock = cells[name]["rclk"]
        write_clock = cells[name]["clock_pin"] - read_clock
        read_duty = activity[f"{name}.ren_in"][1]
        write_duty = activity[f"{name}.wen_in"][1]
        remaining = read_clock * read_duty + write_clock * write_duty
        sram.append({"instance": name, "cell": rows[name]["cell"], "rclk_density": activity[f"{name}.rclk"][0],
                     "wclk_density": activity[f"{name}.wclk"][0], "ren_duty": read_duty, "wen_duty": write_duty,
                     "rclk_mw": read_clock, "wclk_mw": write_clock, "clock_pin_mw": cells[name]["clock_pin"],
                     "remaining_mw": remaining, "saving_mw": cells[name]["clock_pin"] - remaining})

    return {"report": report, "run": run, "rows": rows, "total": total, "table_total": table_total,
            "partition_total": partition_total, "partitions": partitions, "partition": partition,
            "assumed_total": assumed_total, "groups": groups, "units": units, "flavors": flavors, "sram": sram,
            "cells": cells}


# Output
def rst_table(header, lines):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(str(item).ljust(width) for item, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text) + "\n"


def mw(value):
    return f"{value:.3f}"


def write(result, out, title):
    report = result["report"]
    figures = report["figures"]
    total = result["total"]
    records = []
    text = [title, "=" * len(title), ""]
    workload, mode, corner = report["workload"]
    text.append(f"Sign-off run {result['run']} of {report['name']}, workload {workload}, mode {mode}, corner {corner}. "
                "Figures are in mW.\n")

    # Total
    pieces = [("instances of the top (instances.tsv)", result["table_total"]),
              (f"partitions, {len(result['partitions'])} at their own run's figure", result["partition_total"]),
              ("SRAM macros, assumed power ([power.macro_mw])", result["assumed_total"]),
              ("total", total), ("sign-off power_mw", figures["power_mw"])]
    text += ["Total", "-----", "", rst_table(["piece", "mW"], [(name, mw(value)) for name, value in pieces])]
    records += [("total", name, "mw", value) for name, value in pieces]
    kinds = [(kind, sum(row[kind] for row in result["rows"].values())) for kind in ("internal", "switching", "leakage")]
    text.append(rst_table(["power of the instances", "mW"], [(kind, mw(value)) for kind, value in kinds]))
    records += [("kind", kind, "mw", value) for kind, value in kinds]

    # Groups
    order = ["clock tree buffers and inverters", "clock tree logic cells", "clock gates", "register clock pins",
             "registers, rest", "combinational, buffers and inverters", "combinational, logic",
             "fillers, taps and decaps", "SRAM macros, Liberty clock pins", "SRAM macros, Liberty rest",
             "SRAM macros, assumed power", "partitions at their own run"]
    lines = []
    for name in order:
        if name not in result["groups"]:
            continue
        group = result["groups"][name]
        count = int(group["cells"]) if group["cells"] else ""
        lines.append((name, count, mw(group["internal"]), mw(group["switching"]), mw(group["leakage"]),
                      mw(group["total"]), f"{100 * group['total'] / total:.1f}"))
        records += [("group", name, key, group[key]) for key in ("cells", "internal", "switching", "leakage", "total")]
    clock = sum(result["groups"][name]["total"] for name in order[:4] if name in result["groups"])
    lines.append(("clock network (first four rows)", "", "", "", "", mw(clock), f"{100 * clock / total:.1f}"))
    records.append(("group", "clock network", "total", clock))
    text += ["Groups", "------", "",
             "Clock tree cells are found by tracing each SDC clock port forward in the layout database through "
             "buffers, inverters and clock gates. A register's clock pin part is its internal power with every "
             "other pin at zero density, from a timer session that reads the run's Liberty, database, parasitics "
             "and activity as its power.tcl does (scripts/power_cells.tcl). The same is done for the SRAM clock "
             "pins rclk and wclk.\n",
             rst_table(["group", "cells", "internal", "switching", "leakage", "total", "%"], lines)]
    own = [(name, mw(figures[key])) for name, key in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                                                     ("combinational", "combinational_power_mw"),
                                                     ("macro", "macro_power_mw")) if figures.get(key) is not None]
    if own:
        text += ["Sign-off's own groups, for comparison:\n", rst_table(["sign-off group", "mW"], own)]

    # Units
    lines = []
    for name, entry in sorted(result["units"].items(), key=lambda item: -item[1]["total"]):
        lines.append((name, int(entry["cells"]), mw(entry["liberty"]), mw(entry["assumed"]), mw(entry["partition"]),
                      mw(entry["total"]), f"{100 * entry['total'] / total:.1f}", mw(entry["register clock pins"])))
        records += [("unit", name, key, entry[key]) for key in ("cells", "liberty", "assumed", "partition", "total",
                                                                 "register clock pins")]
    text += ["Units", "-----", "",
             "A cell outside the hierarchy (repair, hold and I/O buffers, top-level glue) counts with the unit that "
             "most of its loads belong to, followed through other such cells. Clock tree cells keep a row for each "
             "clock. The register clock pins column is part of the Liberty column.\n",
             rst_table(["unit", "cells", "Liberty", "assumed", "partition", "total", "%", "register clock pins"], lines)]

    # Leakage
    lines = []
    for name in ("RVT", "LVT", "SLVT", "SRAM macros", "partitions at their own run"):
        if name in result["flavors"]:
            entry = result["flavors"][name]
            lines.append((name, int(entry["cells"]), f"{entry['leakage'] * 1e3:.3f}"))
            records += [("leakage", name, "cells", entry["cells"]), ("leakage", name, "uw", entry["leakage"] * 1e3)]
    text += ["Leakage by flavor", "-----------------", "",
             "Standard cells by their name's suffix (_R, _L, _SL), with fillers and taps among the cells. The "
             "partitions' row is their own run's leakage.\n",
             rst_table(["flavor", "cells", "leakage uW"], lines)]

    # SRAM clocks
    if result["sram"]:
        lines = []
        sums = defaultdict(float)
        for entry in result["sram"]:
            lines.append((entry["instance"], entry["cell"], f"{entry['ren_duty']:.3f}", f"{entry['wen_duty']:.3f}",
                          mw(entry["rclk_mw"]), mw(entry["wclk_mw"]), mw(entry["clock_pin_mw"]),
                          mw(entry["remaining_mw"]), mw(entry["saving_mw"])))
            for key in ("rclk_mw", "wclk_mw", "clock_pin_mw", "remaining_mw", "saving_mw"):
                sums[key] += entry[key]
            records += [("sram", entry["instance"], key, entry[key]) for key in
                        ("rclk_density", "wclk_density", "ren_duty", "wen_duty", "rclk_mw", "wclk_mw", "clock_pin_mw",
                         "remaining_mw", "saving_mw")]
        lines.append(("sum", "", "", "", mw(sums["rclk_mw"]), mw(sums["wclk_mw"]), mw(sums["clock_pin_mw"]),
                      mw(sums["remaining_mw"]), mw(sums["saving_mw"])))
        records += [("sram", "sum", key, value) for key, value in sums.items()]
        text += ["SRAM clock pins", "---------------", "",
                 "This is an estimate from duties. If rclk toggled only in cycles with ren_in high and wclk only in "
                 "cycles with wen_in high, each pin's power would scale with its enable's duty over the whole "
                 "workload. The gate cells that would do it, and any change of the enables' timing, are not counted.\n",
                 rst_table(["macro", "cell", "ren_in duty", "wen_in duty", "rclk", "wclk", "clock pins", "gated",
                            "saving"], lines)]

    out.with_suffix(".rst").write_text("\n".join(text))
    with out.with_suffix(".csv").open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["section", "item", "quantity", "value"])
        for section, item, quantity, value in records:
            writer.writerow([section, item, quantity, f"{value:.9g}" if isinstance(value, float) else value])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder of a top or a partition")
    parser.add_argument("--partition", type=Path, help="sign-off run folder of the partition")
    parser.add_argument("--config", type=Path, help="sign-off configuration with [power.macro_mw]")
    parser.add_argument("--cells", type=Path, required=True, help="folder of the timer session's tables")
    parser.add_argument("--out", type=Path, required=True, help="output name without suffix")
    parser.add_argument("--title", default="Power breakdown")
    args = parser.parse_args()
    try:
        result = breakdown(args.run, args.partition, args.config, args.cells)
        write(result, args.out, args.title)
    except BreakdownError as error:
        print(f"FAIL: {error}")
        return 1
    print(f"total {result['total']:.3f} mW, sign-off {result['report']['figures']['power_mw']:.3f} mW; "
          f"wrote {args.out.with_suffix('.rst')} and .csv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
