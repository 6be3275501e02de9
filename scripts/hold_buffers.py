"""Hold buffers in each layout stage's database, by the names that hold repair gives them."""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s+- (hold\d+) (\S+)")


def count(path):
    cells = collections.Counter()
    with open(path) as database:
        for line in database:
            match = COMPONENT.match(line)
            if match:
                cells[match.group(2)] += 1
            elif line.startswith("END COMPONENTS"):
                return cells
    sys.exit(f"hold buffers: no end of the components in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("stages", nargs="+")
    args = parser.parse_args()

    before = 0
    print(f"{'stage':14s} {'added':>7s} {'total':>7s}  cells")
    for stage in args.stages:
        cells = count(f"{args.flow}/{stage}.def")
        total = sum(cells.values())
        mix = ", ".join(f"{number} {name}" for name, number in sorted(cells.items()))
        print(f"{stage:14s} {total - before:7d} {total:7d}  {mix}")
        before = total


if __name__ == "__main__":
    main()
