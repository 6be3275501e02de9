#!/usr/bin/env python3
"""Hold the routed and filled block to the targets that the placed block could not show."""
import argparse
import re
import sys

from check_floorplan import FREE_WIDTH, GROUP, check, failures, lef_sizes, read_def

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
# half widths of a plain wire and of a via landing, in um
HALF_WIDTH = {"M7": 0.016, "M8": 0.016, "M9": 0.016}


def routed_shapes(text, scale):
    """M7 to M9 pieces of signal and clock nets: wires, via landings and patches, as x ranges."""
    section = text[text.index("\nNETS"):text.index("END NETS")]
    shapes = []
    for layer, rest in re.findall(r"(?:ROUTED|NEW) (M\d+) (\([^\n;]*)", section):
        coords = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest)
        xs = [int(x) / scale for x, _ in coords if x != "*"]
        patch = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
        if layer in HALF_WIDTH and xs:
            if patch:
                x1, _, x2, _ = (int(v) / scale for v in patch.groups())
                shapes.append((layer, xs[0] + x1, xs[0] + x2))
            else:
                shapes.append((layer, min(xs) - HALF_WIDTH[layer], max(xs) + HALF_WIDTH[layer]))
        via = re.search(r"\) (\w+)\s*$", rest.strip())
        if layer == "M6" and via and re.search(r"67|V6", via.group(1)) and xs:
            shapes.append(("M7", xs[-1] - 0.036, xs[-1] + 0.036))
        if layer == "M7" and via and re.search(r"78|V7", via.group(1)) and xs:
            shapes.append(("M8", xs[-1], xs[-1]))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed and filled DEF")
    args = parser.parse_args()

    sizes = lef_sizes()
    layout = read_def(args.def_file)
    text = open(args.def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = layout["die"]
    width = x1 - x0

    # utilization and fill
    rows = layout["rows"]
    row_area = sum((end - start) * 0.27 for start, _, end in rows)
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = {"cells": 0.0, "taps": 0.0, "fill": 0.0, "macros": 0.0}
    masters = []
    for master, location in layout["components"].values():
        if master not in sizes or location is None:
            continue
        extent = sizes[master][0] * sizes[master][1]
        kind = ("macros" if master.startswith("fakeram") else "fill" if FILL.match(master)
                else "taps" if TAP.match(master) else "cells")
        area[kind] += extent
        if kind == "cells":
            masters.append(master)
    used = area["cells"] + area["taps"] + area["macros"]
    print(f"      cells {area['cells']:.1f} um2, taps {area['taps']:.1f} um2, macros {area['macros']:.1f} um2, "
          f"fill {area['fill']:.1f} um2, core {core_area:.1f} um2")
    print(f"FIGURE utilization_pct {100 * used / core_area:.1f}")
    check(abs(area["cells"] + area["taps"] + area["fill"] - row_area) < 0.01 * row_area,
          f"cells, taps and fill cover the rows ({area['cells'] + area['taps'] + area['fill']:.1f} of {row_area:.1f} um2)")
    check(area["taps"] > 0, "tap cells kept")

    # threshold voltages, fill and taps aside
    slvt = sum(1 for m in masters if m.endswith("_SL"))
    check(masters and slvt <= 0.28 * len(masters),
          f"SLVT {slvt} of {len(masters)} cells ({100 * slvt / max(len(masters), 1):.1f}%, 28% allowed)")
    print(f"FIGURE slvt_pct {100 * slvt / max(len(masters), 1):.1f}")

    # chip tracks on M7, and the layers above
    shapes = routed_shapes(text, scale)
    groups = int(round(width / GROUP))
    intruders = [s for s in shapes if s[0] == "M7"
                 and any(s[1] < g * GROUP + FREE_WIDTH - 1e-3 and s[2] > g * GROUP + 1e-3 for g in range(groups))]
    m7 = sum(1 for s in shapes if s[0] == "M7")
    check(m7 > 0 and not intruders,
          f"no signal or clock metal on the chip's M7 tracks ({len(intruders)} of {m7} M7 pieces, such as {intruders[:2]})")
    above = [s for s in shapes if s[0] in ("M8", "M9")] + [w for w in layout["wires"] if w[0] in ("M8", "M9")]
    check(not above, f"nothing of the block on M8 or M9 ({len(above)} found)")

    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} of the routed checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
