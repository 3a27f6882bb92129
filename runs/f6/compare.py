# compare.py  Probe F6: slew at each load of a partition output, top's sign-off
# reading against the flat design's (runs/f6_view_output_drive.rst).
# Usage: compare.py TOP.txt FLAT.txt (the outputs of top_probe.tcl and of
# flat_probe_tail.tcl)
import statistics
import sys

top = {}
for line in open(sys.argv[1]):
    pin, load, slew, pin_slew = line.split()
    top[(pin, load)] = (float(slew), float(pin_slew))
flat = {}
for line in open(sys.argv[2]):
    words = line.split()
    flat[(words[0], words[1])] = (float(words[2]), words[3] if len(words) > 3 else "",
                                  float(words[4]) if len(words) > 4 else float("nan"))
common = sorted(set(top) & set(flat))
print(f"loads: top {len(top)}, flat {len(flat)}, in both {len(common)}")
if not common:
    sys.exit("no load in both readings")
diffs = [(flat[key][0] - top[key][0], key) for key in common]
values = [d for d, _ in diffs]
print(f"flat minus top (ps): median {statistics.median(values):.1f}, "
      f"min {min(values):.1f}, max {max(values):.1f}")
for bound in (10, 25, 50):
    print(f"flat over top by more than {bound} ps: {sum(1 for d in values if d > bound)} loads")
print(f"top over flat by more than 25 ps: {sum(1 for d in values if d < -25)} loads")
print(f"worst load slew: top {max(v[0] for v in top.values()):.1f} ps, "
      f"flat {max(v[0] for v in flat.values()):.1f} ps")
print("largest gaps (flat over top):")
for diff, key in sorted(diffs, reverse=True)[:6]:
    print(f"  {diff:+6.1f}  {key[0]} -> {key[1]}: top {top[key][0]:.1f} (view pin "
          f"{top[key][1]:.1f}), flat {flat[key][0]:.1f} (driver {flat[key][1]} {flat[key][2]:.1f})")
