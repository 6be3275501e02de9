#!/usr/bin/env python3
# The block's SPEF read under an instance path gives each port net to the hierarchical net inside the
# instance, while the timer looks a driver's parasitics up on the top net above it, so the wires from
# a pin to its port buffer drop out of a flat pair. Each link between the two instances is written
# here as one top-level net, the driver's port net and the receiver's joined at the abutted pins, and
# each shared clock as one net whose branches meet at the pair's clock port. Coupling capacitance is
# counted to ground.

import argparse
import re
import sys


def read_spef(path):
    names = {}
    nets = {}
    units = []
    with open(path) as spef:
        lines = spef.read().splitlines()
    index = 0
    section = None
    current = None
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line:
            continue
        if line.startswith(("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")):
            units.append(line)
            continue
        if line == "*NAME_MAP":
            section = "map"
            continue
        if line.startswith("*D_NET"):
            fields = line.split()
            name = names.get(fields[1], fields[1])
            current = {"name": name, "conn": [], "cap": [], "res": []}
            nets[name] = current
            section = "net"
            continue
        if section == "map" and line.startswith("*") and len(line.split()) == 2:
            key, value = line.split()
            names[key] = value
            continue
        if section == "map" and line.startswith("*"):
            section = None
        if current is None:
            continue
        if line in ("*CONN", "*CAP", "*RES"):
            section = line[1:].lower()
            continue
        if line == "*END":
            current = None
            section = None
            continue
        fields = line.split()
        if section == "conn":
            current["conn"].append(fields)
        elif section == "cap":
            current["cap"].append(fields[1:])
        elif section == "res":
            current["res"].append(fields[1:])
    return names, nets, units


def resolve(names, node):
    if node.startswith("*"):
        head, _, pin = node.partition(":")
        return names.get(head, head) + (":" + pin if pin else "")
    return node


def join_nets(names, parts, top_name, top_port):
    """parts: list of (instance, block net, block port); the block ports meet at one node."""
    joint = f"{top_name}:1" if top_port is None else top_port
    conn = []
    caps = {}
    res = []
    for number, (instance, net, port) in enumerate(parts):
        prefix = 1000 * (number + 1)

        def rename(node):
            node = resolve(names, node)
            if node == port:
                return joint
            base, _, suffix = node.partition(":")
            if base == net["name"] and suffix.isdigit():
                return f"{top_name}:{prefix + int(suffix)}"
            if ":" in node:
                return f"{instance}/{node}"
            raise ValueError(f"{net['name']}: node {node} is neither a pin, the port nor an inner node")

        for fields in net["conn"]:
            if fields[0] == "*I":
                conn.append(["*I", f"{instance}/{resolve(names, fields[1])}"] + fields[2:])
        for fields in net["cap"]:
            node = rename(fields[0])
            caps[node] = caps.get(node, 0.0) + float(fields[-1])
        for fields in net["res"]:
            res.append((rename(fields[0]), rename(fields[1]), float(fields[2])))
    if top_port is not None:
        conn.insert(0, ["*P", top_port, "I"])
    return conn, caps, res


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True, help="SPEF of the block")
    parser.add_argument("--links", required=True, help="lines of: top net, driving instance and port, receiving instance and port")
    parser.add_argument("--clocks", nargs="*", default=[], help="shared clock ports")
    parser.add_argument("--instances", nargs="*", default=[], help="instances that share the clocks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names, nets, units = read_spef(args.spef)
    entries = []
    with open(args.links) as links:
        for line in links:
            if not line.strip():
                continue
            top_name, driver_instance, driver_port, receiver_instance, receiver_port = line.split()
            parts = []
            for instance, port in ((driver_instance, driver_port), (receiver_instance, receiver_port)):
                if port not in nets:
                    sys.exit(f"link_spef: no net of port {port} in {args.spef}")
                parts.append((instance, nets[port], port))
            entries.append((top_name, join_nets(names, parts, top_name, None)))
    for clock in args.clocks:
        if clock not in nets:
            sys.exit(f"link_spef: no net of clock port {clock} in {args.spef}")
        parts = [(instance, nets[clock], clock) for instance in args.instances]
        entries.append((clock, join_nets(names, parts, clock, clock)))

    with open(args.out, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "sulafat_pair"\n*DATE ""\n*VENDOR ""\n')
        out.write('*PROGRAM "views/link_spef.py"\n*VERSION ""\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        out.write("\n".join(units) + "\n\n")
        for top_name, (conn, caps, res) in entries:
            out.write(f"*D_NET {top_name} {sum(caps.values()):.6g}\n*CONN\n")
            for fields in conn:
                out.write(" ".join(fields) + "\n")
            out.write("*CAP\n")
            for number, (node, value) in enumerate(caps.items(), 1):
                out.write(f"{number} {node} {value:.6g}\n")
            out.write("*RES\n")
            for number, (first, second, value) in enumerate(res, 1):
                out.write(f"{number} {first} {second} {value:.6g}\n")
            out.write("*END\n\n")
    print(f"link_spef: {len(entries)} nets in {args.out}")


if __name__ == "__main__":
    main()
