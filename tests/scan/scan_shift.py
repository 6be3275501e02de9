"""Shift patterns through every scan chain of a netlist in the simulator and judge scan_out and the
input of every stage against the scan chain description."""

import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 8


def read_description(path):
    chains = {}
    settings = {}
    current = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path} line {number}"
        if current is not None:
            if words[0] == "end" and len(words) == 2 and words[1] == str(current["chain"]):
                if len(current["stages"]) != current["length"]:
                    sys.exit(f"scan shift: {where}: chain {current['chain']} has {len(current['stages'])} stages, "
                             f"not {current['length']}")
                chains[current["chain"]] = current
                current = None
            elif len(words) == 4 and words[0] == str(len(current["stages"]) + 1) and words[3] in ("0", "1"):
                current["stages"].append((words[1], int(words[3])))
            else:
                sys.exit(f"scan shift: {where}: expected stage {len(current['stages']) + 1} or the chain's end")
        elif words[0] == "chain" and len(words) == 7 and words[1].isdigit() and words[6].isdigit():
            index = int(words[1])
            if index in chains:
                sys.exit(f"scan shift: {where}: chain {index} again")
            current = {"chain": index, "scan_in": words[2], "scan_out": words[3], "clock": words[4],
                       "edge": words[5], "length": int(words[6]), "stages": []}
        elif words[0] in ("design", "chains") and len(words) == 2:
            settings[words[0]] = words[1]
        elif words[0] in ("enable", "hold") and len(words) == 3:
            settings.setdefault(words[0], []).append((words[1], words[2]))
        else:
            sys.exit(f"scan shift: {where}: unreadable line")
    if current is not None:
        sys.exit(f"scan shift: {path} ends inside chain {current['chain']}")
    if settings.get("chains") != str(len(chains)) or sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan shift: {path} describes chains {sorted(chains)}, not 0 to {CHAINS - 1}")

    # what the testbench applies
    if settings.get("enable") != [("scan_en", "1")] or settings.get("hold") != [("test_mode", "1")]:
        sys.exit(f"scan shift: {path} shifts with {settings.get('enable')} and {settings.get('hold')}, "
                 "and the testbench holds scan_en and test_mode high")
    for index, chain in chains.items():
        if (chain["scan_in"], chain["scan_out"], chain["edge"]) != (f"scan_in[{index}]", f"scan_out[{index}]", "rise"):
            sys.exit(f"scan shift: chain {index} of {path} runs from {chain['scan_in']} to {chain['scan_out']} "
                     f"on the {chain['edge']} edge, which the testbench does not drive")
    return [chains[index] for index in range(CHAINS)]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def write_stages(chains, target):
    """A module that reads the input of every stage after the first, and scan_out after the last,
    in the description's order, and holds the inversion of each stage."""
    lines = ["module scan_stages;"]
    for chain in chains:
        index, stages = chain["chain"], chain["stages"]
        lines.append(f"  wire [{len(stages) - 1}:0] value{index};")
        for position, (name, _) in enumerate(stages[1:]):
            lines.append(f"  assign value{index}[{position}] = scan_tb.dut.{escaped(name)}.SI;")
        lines.append(f"  assign value{index}[{len(stages) - 1}] = scan_tb.scan_out[{index}];")
        flags = "".join(str(flag) for _, flag in reversed(stages))
        lines.append(f"  localparam bit [{len(stages) - 1}:0] INVERTED{index} = {len(stages)}'b{flags};")
    for function, kind, source in (("length", "int", None), ("value", "logic", "value"),
                                   ("inverted", "bit", "INVERTED")):
        arguments = "int chain" if source is None else "int chain, int stage"
        lines.append(f"  function automatic {kind} {function}({arguments});")
        lines.append("    case (chain)")
        for chain in chains:
            index = chain["chain"]
            result = str(chain["length"]) if source is None else f"{source}{index}[stage]"
            lines.append(f"      {index}: return {result};")
        lines.append("      default: return 0;")
        lines.append("    endcase")
        lines.append("  endfunction")
    lines.append("endmodule")
    open(target, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--description", required=True, help="the scan chain description of the views")
    parser.add_argument("--cells", nargs="+", required=True, help="models of the standard cells")
    parser.add_argument("--macros", nargs="+", required=True, help="models of the SRAM macros")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes -f, --top and plusargs")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    name = os.path.splitext(os.path.basename(args.netlist))[0]
    chains = read_description(args.description)

    # Every stage of the description must be a flop of the netlist, and every flop of the netlist a stage.
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+\\?(\S+)\s*\(", open(args.netlist).read(), re.MULTILINE):
        cells[match.group(2)] = match.group(1)
    for chain in chains:
        missing = [stage for stage, _ in chain["stages"] if not cells.get(stage, "").startswith("SDF")]
        if missing:
            sys.exit(f"scan shift: chain {chain['chain']} of {args.description} names {len(missing)} stages that "
                     f"are no scan flops of {args.netlist}, first {missing[0]}")
    chained = {stage for chain in chains for stage, _ in chain["stages"]}
    unchained = sorted(name for name, cell in cells.items() if cell.startswith(("SDF", "DFF")) and name not in chained)
    if unchained:
        sys.exit(f"scan shift: {len(unchained)} flops of {args.netlist} are on no chain, first {unchained[0]}")

    stages_file = os.path.join(args.work, name + "_stages.sv")
    write_stages(chains, stages_file)
    files = args.cells + args.macros + [args.netlist, stages_file, os.path.join(HERE, "scan_tb.sv")]
    file_list = os.path.join(args.work, name + ".f")
    open(file_list, "w").write("\n".join(files) + "\n")

    log = os.path.join(args.work, name + ".log")
    command = shlex.split(args.simulator) + ["-f", file_list, "--top", "scan_tb"]
    with open(log, "w") as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT)

    text = open(log).read()
    for line in text.splitlines():
        if re.match(r"chain \d: (pass|FAIL),", line):
            print(f"{name}: {line}")
    passed = status == 0 and "SCAN SHIFT PASS" in text
    print(f"{name}: scan shift {'pass' if passed else 'FAIL'} (log {log})")
    if not passed and not re.search(r"chain \d: (pass|FAIL),", text):
        print("\n".join(text.splitlines()[-15:]))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
