"""Deliberate test bug: move one pin of a DEF across the die to the opposite edge, in place."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    x0, y0, x1, y1 = (int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    start = text.index("\nPINS")
    pin = re.compile(r"^    - " + re.escape(args.pin) + r" .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", re.M | re.S)
    found = pin.search(text, start, text.index("END PINS"))
    if not found:
        sys.exit(f"move pin: {args.pin} not found in {args.def_file}")

    # a pin on a west or east edge crosses in x, one on the south or north edge in y
    x, y = int(found.group(1)), int(found.group(2))
    if min(x - x0, x1 - x) < min(y - y0, y1 - y):
        x = x0 + x1 - x
    else:
        y = y0 + y1 - y
    text = text[:found.start(1)] + f"{x} {y}" + text[found.end(2):]
    open(args.def_file, "w").write(text)
    print(f"{args.pin} moved from ({found.group(1)} {found.group(2)}) to ({x} {y}) in {args.def_file}")


if __name__ == "__main__":
    main()
