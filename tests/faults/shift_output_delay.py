#!/usr/bin/env python3
"""Deliberate test bug: the first maximum output delay of an SDC made larger, in place."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True)
parser.add_argument("--ps", type=float, required=True)
args = parser.parse_args()

lines = open(args.sdc).read().split("\n")
for index, line in enumerate(lines):
    match = re.match(r"(set_output_delay .*-max )(-?[\d.]+)(.*)$", line)
    if match:
        value = float(match.group(2)) + args.ps
        lines[index] = f"{match.group(1)}{value:.3f}{match.group(3)}"
        open(args.sdc, "w").write("\n".join(lines))
        print(f"shift output delay: line {index + 1} now has -max {value:.3f}")
        sys.exit(0)
sys.exit(f"shift output delay: no maximum output delay in {args.sdc}")
