"""Deliberate test bug: tie the scan enable of one flop of a chain low in a netlist, in place."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    args = parser.parse_args()

    flops = json.load(open(args.chains))["chains"][args.chain]["flops"]
    flop = flops[len(flops) // 2]
    text = open(args.netlist).read()

    # An escaped name ends at a space, a plain one at the space or the bracket.
    name = re.escape("\\" + flop + " ") if re.search(r"[^\w]", flop) else re.escape(flop) + r"\b"
    instance = re.search(r"^\s*SDF\w+\s+" + name, text, re.MULTILINE)
    if not instance:
        sys.exit(f"cut scan enable: {flop} not found in {args.netlist}")
    end = text.index(");", instance.end())
    enable = re.compile(r"\.SE\(([^()]*)\)").search(text, instance.end(), end + 2)
    if not enable or enable.group(1).strip() in ("1'b0", "1'h0"):
        sys.exit(f"cut scan enable: {flop} has no scan enable to cut")

    text = text[:enable.start(1)] + "1'b0" + text[enable.end(1):]
    open(args.netlist, "w").write(text)
    print(f"chain {args.chain}: {flop} scan enable {enable.group(1).strip()} tied low")


if __name__ == "__main__":
    main()
