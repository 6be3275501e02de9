#!/usr/bin/env python3
# hold at each repair stage against the final block

import argparse
import math
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL hold margins: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_slacks(path, columns):
    """Worst slack of each endpoint, with the startpoint and path cells where the table has them."""
    lines = read_lines(path)
    if len(lines) < 2:
        fail(f"{path} holds no endpoint")
    slacks = {}
    paths = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != columns:
                raise ValueError
            slack = float(fields[1])
        except ValueError:
            fail(f"{path} line {number} cannot be read: {line[:120]!r}")
        endpoint = plain(fields[0])
        # an endpoint checked against two clocks keeps its worst slack
        if endpoint not in slacks or slack < slacks[endpoint]:
            slacks[endpoint] = slack
            if columns > 2:
                paths[endpoint] = (plain(fields[2]), [plain(name) for name in fields[3].split()])
    return slacks, paths


def read_cells(path):
    masters = {}
    for number, line in enumerate(read_lines(path), start=1):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path} line {number} cannot be read: {line[:120]!r}")
        masters[plain(fields[0])] = fields[1]
    if not masters:
        fail(f"{path} holds no cells")
    return masters


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def summary(differences):
    if not differences:
        return "0", "-", "-", "-", "-"
    above = sum(1 for difference, _ in differences if difference > 0)
    largest, endpoint = max(differences)
    p99 = percentile([difference for difference, _ in differences], 0.99)
    return f"{len(differences):,}", f"{above:,}", f"{largest:+.2f}", f"{p99:+.2f}", endpoint


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="endpoint slacks of the final block")
    parser.add_argument("--final-cells", required=True, help="cells of the final block")
    parser.add_argument("--parasitics", required=True, help="the SPEF that the final block was timed on")
    parser.add_argument("--dir", required=True, help="folder of the stage tables")
    parser.add_argument("--near", type=float, default=20.0, help="ps of the stage's slack from zero")
    parser.add_argument("stages", nargs="+")
    args = parser.parse_args()

    final, final_paths = read_slacks(args.final, 4)
    final_masters = read_cells(args.final_cells)
    near = f"{args.near:g} ps"
    print(f"hold at FF in func, each stage's own reading against the final block in OpenSTA on {args.parasitics} "
          f"({len(final):,} endpoints, worst {min(final.values()):+.2f} ps)")
    print(f"difference: stage slack less final slack; above: endpoints with a positive difference; {near}: "
          f"the stage's slack within {near} of zero; unchanged: no cell of the final path added or resized after "
          f"the stage; registers: neither end at a port")
    print(f"{'stage':13s} {'endpoints':26s} {'compared':>8s} {'above':>7s} {'largest':>8s} {'p99':>7s}  "
          f"endpoint of the largest")
    for stage in args.stages:
        slacks, _ = read_slacks(Path(args.dir) / f"stage_{stage}.tsv", 2)
        masters = read_cells(Path(args.dir) / f"cells_{stage}.tsv")
        common = [endpoint for endpoint in slacks if endpoint in final]
        if not common:
            fail(f"no endpoint of {stage} has a hold check on the final block")

        def unchanged(endpoint):
            return all(masters.get(cell) == final_masters.get(cell) for cell in final_paths[endpoint][1])

        def registers(endpoint):
            return "/" in endpoint and "/" in final_paths[endpoint][0]

        near_zero = [endpoint for endpoint in common if abs(slacks[endpoint]) <= args.near]
        settled = [endpoint for endpoint in near_zero if unchanged(endpoint)]
        groups = [
            ("all", common),
            (near, near_zero),
            (f"{near}, unchanged", settled),
            (f"{near}, unchanged, registers", [endpoint for endpoint in settled if registers(endpoint)]),
        ]
        for label, endpoints in groups:
            compared, above, largest, p99, endpoint = summary([(slacks[e] - final[e], e) for e in endpoints])
            print(f"{stage:13s} {label:26s} {compared:>8s} {above:>7s} {largest:>8s} {p99:>7s}  {endpoint}")
        print(f"{stage:13s} worst {min(slacks.values()):+.2f} ps at the stage; {len(slacks) - len(common):,} of its "
              f"endpoints have no check on the final block, {len(final) - len(common):,} of the final block's none "
              f"at the stage")


if __name__ == "__main__":
    main()
