"""Write the scan chain description of the block from its netlist and the layout's chain list."""

import argparse
import json
import os
import re
import sys

# cells a scan or clock path may pass through: the pin it enters by and whether it inverts
BUFFERS = [(re.compile(r"^(BUF|HB)"), "A", 0),
           (re.compile(r"^(INV|CKINV)"), "A", 1)]
CLOCK_GATES = [(re.compile(r"^ICG"), "CLK", 0)]
SCAN_FLOPS = {"SDFH": ("QN", "SI", 1, "rise"), "SDFL": ("QN", "SI", 1, "fall")}


def fail(message):
    sys.exit(f"scan description: {message}")


def model_outputs(files):
    outputs = {}
    for path in files:
        text = open(path).read()
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            name = re.sub(r"_ASAP7_75t_[A-Z]+$", "", module.group(1))
            pins = set()
            for declaration in re.finditer(r"\boutput\b([^;()]*?)(?=[;)]|\binput\b|\boutput\b)", module.group(2)):
                words = re.sub(r"\[[^\]]*\]|\b(logic|wire|reg)\b", " ", declaration.group(1))
                pins.update(word for word in re.split(r"[\s,]+", words) if word)
            outputs[name] = pins
    if not outputs:
        fail("no cell models read")
    return outputs


def base_name(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, outputs):
    text = open(path).read()
    body = re.search(r"\bmodule\s+sulafat_comp\b(.*?)\bendmodule\b", text, re.DOTALL)
    if not body:
        fail(f"no module sulafat_comp in {path}")
    cells, pins, drivers = {}, {}, {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    for match in pattern.finditer(body.group(1)):
        cell, name = match.group(1), net_name(match.group(2))
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        cells[name] = cell
        connections = {pin: net_name(net) for pin, net in
                       re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3))}
        pins[name] = connections
        for pin, net in connections.items():
            if net and pin in outputs.get(base_name(cell), ()):
                if net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
    if not cells:
        fail(f"no instances in {path}")
    return cells, pins, drivers


def through(cell, rules):
    for pattern, pin, inverting in rules:
        if pattern.match(base_name(cell)):
            return pin, inverting
    return None


def scan_flop(cell):
    for prefix, entry in SCAN_FLOPS.items():
        if base_name(cell).startswith(prefix):
            return entry
    return None


def trace_back(net, stop, cells, pins, drivers, rules, what):
    """Walk from a net back through buffers and inverters; return the net or instance it stops at
    and the number of inversions passed."""
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            fail(f"{what}: loop at net {net}")
        seen.add(net)
        if net in stop:
            return net, None, inversions
        if net not in drivers:
            fail(f"{what}: net {net} has no driver and is no port")
        instance, pin = drivers[net]
        step = through(cells[instance], rules)
        if step is None:
            return net, instance, inversions
        inversions += step[1]
        net = pins[instance].get(step[0])
        if net is None:
            fail(f"{what}: {instance} has no {step[0]} connection")


def trace_chain(chain, cells, pins, drivers):
    """Scan-in to scan-out: each stage's instance, cell and the inversion of the value it passes on."""
    name = f"chain {chain['chain']}"
    stages = []
    net = chain["scan_out"]
    after = 0
    while True:
        net, instance, inversions = trace_back(net, {chain["scan_in"]}, cells, pins, drivers, BUFFERS, name)
        after += inversions
        if instance is None:
            break
        flop = scan_flop(cells[instance])
        if flop is None or drivers[net][1] != flop[0]:
            fail(f"{name}: {instance} ({cells[instance]}) drives the chain from no scan flop output")
        stages.append((instance, cells[instance], flop, after))
        if len(stages) > len(cells):
            fail(f"{name}: the chain does not end")
        net = pins[instance].get(flop[1])
        after = 0
    stages.reverse()
    # the value leaving scan-in passes the path before the first stage, then each stage and its path
    described = []
    parity = after
    for instance, cell, flop, path in stages:
        parity = (parity + flop[2] + path) % 2
        described.append((instance, cell, flop[3], parity))
    return described


def clock_edge(instance, cell, clock, cells, pins, drivers):
    net = pins[instance].get("CLK")
    if net is None:
        fail(f"{instance} has no clock connection")
    start, driver, inversions = trace_back(net, {clock}, cells, pins, drivers, BUFFERS + CLOCK_GATES,
                                           f"clock of {instance}")
    if driver is not None:
        fail(f"the clock of {instance} comes from {driver} ({cells[driver]}), not from the port {clock}")
    edge = scan_flop(cell)[3]
    if inversions % 2:
        edge = "fall" if edge == "rise" else "rise"
    return edge


def held_values(sdc, enable):
    pattern = r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]"
    values = [(port, value) for value, port in re.findall(pattern, open(sdc).read(), re.MULTILINE) if port != enable]
    if not values:
        fail(f"no port held by case analysis in {sdc}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the layout's chain list (JSON)")
    parser.add_argument("--shift-sdc", required=True, help="constraints of the shift mode, for its case values")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells and macros")
    parser.add_argument("--source", required=True, help="name of the layout database, for the first lines")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = json.load(open(args.chains))["chains"]
    cells, pins, drivers = read_netlist(args.netlist, model_outputs(args.models))

    lines = ["# sulafat_comp scan chains",
             "# written by views/scan_description.py (make views, copied to handoff/ by make release_views)",
             f"# from {os.path.basename(args.netlist)} and {os.path.basename(args.chains)} "
             f"of the layout database {os.path.basename(args.source)}",
             "design sulafat_comp",
             f"chains {len(chains)}"]
    enables = {(chain["enable"], chain["enable_level"]) for chain in chains}
    if len(enables) != 1:
        fail(f"the chains of {args.chains} have different scan enables {sorted(enables)}")
    enable, level = enables.pop()
    lines.append(f"enable {enable} {level}")
    for port, value in held_values(args.shift_sdc, enable):
        lines.append(f"hold {port} {value}")

    for chain in sorted(chains, key=lambda entry: entry["chain"]):
        stages = trace_chain(chain, cells, pins, drivers)
        order = [stage[0] for stage in stages]
        if order != chain["flops"] or len(order) != chain["length"]:
            first = next((index for index, (a, b) in enumerate(zip(order, chain["flops"])) if a != b),
                         min(len(order), len(chain["flops"])))
            fail(f"chain {chain['chain']}: the netlist's order differs from {args.chains} at stage {first + 1} "
                 f"({len(order)} stages traced, {len(chain['flops'])} listed)")
        edges = {clock_edge(instance, cell, chain["clock"], cells, pins, drivers) for instance, cell, _, _ in stages}
        if len(edges) != 1:
            fail(f"chain {chain['chain']}: its flops take both edges of {chain['clock']}")
        lines.append(f"chain {chain['chain']} {chain['scan_in']} {chain['scan_out']} {chain['clock']} "
                     f"{edges.pop()} {len(stages)}")
        for position, (instance, cell, _, inverted) in enumerate(stages, 1):
            lines.append(f"{position} {instance} {cell} {inverted}")
        lines.append(f"end {chain['chain']}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".new", "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(args.out + ".new", args.out)
    lengths = " ".join(str(len(chain["flops"])) for chain in chains)
    print(f"scan description: {args.out}, {len(chains)} chains of {lengths} stages")


if __name__ == "__main__":
    main()
