"""Deliberate test bug: move the first routed wire of a layer in a DEF's nets up to another layer, in place."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--to", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    start, end = text.index("\nNETS"), text.index("END NETS")
    wire = re.compile(r"(?:ROUTED|NEW) (" + re.escape(args.layer) + r") \( -?\d+ -?\d+ \) \( [-\d*]+ [-\d*]+ \)\s*$", re.M)
    found = wire.search(text, start, end)
    if not found:
        sys.exit(f"lift wire: no {args.layer} wire in the nets of {args.def_file}")
    net = text.rindex("\n    - ", start, found.start())
    text = text[:found.start(1)] + args.to + text[found.end(1):]
    open(args.def_file, "w").write(text)
    print(f"{text[net + 7:].split()[0]}: {found.group(0).strip()} moved to {args.to}")


if __name__ == "__main__":
    main()
