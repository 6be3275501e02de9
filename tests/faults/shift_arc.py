"""Deliberate test bug: move the timing arcs of one or more pins of a Liberty model by a few ps, in place."""

import argparse
import re
import sys

TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")
UNITS = {"1ps": 1.0, "10ps": 10.0, "1ns": 1000.0}


def block_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("shift arc: unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", required=True, nargs="+")
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--related-pin", default="clk")
    parser.add_argument("--ps", type=float, required=True)
    args = parser.parse_args()

    text = open(args.lib).read()
    unit = re.search(r'time_unit\s*:\s*"?([^";]+)"?\s*;', text)
    scale = UNITS.get(unit.group(1).replace(" ", "") if unit else "1ns")
    if scale is None:
        sys.exit(f"shift arc: time unit {unit.group(1)} not known")
    shift = args.ps / scale

    for name in args.pin:
        pin = re.search(r'\bpin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text)
        if not pin:
            sys.exit(f"shift arc: no pin {name} in {args.lib}")
        pin_end = block_end(text, pin.end() - 1)

        # every table of the matching timing groups of that pin
        pieces, position, changed = [], 0, 0
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[:pin_end][pin.end():]):
            start = pin.end() + timing.end() - 1
            end = block_end(text, start)
            group = text[start:end]
            if not re.search(r"timing_type\s*:\s*" + re.escape(args.timing_type) + r"\s*;", group) or \
                    not re.search(r'related_pin\s*:\s*"?' + re.escape(args.related_pin) + r'"?\s*;', group):
                continue

            def move(table):
                numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                                 lambda number: f"{float(number.group(0)) + shift:.6g}", table.group(2))
                return table.group(1) + numbers + ")"

            moved, count = re.subn(r"((?:%s)\s*\([^)]*\)\s*\{\s*values\s*\()([^)]*)\)" % "|".join(TABLES), move, group)
            pieces += [text[position:start], moved]
            position, changed = end, changed + count
        if not changed:
            sys.exit(f"shift arc: {name} has no {args.timing_type} table related to {args.related_pin}")
        text = "".join(pieces) + text[position:]
        print(f"{name} {args.timing_type}: {changed} tables moved by {args.ps:+g} ps in {args.lib}")
    open(args.lib, "w").write(text)


if __name__ == "__main__":
    main()
