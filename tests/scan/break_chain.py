"""Write a copy of a stitched netlist in which two flops of one chain swap their scan inputs."""

import argparse
import json
import re
import sys


def instance_pattern(name):
    escaped = re.escape("\\" + name) + r"\s"
    plain = re.escape(name) + r"\s"
    return re.compile(r"(?:^|\s)(?:%s|%s)\s*\(" % (escaped, plain), re.MULTILINE)


def scan_input(text, name):
    match = instance_pattern(name).search(text)
    if not match:
        sys.exit(f"break_chain: instance {name} not found")
    end = text.index(");", match.end())
    si = re.compile(r"\.SI\((.*?)\)\s*[,)]", re.DOTALL).search(text, match.end(), end + 2)
    if not si:
        sys.exit(f"break_chain: {name} has no SI connection")
    return si.start(1), si.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chain = json.load(open(args.chains))["chains"][args.chain]
    flops = chain["flops"]
    first, second = flops[len(flops) // 4], flops[len(flops) // 2]
    text = open(args.netlist).read()

    # swap from the later span first, so the earlier offsets stay valid
    spans = sorted([scan_input(text, first), scan_input(text, second)])
    nets = [text[start:end] for start, end in spans]
    if nets[0] == nets[1]:
        sys.exit("break_chain: both flops take the same net")
    (start_a, end_a), (start_b, end_b) = spans
    text = text[:start_b] + nets[0] + text[end_b:]
    text = text[:start_a] + nets[1] + text[end_a:]

    open(args.out, "w").write(text)
    print(f"chain {args.chain}: {first} and {second} swap scan inputs {nets[0].strip()} and {nets[1].strip()}")


if __name__ == "__main__":
    main()
