"""Deliberate test bug: raise one input pin's capacitance in a Liberty model, in place."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--ff", type=float, required=True)
    args = parser.parse_args()

    text = open(args.lib).read()
    unit = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)', text)
    if not unit or unit.group(2).lower() != "ff":
        sys.exit("raise pin capacitance: the model's load unit is not fF")
    value = args.ff / float(unit.group(1))
    pin = re.search(r'\bpin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)\s*\{', text)
    if not pin:
        sys.exit(f"raise pin capacitance: no pin {args.pin} in {args.lib}")
    end = text.index("timing", pin.end())
    head = text[pin.end():end]
    head, count = re.subn(r'(\b(?:rise_|fall_)?capacitance\s*:\s*)[\d.]+', lambda m: f"{m.group(1)}{value:.4f}", head)
    head = re.sub(r'(capacitance_range\s*\()[^)]*\)', lambda m: f"{m.group(1)}{value:.4f}, {value:.4f})", head)
    if not count:
        sys.exit(f"raise pin capacitance: {args.pin} states no capacitance")
    open(args.lib, "w").write(text[:pin.end()] + head + text[end:])
    print(f"raise pin capacitance: {args.pin} in {args.lib} now {args.ff} fF")


if __name__ == "__main__":
    main()
