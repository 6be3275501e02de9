#!/usr/bin/env python3
"""Hold the placed block and the flow's settings to the floorplan and scan targets of the plan."""
import argparse
import json
import os
import re
import sys

GROUP = 3.072
FREE_WIDTH = 16 * 0.064
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
WEST = re.compile(r"(chain|ring)_in_")
EAST = re.compile(r"(chain|ring)_out_")
SOUTH = re.compile(r"row_|frame_start$|clk$|ring_clk$|rst_n$|ring_rst_n$|scan_|test_mode$")

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def lef_sizes():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = {}
    for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "fakeram7_256x256.lef", "fakeram_256x128.lef"):
        text = open(os.path.join(platform, name)).read()
        for macro, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        components[name.replace("\\", "")] = (master, location)
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if layer and place:
            dx1, dy1, dx2, dy2 = (int(v) / scale for v in layer.groups()[1:])
            x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
            pins[name] = (layer.group(1), x + dx1, y + dy1, x + dx2, y + dy2)
    blockages = {"placement": [], "routing": []}
    if "\nBLOCKAGES" in text:
        section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for kind, layer, coords in re.findall(r"- (LAYER (\S+)|PLACEMENT).*?RECT \( ([^;]*) \)", section):
            box = [int(v) / scale for v in re.findall(r"-?\d+", coords)]
            if kind == "PLACEMENT":
                blockages["placement"].append(box)
            else:
                blockages["routing"].append((layer, box))
    wires = []
    for section_name in ("SPECIALNETS", "NETS"):
        if f"\n{section_name}" not in text:
            continue
        section = text[text.index(f"\n{section_name}"):text.index(f"END {section_name}")]
        # special wires give a width, signal wires the layer's own
        for layer, width, points in re.findall(r"(?:ROUTED|NEW) (M\d+) (?:(\d+) )?[^(]*((?:\( [-\d* ]+ \) ?)+)", section):
            coords = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", points)
            if len(coords) < 1 or "*" in coords[0]:
                continue
            xs = [int(x) / scale for x, _ in coords if x != "*"]
            half = int(width or 0) / scale / 2
            wires.append((layer, min(xs) - half, max(xs) + half))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages, "wires": wires}


def macro_box(sizes, master, location):
    width, height = sizes[master]
    x, y, orient = location
    if ORIENT[orient] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed and stitched DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--chains", required=True, help="scan chain description")
    args = parser.parse_args()

    sizes = lef_sizes()
    placed = read_def(args.def_file)
    start = read_def(args.floorplan_def)
    x0, y0, x1, y1 = placed["die"]
    width, height = x1 - x0, y1 - y0
    core = (min(r[0] for r in placed["rows"]), min(r[1] for r in placed["rows"]),
            max(r[2] for r in placed["rows"]), max(r[1] for r in placed["rows"]) + 0.27)

    # outline
    check(abs(width / GROUP - round(width / GROUP)) < 1e-3, f"die width {width:.3f} um is a multiple of {GROUP} um")
    check(abs(height / width - 1.4) < 0.002, f"die height {height:.3f} um is 1.4 times the width ({height / width:.4f})")

    # utilization at the floorplan, scan flops included
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[m][0] * sizes[m][1] for m, _ in start["components"].values()
               if m in sizes and not m.startswith("TAPCELL"))
    check(abs(used / core_area - 0.52) <= 0.015, f"starting utilization {100 * used / core_area:.1f}% of the core (52% planned)")

    # macros
    banks = sorted((macro_box(sizes, m, loc), ORIENT[loc[2]], name) for name, (m, loc) in placed["components"].items()
                   if m == "fakeram7_256x256")
    mesh = sorted((macro_box(sizes, m, loc), ORIENT[loc[2]], name) for name, (m, loc) in placed["components"].items()
                  if m == "fakeram_256x128")
    check(len(banks) == 8 and len(mesh) == 2, f"{len(banks)} fakeram7_256x256 and {len(mesh)} fakeram_256x128 placed")
    columns = sorted({round(box[0], 2) for box, _, _ in banks})
    check(len(columns) == 4, f"line-buffer banks stand in four columns at x = {columns}")
    for box, orient, name in banks:
        column = columns.index(round(box[0], 2)) if round(box[0], 2) in columns else -1
        check(orient == ("MY", "R0", "MY", "R0")[column % 4], f"{name} is {orient} in column {column}")
    if len(columns) == 4:
        bank_width = banks[0][0][2] - banks[0][0][0]
        check(abs(columns[0] - core[0]) < 0.01, "the west banks are flush with the core's west edge")
        check(abs(columns[3] + bank_width - core[2]) < 0.01, "the east banks are flush with the core's east edge")
        check(abs(columns[1] + bank_width - columns[2]) < 0.01, "the centre banks stand back to back")
        channels = (columns[1] - columns[0] - bank_width, columns[3] - columns[2] - bank_width)
        check(all(33.0 <= c <= 45.0 for c in channels), f"channels of {channels[0]:.2f} and {channels[1]:.2f} um (about 39 planned)")
        band = (min(b[0][1] for b in banks), max(b[0][3] for b in banks))
        check(15.0 <= band[0] <= 25.0 and 185.0 <= band[1] <= 195.0, f"line-buffer band from {band[0]:.1f} to {band[1]:.1f} um")
    for box, orient, name in mesh:
        check(orient == "R180", f"{name} is {orient} (R180 planned, pins east and clock south)")
        check(box[0] < width / 3 and box[3] > height * 0.6, f"{name} stands in the north-west at ({box[0]:.1f}, {box[1]:.1f})")

    # keep-outs
    for box, _, name in banks + mesh:
        halo = [b for b in placed["blockages"]["placement"]
                if b[0] <= box[0] - 1.99 and b[1] <= box[1] - 1.99 and b[2] >= box[2] + 1.99 and b[3] >= box[3] + 1.99]
        check(bool(halo), f"{name} has a placement keep-out of 2 um round it")

    # pins
    pins = placed["pins"]
    west = {n: p for n, p in pins.items() if WEST.match(n)}
    east = {n: p for n, p in pins.items() if EAST.match(n)}
    south = {n: p for n, p in pins.items() if SOUTH.match(n)}
    check(len(west) == 45 and len(east) == 45, f"{len(west)} west and {len(east)} east pins (45 each)")
    check(all(p[1] <= x0 + 0.01 for p in west.values()), "chain_in and ring_in pins lie on the west edge")
    check(all(p[3] >= x1 - 0.01 for p in east.values()), "chain_out and ring_out pins lie on the east edge")
    check(all(p[2] <= y0 + 0.01 for p in south.values()) and len(south) == len(pins) - 90 - 2,
          f"{len(south)} stream, strobe, clock, reset and test pins lie on the south edge")
    check(all(x0 - 1e-6 <= p[1] and p[3] <= x1 + 1e-6 and y0 - 1e-6 <= p[2] and p[4] <= y1 + 1e-6
              for p in pins.values() if p[0] != "M7"),
          "every signal pin lies inside the die")
    unmatched = []
    for name, pin in west.items():
        partner = east.get(name.replace("_in_", "_out_"))
        if not partner or partner[0] != pin[0] or abs(partner[2] - pin[2]) > 0.001 or abs(partner[4] - pin[4]) > 0.001:
            unmatched.append(name)
    check(not unmatched, f"west pins have east partners at the same offset and layer {unmatched[:4]}")
    if banks:
        band_top = max(b[0][3] for b in banks)
        check(all(band_top < p[2] < band_top + 40.0 for p in list(west.values()) + list(east.values())),
              "west and east pins lie in the north band's south part")

    # M7 tracks of the chip, and the layers
    groups = int(round(width / GROUP))
    covered = [g for g in range(groups)
               if any(layer == "M7" and b[0] <= g * GROUP + 1e-3 and b[2] >= g * GROUP + FREE_WIDTH - 1e-3
                      and b[1] <= y0 + 1e-3 and b[3] >= y1 - 1e-3 for layer, b in placed["blockages"]["routing"])]
    check(len(covered) == groups, f"{len(covered)} of {groups} M7 chip track groups are blocked for the block's wires")
    intruders = [w for w in placed["wires"] if w[0] == "M7"
                 and any(w[1] < g * GROUP + FREE_WIDTH - 1e-3 and w[2] > g * GROUP + 1e-3 for g in range(groups))]
    check(not intruders, f"no M7 wire of the block on the chip's tracks ({len(intruders)} found)")
    check(not [w for w in placed["wires"] if w[0] in ("M8", "M9")], "nothing of the block on M8 or M9")
    settings = " ".join(open(os.path.join("flow", name)).read() for name in os.listdir("flow") if name.endswith(".tcl"))
    layers = set(re.findall(r"set_routing_layers -signal (\S+) -clock (\S+)", settings))
    check(layers == {("M2-M7", "M4-M7")}, f"the flow routes signals and clocks up to M7 {sorted(layers)}")

    # scan chains
    description = json.load(open(args.chains))["chains"]
    flops = {n for n, (m, _) in placed["components"].items() if m.startswith("SDFH")}
    listed = [f for chain in description for f in chain["flops"]]
    check(len(description) == 8, f"{len(description)} scan chains (8 planned)")
    core_chains = [c for c in description if c["chain"] < 7]
    check(all(c["clock"] == "clk" for c in core_chains) and description[-1]["clock"] == "ring_clk",
          "chains 0 to 6 hold clk flops and chain 7 the ring_clk flops")
    lengths = [c["length"] for c in core_chains]
    check(lengths and (max(lengths) - min(lengths)) <= 0.10 * max(lengths), f"core chains balanced within 10% {lengths}")
    check(set(listed) == flops and len(listed) == len(flops), f"{len(flops)} scan flops, each in exactly one chain")
    check(all(c["scan_in"] == f"scan_in[{c['chain']}]" and c["scan_out"] == f"scan_out[{c['chain']}]" for c in description),
          "chain i runs from scan_in[i] to scan_out[i]")
    ends = [c["flops"][-1] for c in description if re.search(r"_sync\.stage\[0\]", c["flops"][-1])]
    check(not ends, f"no chain ends on a synchronizer's first stage {ends}")

    # threshold voltages
    standard = [m for m, _ in placed["components"].values() if re.search(r"_ASAP7_75t_S?L$", m) and not m.startswith("TAPCELL")]
    slvt = sum(1 for m in standard if m.endswith("_SL"))
    check(standard and slvt <= 0.28 * len(standard), f"SLVT {slvt} of {len(standard)} cells ({100 * slvt / max(len(standard), 1):.1f}%, 28% allowed)")

    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} of the floorplan and scan checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
