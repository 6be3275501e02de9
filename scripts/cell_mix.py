#!/usr/bin/env python3
"""Cells by unit and by threshold voltage, from a flat netlist or a DEF."""
import collections
import re
import sys

path = sys.argv[1]
text = open(path).read()
if path.endswith(".def"):
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M)
else:
    cells = [(name, master) for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
             if master not in ("module", "input", "output", "wire", "assign")]

units = collections.Counter()
vt = collections.Counter()
for name, master in cells:
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    unit = name.lstrip("\\").split(".")[0] if "." in name else "(top)"
    units[unit] += 1
    vt["macro" if master.startswith("fakeram") else master.rsplit("_", 1)[-1]] += 1

total = sum(units.values())
print(f"{'unit':24} {'cells':>8}")
for unit, count in sorted(units.items(), key=lambda item: -item[1]):
    print(f"{unit:24} {count:8}")
print(f"{'total':24} {total:8}")
standard = vt["L"] + vt["SL"]
print(f"LVT {vt['L']}, SLVT {vt['SL']} ({100.0 * vt['SL'] / max(standard, 1):.1f}% of standard cells), macros {vt['macro']}")
