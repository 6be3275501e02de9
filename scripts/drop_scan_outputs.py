#!/usr/bin/env python3
"""Copy a layout netlist with the scan outputs turned into inner wires, for the equivalence check."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header_end = text.index(";")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end])
body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text[header_end:])
if "scan_out" in header or body == text[header_end:]:
    sys.exit(f"{source}: scan_out was not found as a port")
open(target, "w").write(header + body)
