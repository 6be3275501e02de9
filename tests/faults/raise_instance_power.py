"""Deliberate test bug: raise one instance's power in the sign-off's power table and report, in place."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--report", help="default: report.json beside the table's folder")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--mw", type=float, required=True)
    args = parser.parse_args()

    # the table and the report stay consistent, so that only the raised power shows
    lines = Path(args.table).read_text().splitlines()
    header = lines[0].split("\t")
    if not {"instance", "internal_w", "total_w"} <= set(header):
        sys.exit(f"raise instance power: {args.table} has no instance, internal_w or total_w column")
    instance, internal, total = (header.index(column) for column in ("instance", "internal_w", "total_w"))
    for number, line in enumerate(lines[1:], start=1):
        fields = line.split("\t")
        if fields[instance] == args.instance:
            fields[internal] = repr(float(fields[internal]) + args.mw * 1e-3)
            fields[total] = repr(float(fields[total]) + args.mw * 1e-3)
            lines[number] = "\t".join(fields)
            break
    else:
        sys.exit(f"raise instance power: no instance {args.instance} in {args.table}")
    Path(args.table).write_text("\n".join(lines) + "\n")

    report = Path(args.report or Path(args.table).parent.parent / "report.json")
    data = json.loads(report.read_text())
    data["figures"]["power_mw"] += args.mw
    report.write_text(json.dumps(data, indent=2) + "\n")
    print(f"raise instance power: {args.instance} {args.mw:+g} mW in {args.table}, power_mw {data['figures']['power_mw']:.3f} in {report}")


if __name__ == "__main__":
    main()
