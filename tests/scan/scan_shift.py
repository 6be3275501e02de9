"""Shift patterns through every scan chain of a netlist in the simulator and judge scan_out."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="models of the standard cells")
    parser.add_argument("--macros", nargs="+", required=True, help="models of the SRAM macros")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes -f, --top and plusargs")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    name = os.path.splitext(os.path.basename(args.netlist))[0]
    chains = json.load(open(args.chains))["chains"]
    if len(chains) != 8:
        sys.exit(f"scan shift: {args.chains} describes {len(chains)} chains, not 8")

    # Every flop of a chain must be in the netlist, and each SDFH flop, which has QN alone, is one
    # inverting stage.
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+\\?(\S+)\s*\(", open(args.netlist).read(), re.MULTILINE):
        cells[match.group(2)] = match.group(1)
    for chain in chains:
        missing = [flop for flop in chain["flops"] if flop not in cells]
        if missing or len(chain["flops"]) != chain["length"]:
            sys.exit(f"scan shift: chain {chain['chain']} of the description does not match {args.netlist} "
                     f"({len(missing)} flops missing, first {missing[:1]})")
        inverting = sum(cells[flop].startswith("SDFH") for flop in chain["flops"])
        if inverting != chain["inverting_stages"]:
            sys.exit(f"scan shift: chain {chain['chain']} has {inverting} SDFH flops, the description "
                     f"{chain['inverting_stages']} inverting stages")

    chained = {flop for chain in chains for flop in chain["flops"]}
    unchained = sorted(name for name, cell in cells.items() if cell.startswith(("SDF", "DFF")) and name not in chained)
    if unchained:
        sys.exit(f"scan shift: {len(unchained)} flops of {args.netlist} are on no chain, first {unchained[0]}")

    files = args.cells + args.macros + [args.netlist, os.path.join(HERE, "scan_tb.sv")]
    file_list = os.path.join(args.work, name + ".f")
    open(file_list, "w").write("\n".join(files) + "\n")

    plusargs = []
    for chain in chains:
        plusargs += [f"+length{chain['chain']}={chain['length']}",
                     f"+inverting{chain['chain']}={chain['inverting_stages']}"]

    log = os.path.join(args.work, name + ".log")
    command = shlex.split(args.simulator) + ["-f", file_list, "--top", "scan_tb"] + plusargs
    with open(log, "w") as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT)

    text = open(log).read()
    for line in text.splitlines():
        if re.match(r"chain \d: (pass|FAIL),", line):
            print(f"{name}: {line}")
    passed = status == 0 and "SCAN SHIFT PASS" in text
    print(f"{name}: scan shift {'pass' if passed else 'FAIL'} (log {log})")
    if not passed and not re.search(r"chain \d: (pass|FAIL),", text):
        print("\n".join(text.splitlines()[-15:]))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
