#!/usr/bin/env python3
"""Cells that an ECO taken from synthesis would change: the base synthesis against the patched one.

Usage: eco_cone.py BASE.v PATCHED.v [--list FILE]

Both netlists are flat gate-level Verilog of the same top. A net named by the design (a port, a
register output, a named wire) is its own label; a net that synthesis named (_1234_, or
\\u_unit._0408_) is labelled by its driver's master and pin and the labels of the driver's inputs,
so that a cell counts as unchanged where its master, its pins' connections and the whole cone of
logic ahead of it up to registers and ports are the same. Registers and other cells with design
names are matched by name, function and connections. Drive strength and threshold voltage flavour
are set aside, buffers and hold cells are taken as wires and a pair of synthesized inverters as
none, so that only a change of logic counts. The report gives the cells only in the base netlist
(an ECO taken from the patched synthesis removes them), those only in the patched one (it adds
them) and the number in common, in all and for each unit; a cell belongs to the unit that its own
name or its first output net names, else to the top. A netlist that can't be read, a line inside
a cell that isn't a pin, a loop of synthesized nets or a netlist without cells fails.
"""

import argparse
import hashlib
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\(\s*(.*?)\s*\)\s*,?\s*$")
END = re.compile(r"^\s*\);\s*$")
AUTO = re.compile(r"^(\\)?(\S+\.)?_\d+_$")
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
SIZE = re.compile(r"x\d+(p\d+)?_ASAP7_75t_[A-Z]+$")


def function(master):
    """The cell's function: its master without drive strength and threshold voltage flavour."""
    return SIZE.sub("", master)


def auto_name(name):
    return bool(AUTO.match(name.rstrip()))


def read_netlist(path):
    cells = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = (match.group(2).strip(), match.group(1), {})
                continue
            match = PIN.match(line)
            if match:
                current[2][match.group(1)] = match.group(2).strip()
                continue
            if END.match(line):
                name, master, pins = current
                if name in cells:
                    sys.exit(f"eco_cone: {path}:{number}: cell {name} twice")
                cells[name] = (master, pins)
                current = None
                continue
            sys.exit(f"eco_cone: {path}:{number}: unread line inside cell {current[0]}: {line.strip()}")
    if current is not None:
        sys.exit(f"eco_cone: {path}: cell {current[0]} not closed")
    if not cells:
        sys.exit(f"eco_cone: {path}: no cells")
    return cells


def signatures(cells):
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driver[net] = (name, pin)
    labels = {}

    def label(net):
        if not net or not auto_name(net) or net not in driver:
            return net
        if net in labels:
            if labels[net] is None:
                sys.exit(f"eco_cone: a loop of synthesized nets through {net}")
            return labels[net]
        labels[net] = None
        name, pin = driver[net]
        master, pins = cells[name]
        if not auto_name(name):
            labels[net] = hashlib.sha1(f"{name}/{pin}".encode()).hexdigest()
        elif function(master) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
            labels[net] = label(pins["A"])
        elif function(master) == "INV" and pins["A"] in driver \
                and function(cells[driver[pins["A"]][0]][0]) == "INV" and auto_name(driver[pins["A"]][0]):
            labels[net] = label(cells[driver[pins["A"]][0]][1]["A"])
        else:
            inputs = sorted((p, label(n)) for p, n in pins.items() if p not in OUTPUTS)
            text = f"{function(master)}/{pin}/{inputs}"
            labels[net] = hashlib.sha1(text.encode()).hexdigest()
        return labels[net]

    result = Counter()
    for name, (master, pins) in cells.items():
        connections = sorted((p, label(n)) for p, n in pins.items())
        key = (name if not auto_name(name) else "", function(master), str(connections), unit(name, pins))
        result[key] += 1
    return result


def unit(name, pins):
    """The unit of a cell: its own name's, else its first output net's, else the top."""
    for text in [name] + [net for pin, net in sorted(pins.items()) if pin in OUTPUTS]:
        text = text.lstrip("\\")
        if text.startswith("u_") and "." in text:
            return text.split(".")[0]
    return "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--list", help="write the differing cells here")
    args = parser.parse_args()
    sys.setrecursionlimit(1_000_000)
    base_cells = read_netlist(args.base)
    patched_cells = read_netlist(args.patched)
    base = signatures(base_cells)
    patched = signatures(patched_cells)
    removed = base - patched
    added = patched - base
    common = sum((base & patched).values())
    print(f"eco cone: base {sum(base.values())} cells, patched {sum(patched.values())} cells, "
          f"{common} in common")
    print(f"eco cone: {sum(removed.values())} cells only in the base (removed), "
          f"{sum(added.values())} only in the patched netlist (added)")
    units = sorted({key[3] for key in base} | {key[3] for key in patched})
    for name in units:
        counts = [sum(c for key, c in table.items() if key[3] == name)
                  for table in (base, patched, removed, added)]
        print(f"eco cone: unit {name}: base {counts[0]}, patched {counts[1]}, "
              f"removed {counts[2]}, added {counts[3]}")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("# side\tcount\tunit\tname\tfunction\n")
            for side, table in (("removed", removed), ("added", added)):
                for (name, master, _, where), count in sorted(table.items()):
                    handle.write(f"{side}\t{count}\t{where}\t{name or '-'}\t{master}\n")


if __name__ == "__main__":
    main()
