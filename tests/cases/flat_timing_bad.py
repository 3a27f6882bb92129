# ==============================================================================
# flat_timing_bad.py  Bad results for flat timing, one fault each
# ==============================================================================
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["spef-left-out", "clock-load", "pin-load"])
parser.add_argument("source", help="results folder of one level")
parser.add_argument("target", help="folder for the bad copy")
parser.add_argument("--pin", default="u_quad3:core_clk", help="partition pin that takes the load")
parser.add_argument("--load", type=float, default=60.0, help="added load in fF")
args = parser.parse_args()

os.makedirs(args.target, exist_ok=True)
netlist = os.path.join(args.target, "6_final.v")
if os.path.lexists(netlist):
    os.remove(netlist)
os.symlink(os.path.abspath(os.path.join(args.source, "6_final.v")), netlist)

with open(os.path.join(args.source, "6_final.spef")) as spef:
    lines = spef.read().split("\n")

# ------------------------------------------------------------------------------
# Partition SPEF left out
# ------------------------------------------------------------------------------
# The header and the first net stay, since OpenSTA refuses a SPEF without
# nets, and every other net loses its parasitics.
if args.fault == "spef-left-out":
    starts = [index for index, line in enumerate(lines) if line.startswith("*D_NET")]
    with open(os.path.join(args.target, "6_final.spef"), "w") as bad:
        bad.write("\n".join(lines[:starts[1]]) + "\n")
    print(f"left out {len(starts) - 1} of {len(starts)} nets of {args.source}/6_final.spef")
    sys.exit(0)

# ------------------------------------------------------------------------------
# Load on one partition pin
# ------------------------------------------------------------------------------
# The top net into the pin gets a grounded load at the pin. On a clock pin
# (clock-load), its driver and the partition's first clock buffer slow down,
# and every register of the partition sees core_clk later by more than the
# skew limit. On a data pin (pin-load), the edge at the pin and at the first
# cell behind it slows beyond the slew limit.
names = {}
cap_scale = None
for line in lines:
    if line.startswith("*C_UNIT"):
        value, unit = line.split()[1:3]
        cap_scale = float(value) * {"PF": 1e-12, "FF": 1e-15}[unit.upper()]
    match = re.match(r"^(\*\d+) (\S+)$", line)
    if match:
        names[match.group(1)] = match.group(2)

instance, port = args.pin.split(":")
mapped = [key for key, name in names.items() if name == instance]
pin_nodes = {f"{key}:{port}" for key in mapped} | {args.pin}

net_start = None
done = False
for index, line in enumerate(lines):
    if line.startswith("*D_NET"):
        net_start = index
    words = line.split()
    if net_start is not None and len(words) >= 3 and words[0].isdigit() and words[1] in pin_nodes and not done:
        total = lines[net_start].split()
        load = args.load * 1e-15 / cap_scale
        if len(words) == 3:
            lines[index] = f"{words[0]} {words[1]} {float(words[2]) + load:g}"
            lines[net_start] = f"{total[0]} {total[1]} {float(total[2]) + load:g}"
            done = True
            print(f"added {args.load:g} fF at {args.pin} on net {names.get(total[1], total[1])}")

if not done:
    sys.exit(f"no ground capacitance at {args.pin} in {args.source}/6_final.spef")
with open(os.path.join(args.target, "6_final.spef"), "w") as bad:
    bad.write("\n".join(lines))
