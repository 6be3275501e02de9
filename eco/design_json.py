import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# the patched sources are named from the project root, where the sign-off runs
with open(arguments.design) as source:
    design = json.load(source)
prefix = arguments.prefix.rstrip("/") + "/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]

with open(arguments.out, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
