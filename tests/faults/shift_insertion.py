"""Deliberate test bug: move one clock tree path of a Liberty model's clock pin by a few ps, in place."""

import argparse
import re
import sys

UNITS = {"1ps": 1.0, "10ps": 10.0, "1ns": 1000.0}


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("shift insertion: unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--timing-type", default="max_clock_tree_path",
                        choices=["min_clock_tree_path", "max_clock_tree_path"])
    parser.add_argument("--ps", type=float, required=True)
    args = parser.parse_args()

    text = open(args.lib).read()
    unit = re.search(r'time_unit\s*:\s*"?([^";]+)"?\s*;', text)
    scale = UNITS.get(unit.group(1).replace(" ", "") if unit else "1ns")
    if scale is None:
        sys.exit(f"shift insertion: time unit {unit.group(1)} not known")
    shift = args.ps / scale

    pin = re.search(r'\bpin\s*\(\s*"?' + re.escape(args.clock) + r'"?\s*\)\s*\{', text)
    if not pin:
        sys.exit(f"shift insertion: no pin {args.clock} in {args.lib}")
    pin_end = group_end(text, pin.end() - 1)

    pieces, position, changed = [], 0, 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[pin.end():pin_end]):
        start = pin.end() + timing.end() - 1
        end = group_end(text, start)
        group = text[start:end]
        if not re.search(r"timing_type\s*:\s*" + re.escape(args.timing_type) + r"\s*;", group):
            continue

        def move(table):
            numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                             lambda number: f"{float(number.group(0)) + shift:.6g}", table.group(2))
            return table.group(1) + numbers + ")"

        moved, count = re.subn(r"((?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*values\s*\()([^)]*)\)", move, group)
        pieces += [text[position:start], moved]
        position, changed = end, changed + count
    if not changed:
        sys.exit(f"shift insertion: {args.clock} has no {args.timing_type} table")

    open(args.lib, "w").write("".join(pieces) + text[position:])
    print(f"{args.clock} {args.timing_type}: {changed} tables moved by {args.ps:+g} ps in {args.lib}")


if __name__ == "__main__":
    main()
