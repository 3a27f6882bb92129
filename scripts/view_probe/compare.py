#!/usr/bin/env python3
# ==============================================================================
# compare.py  View probe: the top's reading of each partition pin against the
#             flat design's (scripts/view_probe/run.sh)
# ==============================================================================
# Usage: compare.py TOP.txt FLAT.txt LABEL
# Inputs: the slack at each partition data input, where the top reads the
# view's setup and hold arcs and the flat design the cells behind the pin
# (gap = top minus flat: above zero the view is optimistic), and the slew at
# the pin. Outputs: the slew at each leaf load of a partition output's net
# (gap = flat minus top: above zero the view is optimistic).
import math
import statistics
import sys


def number(word):
    try:
        value = float(word)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def read(path):
    inputs, outputs = {}, {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "IN" and len(words) == 5:
            inputs[words[1]] = tuple(number(word) for word in words[2:5])
        elif words[0] == "OUT" and len(words) >= 4:
            outputs[(words[1], words[2])] = number(words[3])
        else:
            sys.exit(f"{path}: unparsed line: {line.strip()}")
    return inputs, outputs


top_in, top_out = read(sys.argv[1])
flat_in, flat_out = read(sys.argv[2])
label = sys.argv[3]
if not top_in or not flat_in or not top_out or not flat_out:
    sys.exit(f"{label}: a reading has no inputs or no outputs")

print(f"== {label}")
pins = sorted(set(top_in) & set(flat_in))
print(f"inputs: top {len(top_in)}, flat {len(flat_in)}, in both {len(pins)}")


def gaps(index):
    values = []
    for pin in pins:
        top, flat = top_in[pin][index], flat_in[pin][index]
        if top is not None and flat is not None:
            values.append((top - flat, pin, top, flat))
    return values


for index, check in ((0, "setup"), (1, "hold")):
    values = gaps(index)
    if not values:
        print(f"  {check}: no pin timed in both readings")
        continue
    diffs = [value[0] for value in values]
    print(f"  {check} slack, top minus flat (ps), {len(values)} pins timed in both: "
          f"median {statistics.median(diffs):+.1f}, min {min(diffs):+.1f}, max {max(diffs):+.1f}")
    print(f"    view optimistic by more than 5 / 10 / 25 ps: "
          f"{sum(d > 5 for d in diffs)} / {sum(d > 10 for d in diffs)} / {sum(d > 25 for d in diffs)} pins; "
          f"pessimistic by more than 25 ps: {sum(d < -25 for d in diffs)}")
    print(f"    worst slack at these pins: top {min(v[2] for v in values):.1f}, "
          f"flat {min(v[3] for v in values):.1f}")
    for diff, pin, top, flat in sorted(values, reverse=True)[:3]:
        print(f"    most optimistic {diff:+.1f}: {pin} top {top:.1f} flat {flat:.1f}")
slews = [(flat_in[pin][2] - top_in[pin][2], pin) for pin in pins
         if top_in[pin][2] is not None and flat_in[pin][2] is not None]
if slews:
    diffs = [value[0] for value in slews]
    print(f"  input slew, first cell (flat) minus view pin (top), ps: median "
          f"{statistics.median(diffs):+.1f}, max {max(diffs):+.1f} at {max(slews)[1]}; "
          f"worst flat {max(flat_in[pin][2] for _, pin in slews):.1f}")

loads = sorted(set(top_out) & set(flat_out))
print(f"output loads: top {len(top_out)}, flat {len(flat_out)}, in both {len(loads)}")
values = [(flat_out[key] - top_out[key], key) for key in loads
          if flat_out[key] is not None and top_out[key] is not None]
if values:
    diffs = [value[0] for value in values]
    print(f"  load slew, flat minus top (ps): median {statistics.median(diffs):+.1f}, "
          f"min {min(diffs):+.1f}, max {max(diffs):+.1f}")
    print(f"    flat over top by more than 10 / 25 / 50 ps: "
          f"{sum(d > 10 for d in diffs)} / {sum(d > 25 for d in diffs)} / {sum(d > 50 for d in diffs)} loads; "
          f"top over flat by more than 25 ps: {sum(d < -25 for d in diffs)}")
    print(f"    worst load slew: top {max(v for v in top_out.values() if v is not None):.1f}, "
          f"flat {max(v for v in flat_out.values() if v is not None):.1f}")
    for diff, key in sorted(values, reverse=True)[:3]:
        print(f"    largest {diff:+.1f}: {key[0]} -> {key[1]} top {top_out[key]:.1f} flat {flat_out[key]:.1f}")
