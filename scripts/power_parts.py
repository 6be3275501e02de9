#!/usr/bin/env python3
# standard-cell power of the sign-off's workload in parts

import argparse
import collections
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = [
    ("clock_tree", "clock tree buffers"),
    ("clock_gates", "clock gates"),
    ("registers", "registers"),
    ("hold_buffers", "hold buffers"),
    ("other_buffers", "other buffers"),
    ("other_logic", "other logic"),
]
ROWS = PARTS + [("leakage", "leakage"), ("standard_cells", "standard cells"),
                ("sram_liberty", "SRAM macros, Liberty"), ("sram_figure", "SRAM macros, specification"),
                ("total", "sign-off total")]
CSV_COLUMNS = ["part", "cells", "internal_mw", "switching_mw", "leakage_mw", "power_mw"]

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STANDARD = re.compile(r"_ASAP7_75t_(L|SL|R)$")
REGISTER = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
HOLD = re.compile(r"^hold\d+$")

# pins through which the clock tree is traced
THROUGH = {"buffer": ("A", "Y"), "inverter": ("A", "Y"), "gate": ("CLK", "GCLK")}

# a sum of some 190,000 rows printed to six digits, against the sign-off's own total
TOLERANCE_MW = 0.005


def fail(message):
    print(f"FAIL power parts: {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error.strerror}")


def read_table(path):
    rows = {}
    lines = read_text(path, "power table").splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    index = [header.index(column) for column in COLUMNS]

    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            instance, cell = fields[index[0]], fields[index[1]]
            internal, switching, leakage, total = (float(fields[i]) for i in index[2:])
        except ValueError:
            fail(f"{path} line {number} cannot be read: {line[:120]!r}")
        if not instance or not cell:
            fail(f"{path} line {number} has no instance or cell")
        if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-15:
            fail(f"{path} line {number}: internal, switching and leakage do not add up to the total")
        if instance in rows:
            fail(f"{path} line {number} repeats instance {instance}")
        rows[instance] = (cell, internal, switching, leakage)
    return rows


def read_def(path):
    """Cells of the components, and the instance pins and ports of each net."""
    cells = {}
    nets = collections.defaultdict(list)
    section = None
    name = None
    collecting = False
    for line in read_text(path, "DEF").splitlines():
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("NETS"):
            section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue

        stripped = line.lstrip()
        if section == "components" and stripped.startswith("- "):
            fields = stripped.split()
            cells[fields[1].replace("\\", "")] = fields[2]
        elif section == "nets":
            if stripped.startswith("- "):
                _, name, *rest = stripped.split(None, 2)
                name = name.replace("\\", "")
                stripped = rest[0] if rest else ""
                collecting = True
            if not collecting:
                continue
            end = re.search(r"(^|\s)[+;]", stripped)
            if end:
                stripped = stripped[:end.start()]
                collecting = False
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                nets[name].append((instance.replace("\\", ""), pin))
    if not cells:
        fail(f"{path} has no components")
    return cells, nets


def read_netlist(path):
    """The same from a flat structural netlist, with ports as ("PIN", name)."""
    text = read_text(path, "netlist")
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    cells = {}
    nets = collections.defaultdict(list)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path} has no module")
    body = module.group(1)
    for port in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]+\]\s*)?(" + identifier + r")\s*;", body, re.M):
        name = port.lstrip("\\")
        nets[name].append(("PIN", name))
    instance = re.compile(r"^\s*(" + identifier + r")\s+(" + identifier + r")\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in instance.findall(body):
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(" + identifier + r"(?:\s*\[\d+\])?)\s*\)", connections):
            nets[net.lstrip("\\").replace(" ", "")].append((name, pin))
    if not cells:
        fail(f"{path} has no instances")
    return cells, nets


def clock_ports(path):
    ports = re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?\s*([^\]\}\s]+)", read_text(path, "constraints"), re.M)
    if not ports:
        fail(f"{path} creates no clock on a port")
    return ports


def kind(cell):
    for role, pattern in (("physical", PHYSICAL), ("gate", CLOCK_GATE), ("register", REGISTER),
                          ("buffer", BUFFER), ("inverter", INVERTER)):
        if pattern.match(cell):
            return role
    return "logic"


def clock_tree(cells, nets, ports):
    """Buffers and inverters reached from the clock ports through buffers, inverters and clock gates."""
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net
    tree = set()
    queue = []
    for port in ports:
        if ("PIN", port) not in net_of:
            fail(f"clock port {port} is not in the layout")
        queue.append(net_of[("PIN", port)])
    seen = set(queue)
    while queue:
        net = queue.pop()
        for instance, pin in nets[net]:
            if instance == "PIN" or instance not in cells:
                continue
            role = kind(cells[instance])
            if role not in THROUGH or pin != THROUGH[role][0]:
                continue
            if role != "gate":
                tree.add(instance)
            following = net_of.get((instance, THROUGH[role][1]))
            if following and following not in seen:
                seen.add(following)
                queue.append(following)
    return tree


def macro_figures(path):
    """The milliwatts that the sign-off adds for each macro, from its configuration and includes."""
    figures = {}
    pending = [Path(path)]
    while pending:
        config = pending.pop()
        try:
            with open(config, "rb") as stream:
                data = tomllib.load(stream)
        except OSError as error:
            fail(f"cannot read the sign-off configuration {config}: {error.strerror}")
        except tomllib.TOMLDecodeError as error:
            fail(f"{config}: {error}")
        figures.update(data.get("power", {}).get("macro_mw", {}))
        include = data.get("include", [])
        pending += [Path(name) for name in ([include] if isinstance(include, str) else include)]
    return figures


def sign_off_figures(path):
    try:
        figures = json.loads(read_text(path, "sign-off report"))["figures"]
        return figures["power_mw"], figures.get("macro_power_mw")
    except (ValueError, KeyError, TypeError):
        fail(f"{path} has no figure power_mw")


def parts(table, tree, figures, total_mw):
    """Cells, internal, switching and leakage milliwatts and the power of each row."""
    sums = {key: [0, 0.0, 0.0, 0.0] for key, _ in ROWS}
    for instance, (cell, internal, switching, leakage) in table.items():
        if cell in figures:
            key = "sram_liberty"
        elif not STANDARD.search(cell):
            fail(f"{instance} is a {cell}, neither a standard cell nor a macro with a figure")
        elif kind(cell) == "physical":
            if internal or switching or leakage:
                fail(f"{instance} ({cell}) draws power")
            continue
        elif kind(cell) == "gate":
            key = "clock_gates"
        elif kind(cell) == "register":
            key = "registers"
        elif instance in tree:
            key = "clock_tree"
        elif HOLD.match(instance):
            key = "hold_buffers"
        elif kind(cell) == "buffer":
            key = "other_buffers"
        else:
            key = "other_logic"
        for part in [key] if key == "sram_liberty" else [key, "standard_cells"]:
            sums[part][0] += 1
            sums[part][1] += internal * 1e3
            sums[part][2] += switching * 1e3
            sums[part][3] += leakage * 1e3

    # Leakage is a part of its own. A register's row holds the internal power of its own clock pin,
    # since the table has one figure for each instance, while the charge of that pin's capacitance is
    # switching power of the clock net and stays in the clock tree's row.
    result = {key: (cells, internal, switching, 0.0, internal + switching)
              for key, (cells, internal, switching, _) in sums.items() if key in dict(PARTS)}
    standard = sums["standard_cells"]
    result["leakage"] = (standard[0], 0.0, 0.0, standard[3], standard[3])
    result["standard_cells"] = tuple(standard) + (sum(standard[1:]),)
    sram = sums["sram_liberty"]
    result["sram_liberty"] = tuple(sram) + (sum(sram[1:]),)
    figure_mw = sum(figures[cell] for cell, *_ in table.values() if cell in figures)
    result["sram_figure"] = (sram[0], 0.0, 0.0, 0.0, figure_mw)
    result["total"] = (standard[0] + sram[0], 0.0, 0.0, 0.0, total_mw)
    return result


def read_parts(path):
    lines = read_text(path, "parts table").splitlines()
    reader = csv.DictReader(lines)
    missing = [column for column in CSV_COLUMNS if column not in (reader.fieldnames or [])]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    result = {}
    for number, row in enumerate(reader, start=2):
        try:
            result[row["part"]] = (int(row["cells"]),) + tuple(float(row[column]) for column in CSV_COLUMNS[2:])
        except (TypeError, ValueError):
            fail(f"{path} line {number} cannot be read: {lines[number - 1][:120]!r}")
    absent = [key for key, _ in ROWS if key not in result]
    if absent:
        fail(f"{path} has no part {', '.join(absent)}")
    return result


def print_parts(result):
    print(f"{'part':28s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'mW':>8s}")
    for key, label in ROWS:
        cells, internal, switching, leakage, total = result[key]
        columns = [f"{internal:9.2f}", f"{switching:9.2f}", f"{leakage:8.2f}"]
        if key in dict(PARTS):
            columns[2] = " " * 8
        elif key == "leakage":
            columns[:2] = [" " * 9] * 2
        elif key in ("sram_figure", "total"):
            columns = [" " * 9, " " * 9, " " * 8]
        print(f"{label:28s} {cells:7d} {' '.join(columns)} {total:8.2f}")


def print_comparison(before, after):
    print(f"{'':28s} {'before':>7s} {'after':>7s} {'before':>8s} {'after':>8s} {'change':>8s}")
    print(f"{'part':28s} {'cells':>7s} {'cells':>7s} {'mW':>8s} {'mW':>8s} {'mW':>8s}")
    for key, label in ROWS:
        change = round(after[key][4] - before[key][4], 2) + 0.0
        print(f"{label:28s} {before[key][0]:7d} {after[key][0]:7d} {before[key][4]:8.2f} {after[key][4]:8.2f} {change:+8.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="build/signoff/sulafat_comp/power/instances.tsv",
                        help="the sign-off's per-instance power table")
    parser.add_argument("--report", help="the sign-off's report.json (default: beside the table's folder)")
    layout = parser.add_mutually_exclusive_group()
    layout.add_argument("--def", dest="def_file", default="build/flow/finish.def", help="the routed DEF")
    layout.add_argument("--netlist", help="the routed netlist, read instead of the DEF")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="constraints that create the clocks")
    parser.add_argument("--config", default="signoff/sulafat_comp.toml", help="the sign-off's configuration")
    parser.add_argument("--csv", help="write the parts to this file")
    parser.add_argument("--against", help="parts written by --csv before, shown beside these")
    parser.add_argument("--max-standard-cell-mw", type=float, default=17.5, help="release target")
    args = parser.parse_args()

    table = read_table(args.table)
    report = args.report or str(Path(args.table).resolve().parent.parent / "report.json")
    total_mw, macro_mw = sign_off_figures(report)
    figures = macro_figures(args.config)
    cells, nets = read_netlist(args.netlist) if args.netlist else read_def(args.def_file)
    layout_name = args.netlist or args.def_file

    # both ways, so that the table and the layout are of one run
    absent = [instance for instance in table if instance not in cells]
    if absent:
        fail(f"instances of the table missing from {layout_name}: {len(absent)} ({', '.join(absent[:3])})")
    extra = [instance for instance in cells if instance not in table]
    if extra:
        fail(f"instances of {layout_name} missing from the table: {len(extra)} ({', '.join(extra[:3])})")
    changed = [instance for instance, row in table.items() if row[0] != cells[instance]]
    if changed:
        fail(f"instances with another cell in {layout_name}: {len(changed)} ({', '.join(changed[:3])})")

    tree = clock_tree(cells, nets, clock_ports(args.sdc))
    result = parts(table, tree, figures, total_mw)
    figure_mw = result["sram_figure"][4]

    # the parts against the sign-off's own figures
    standard = sum(result[key][4] for key, _ in PARTS) + result["leakage"][4]
    expected = total_mw - result["sram_liberty"][4] - figure_mw
    if abs(standard - expected) > TOLERANCE_MW:
        fail(f"the parts add up to {standard:.4f} mW, the sign-off's total less the macros is {expected:.4f} mW")
    if macro_mw is not None and abs(result["sram_liberty"][4] + figure_mw - macro_mw) > TOLERANCE_MW:
        fail(f"the macros draw {result['sram_liberty'][4] + figure_mw:.4f} mW here, {macro_mw:.4f} mW in {report}")

    if args.against:
        print_comparison(read_parts(args.against), result)
    else:
        print_parts(result)

    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(CSV_COLUMNS)
            for key, _ in ROWS:
                cells_count, internal, switching, leakage, total = result[key]
                writer.writerow([key, cells_count] + [f"{value:.6f}" for value in (internal, switching, leakage, total)])

    verdict = "PASS" if standard <= args.max_standard_cell_mw else "FAIL"
    print(f"{verdict} standard-cell power {standard:.2f} mW, target at most {args.max_standard_cell_mw:g} mW")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
