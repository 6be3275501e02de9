"""Write a copy of a scan chain description with the inversion of one stage of one chain flipped."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--description", required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.description).read().splitlines()
    header = next((index for index, line in enumerate(lines) if line.split()[:2] == ["chain", str(args.chain)]), None)
    if header is None:
        sys.exit(f"break_description: no chain {args.chain} in {args.description}")
    length = int(lines[header].split()[6])
    target = header + (length + 1) // 2
    words = lines[target].split()
    if len(words) != 4 or words[3] not in ("0", "1"):
        sys.exit(f"break_description: line {target + 1} of {args.description} is no stage")
    words[3] = "1" if words[3] == "0" else "0"
    lines[target] = " ".join(words)

    open(args.out, "w").write("\n".join(lines) + "\n")
    print(f"chain {args.chain}: stage {words[0]} ({words[1]}) now says {'inverted' if words[3] == '1' else 'upright'}")


if __name__ == "__main__":
    main()
