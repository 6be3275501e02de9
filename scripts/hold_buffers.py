# hold buffers by layout stage, and by what they feed on the routed netlist

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s+- (hold\d+) (\S+)")


def fail(message):
    print(f"FAIL hold buffers: {message}")
    sys.exit(1)


def count(path):
    cells = collections.Counter()
    try:
        with open(path) as database:
            for line in database:
                match = COMPONENT.match(line)
                if match:
                    cells[match.group(2)] += 1
                elif line.startswith("END COMPONENTS"):
                    return cells
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    fail(f"no end of the components in {path}")


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]*)\s*\)")
BUS_PIN = re.compile(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", re.DOTALL)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
SRAM = re.compile(r"^fakeram")
CLASSES = ("port", "scan", "sram", "data")


def classes(path):
    """Each hold buffer chain by what it joins: a port, a scan input (SI), an SRAM pin, or other data."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    body = re.search(r"\bmodule\s+sulafat_comp\b(.*?)\bendmodule\b", text, re.DOTALL)
    if not body:
        fail(f"no module sulafat_comp in {path}")
    ports = set()
    for declaration in re.finditer(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body.group(1), re.MULTILINE):
        ports.update(name.strip() for name in declaration.group(2).split(","))
    loads = collections.defaultdict(list)
    drives = {}
    driver_of = {}
    inputs = {}
    cells = {}
    for match in INSTANCE.finditer(body.group(1)):
        cell, name = match.group(1), match.group(2).strip()
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        cells[name] = cell
        for pin, net in PIN.findall(match.group(3)):
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drives[name] = net
                driver_of[net] = name
            else:
                loads[net].append((name, pin))
                if pin == "A":
                    inputs[name] = net
        for pin, nets in BUS_PIN.findall(match.group(3)):
            for net in nets.split(","):
                loads[net.strip()].append((name, pin))
    if not cells:
        fail(f"no cells read from {path}")

    def feeds(name, seen):
        found = set()
        net = drives.get(name)
        if net is None:
            fail(f"{name} drives nothing in {path}")
        if net.split("[")[0] in ports or net in ports:
            found.add("port")
        for load, pin in loads[net]:
            if load.startswith("hold") and load not in seen:
                seen.add(load)
                found |= feeds(load, seen)
            elif pin == "SI":
                found.add("scan")
            elif SRAM.match(cells[load]):
                found.add("sram")
            elif load.startswith("port_buffer") or load.startswith("output"):
                found.add("port")
            else:
                found.add("data")
        return found

    def from_port(name):
        for _ in range(64):
            net = inputs.get(name)
            if net is None or net in ports or net.split("[")[0] in ports:
                return net is not None
            name = driver_of.get(net, "")
            if not name.startswith("hold"):
                return name.startswith("port_buffer") or name.startswith("input")
        return False

    counts = collections.Counter()
    holds = [name for name in cells if re.match(r"^hold\d+$", name)]
    for name in holds:
        found = feeds(name, {name})
        if from_port(name):
            found.add("port")
        kind = next((kind for kind in CLASSES if kind in found), None)
        if kind is None:
            fail(f"{name} feeds no input in {path}")
        counts[kind] += 1
    return counts, len(holds)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--netlist", help="routed netlist whose hold buffers are sorted by what they feed")
    parser.add_argument("--max-hold-buffers", type=int, default=6985,
                        help="release target for the last stage given and the netlist")
    parser.add_argument("stages", nargs="*")
    args = parser.parse_args()
    if not args.stages and not args.netlist:
        parser.error("give stages, a netlist or both")

    totals = []
    before = 0
    if args.stages:
        print(f"{'stage':14s} {'added':>7s} {'total':>7s}  cells")
    for stage in args.stages:
        cells = count(f"{args.flow}/{stage}.def")
        total = sum(cells.values())
        mix = ", ".join(f"{number} {name}" for name, number in sorted(cells.items()))
        print(f"{stage:14s} {total - before:7d} {total:7d}  {mix}")
        before = total
    if args.stages:
        totals.append((args.stages[-1], before))
    if args.netlist:
        counts, total = classes(args.netlist)
        print(f"hold buffers of {args.netlist} by what they feed: " +
              ", ".join(f"{counts[kind]} {kind}" for kind in CLASSES) + f", {total} in all")
        totals.append((args.netlist, total))

    failed = False
    for name, total in totals:
        verdict = "PASS" if total <= args.max_hold_buffers else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} hold buffers in {name}: {total:,}, target at most {args.max_hold_buffers:,}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
