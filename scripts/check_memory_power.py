#!/usr/bin/env python3
# ==============================================================================
# check_memory_power.py  Workload power of each memory macro against a floor
# ==============================================================================

import argparse
import math
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWERS  = COLUMNS[2:]

parser = argparse.ArgumentParser()
parser.add_argument("table", help="instances.tsv of the sign-off power check")
parser.add_argument("--cell", action="append", required=True, help="memory cell name, repeatable")
parser.add_argument("--count", type=int, required=True, help="memory instances expected")
parser.add_argument("--floor-mw", type=float, required=True, help="least total power of one memory")
args = parser.parse_args()


def fail(message):
    print(f"MEMORY POWER FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Read the table
# ------------------------------------------------------------------------------
try:
    with open(args.table) as table:
        lines = table.read().split("\n")
except OSError as error:
    fail(f"cannot read {args.table}: {error.strerror}")

if lines and lines[-1] == "":
    lines.pop()
if not lines:
    fail(f"{args.table} is empty")

header = lines[0].split("\t")
missing = [name for name in COLUMNS if name not in header]
if missing:
    fail(f"{args.table} has no column {', '.join(missing)}")
if len(set(header)) != len(header):
    fail(f"{args.table} repeats a column in its header")
index = {name: header.index(name) for name in COLUMNS}

memories = []
unparsed = []
for number, line in enumerate(lines[1:], start=2):
    fields = line.split("\t")
    if len(fields) != len(header) or not fields[index["instance"]] or not fields[index["cell"]]:
        unparsed.append(number)
        continue
    try:
        power = {name: float(fields[index[name]]) for name in POWERS}
    except ValueError:
        unparsed.append(number)
        continue
    if not all(math.isfinite(value) and value >= 0 for value in power.values()):
        unparsed.append(number)
        continue
    if fields[index["cell"]] in args.cell:
        memories.append((number, fields[index["instance"]], fields[index["cell"]], power))

if unparsed:
    shown = ", ".join(str(number) for number in unparsed[:10])
    noun = "line" if len(unparsed) == 1 else "lines"
    fail(f"{len(unparsed)} {noun} of {args.table} not read ({shown})")

# ------------------------------------------------------------------------------
# Judge each memory
# ------------------------------------------------------------------------------
# A total that differs from its three parts means that the columns were not
# read as the power check wrote them.
failures = 0
total_mw = 0.0
for number, instance, cell, power in memories:
    watts = power["total_w"]
    parts = power["internal_w"] + power["switching_w"] + power["leakage_w"]
    milliwatts = watts * 1e3
    total_mw += milliwatts
    if not math.isclose(watts, parts, rel_tol=1e-6, abs_tol=1e-15):
        print(f"FAIL {instance} {cell}: total {milliwatts:.3f} mW, parts add up to {parts * 1e3:.3f} mW (line {number})")
        failures += 1
    elif milliwatts < args.floor_mw:
        print(f"FAIL {instance} {cell}: {milliwatts:.3f} mW, below {args.floor_mw:g} mW")
        failures += 1
    else:
        print(f"PASS {instance} {cell}: {milliwatts:.3f} mW")

cells = ", ".join(args.cell)
if len(memories) != args.count:
    print(f"FAIL count: {len(memories)} instances of {cells}, expected {args.count}")
    failures += 1

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
if not memories:
    fail(f"no instance of {cells} in {args.table}")
if failures:
    noun = "finding" if failures == 1 else "findings"
    fail(f"{failures} {noun} among {len(memories)} instances of {cells} "
         f"({args.count} expected, each at {args.floor_mw:g} mW or more)")
print(f"MEMORY POWER PASS: {len(memories)} instances of {cells} at {args.floor_mw:g} mW or more, "
      f"{total_mw:.3f} mW in all")
