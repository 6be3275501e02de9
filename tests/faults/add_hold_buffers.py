"""Deliberate test bug: add unconnected hold buffers to a DEF's components, in place."""

import argparse
import re
import sys

HOLD = re.compile(r"^(\s+- )hold(\d+) (\S+)(.*)$", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--count", type=int, required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    header = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    end = text.find("\nEND COMPONENTS")
    if not header or end < 0:
        sys.exit(f"add hold buffers: no components in {args.def_file}")
    holds = list(HOLD.finditer(text, header.end(), end))
    if not holds:
        sys.exit(f"add hold buffers: no hold buffer in {args.def_file} to copy")

    # copies of the last hold buffer, on its site, under new names
    last = holds[-1]
    first = max(int(match.group(2)) for match in holds) + 1
    lines = [f"{last.group(1)}hold{number} {last.group(3)}{last.group(4)}" for number in range(first, first + args.count)]
    total = int(header.group(1)) + args.count
    text = text[:header.start()] + f"COMPONENTS {total} ;" + text[header.end():end] + "\n" + "\n".join(lines) + text[end:]
    open(args.def_file, "w").write(text)
    print(f"add hold buffers: {args.count} copies of {last.group(3)} added to {args.def_file}, {total} components")


if __name__ == "__main__":
    main()
