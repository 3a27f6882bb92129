# ==============================================================================
# memory_power_bad.py  Power table with one memory below its floor
# ==============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", help="instances.tsv of the sign-off power check")
parser.add_argument("target", help="bad copy")
parser.add_argument("--cell", required=True, help="memory cell name")
parser.add_argument("--milliwatts", type=float, default=1.5, help="total power given to the memory")
args = parser.parse_args()

with open(args.source) as source:
    lines = source.read().split("\n")

header = lines[0].split("\t")
columns = {name: header.index(name) for name in ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]}

# The first memory in file order keeps the shares of its three parts, scaled
# so that they add up to the new total.
for number, line in enumerate(lines[1:], start=1):
    fields = line.split("\t")
    if len(fields) == len(header) and fields[columns["cell"]] == args.cell:
        break
else:
    sys.exit(f"no instance of {args.cell} in {args.source}")

scale = args.milliwatts * 1e-3 / float(fields[columns["total_w"]])
for name in ["internal_w", "switching_w", "leakage_w"]:
    fields[columns[name]] = repr(float(fields[columns[name]]) * scale)
fields[columns["total_w"]] = repr(args.milliwatts * 1e-3)
lines[number] = "\t".join(fields)

with open(args.target, "w") as target:
    target.write("\n".join(lines))
print(f"set {fields[columns['instance']]} to {args.milliwatts:g} mW")
