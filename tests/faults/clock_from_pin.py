"""Deliberate test bug: clock one register of a netlist straight from the clock pin, off the tree, in place."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True)
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    text = open(args.netlist).read()
    name = re.escape("\\" + args.register + " ") if re.search(r"\W", args.register) else re.escape(args.register) + r"\b"
    instance = re.search(r"^\s*\w+\s+" + name, text, re.MULTILINE)
    if not instance:
        sys.exit(f"clock from pin: {args.register} not found in {args.netlist}")
    end = text.index(");", instance.end())
    clock = re.compile(r"\.CLK\(([^()]*)\)").search(text, instance.end(), end + 2)
    if not clock:
        sys.exit(f"clock from pin: {args.register} has no clock pin")

    text = text[:clock.start(1)] + args.clock + text[clock.end(1):]
    open(args.netlist, "w").write(text)
    print(f"{args.register}: clock {clock.group(1).strip()} replaced by the pin {args.clock}")


if __name__ == "__main__":
    main()
