# ==============================================================================
# pins_b0_bad.py  B0 stand-in abstracts derived from the A0 abstract
# ==============================================================================

import argparse
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=["good", "south-moved", "north-swapped", "beyond-slot"])
parser.add_argument("source", help="A0 abstract")
parser.add_argument("target", help="B0 stand-in")
parser.add_argument("--shrink", type=Decimal, default=Decimal(9), help="height given up, um")
parser.add_argument("--tech-lef", help="technology LEF, for the track pitch of a moved pin")
args = parser.parse_args()


def text(value):
    return format(value.normalize(), "f")


def center(rects):
    return sum(rect[0] + rect[2] for rect in rects) / (2 * len(rects))


with open(args.source) as source:
    lines = source.read().split("\n")

# ------------------------------------------------------------------------------
# Read pins, obstructions and the outline
# ------------------------------------------------------------------------------
rect_form = re.compile(r"^(\s*)RECT\s+(MASK \d+ )?(\S+) (\S+) (\S+) (\S+) ;$")
rects = {}
pins = {}
supply = set()
obstructions = []
layer_of = {}
size_line = None
pin = None
layer = None
for number, line in enumerate(lines):
    words = line.split()
    if not words:
        continue
    if words[0] == "SIZE":
        size_line = number
        width, height = Decimal(words[1]), Decimal(words[3])
    elif words[0] == "PIN":
        pin = words[1]
        pins[pin] = []
    elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
        supply.add(pin)
    elif words[0] == "OBS":
        pin = "OBS"
    elif words[0] == "END" and len(words) == 2 and words[1] == pin:
        pin = None
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        match = rect_form.match(line)
        if not match or pin is None:
            sys.exit(f"{args.source} line {number + 1}: RECT not read")
        rects[number] = [Decimal(value) for value in match.group(3, 4, 5, 6)]
        layer_of[number] = layer
        if pin == "OBS":
            obstructions.append(number)
        else:
            pins[pin].append(number)
if size_line is None:
    sys.exit(f"no SIZE in {args.source}")

north = [name for name, numbers in pins.items()
         if name not in supply and any(rects[number][3] == height for number in numbers)]
south = [name for name, numbers in pins.items()
         if name not in supply and any(rects[number][1] == 0 for number in numbers)]
new_height = height - args.shrink

# ------------------------------------------------------------------------------
# Good stand-in
# ------------------------------------------------------------------------------
# North pins move down with the edge. Supply straps and obstructions are cut
# at the new edge, and shapes wholly above it are dropped.
lines[size_line] = lines[size_line].replace(f"BY {text(height)}", f"BY {text(new_height)}")
for name in north:
    for number in pins[name]:
        rects[number][1] -= args.shrink
        rects[number][3] -= args.shrink

clipped = []
dropped = set()
others = obstructions + [number for name in supply for number in pins[name]]
for number in sorted(others):
    rect = rects[number]
    if rect[1] >= new_height:
        dropped.add(number)
    elif rect[3] > new_height:
        clipped.append((number, rect[3]))
        rect[3] = new_height
print(f"stand-in B0: SIZE {text(width)} x {text(new_height)} um, {len(north)} north pins down by "
      f"{text(args.shrink)} um, {len(clipped)} shapes cut and {len(dropped)} dropped above the new edge")

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------
if args.case == "south-moved":
    name = min(south, key=lambda name: (center([rects[number] for number in pins[name]]), name))
    layer = layer_of[pins[name][0]]
    pitch = None
    in_layer = False
    for line in open(args.tech_lef):
        words = line.replace(";", " ").split()
        if words[:2] == ["LAYER", layer]:
            in_layer = True
        elif in_layer and words[:1] == ["PITCH"]:
            pitch = Decimal(words[1])
            break
        elif in_layer and words[:2] == ["END", layer]:
            break
    if pitch is None:
        sys.exit(f"no PITCH of {layer} in {args.tech_lef}")
    for number in pins[name]:
        rects[number][0] += pitch
        rects[number][2] += pitch
    print(f"moved south pin {name} on {layer} by {text(pitch)} um in x")

if args.case == "north-swapped":
    order = sorted(north, key=lambda name: (center([rects[number] for number in pins[name]]), name))
    first, second = order[len(order) // 2 - 1], order[len(order) // 2]
    first_x = min(rects[number][0] for number in pins[first])
    second_x = min(rects[number][0] for number in pins[second])
    for name, shift in ((first, second_x - first_x), (second, first_x - second_x)):
        for number in pins[name]:
            rects[number][0] += shift
            rects[number][2] += shift
    print(f"swapped north pins {first} and {second}")

if args.case == "beyond-slot":
    reaching = [(top, -number) for number, top in clipped if number in obstructions]
    if not reaching:
        sys.exit(f"no obstruction of {args.source} reaches above the new edge")
    top, number = max(reaching)
    number = -number
    rects[number][3] = top
    x1, y1, x2, y2 = rects[number]
    print(f"left obstruction {layer_of[number]} ({text(x1)} {text(y1)}) ({text(x2)} {text(y2)}) "
          f"at its A0 extent")

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------
# A layer left without shapes loses its LAYER line as well.
for number, rect in rects.items():
    if number not in dropped:
        match = rect_form.match(lines[number])
        mask = match.group(2) or ""
        lines[number] = f"{match.group(1)}RECT  {mask}{' '.join(text(value) for value in rect)} ;"
kept = []
for number, line in enumerate(lines):
    if number in dropped:
        continue
    if line.split()[:1] != ["RECT"] and kept and kept[-1].split()[:1] == ["LAYER"]:
        kept.pop()
    kept.append(line)
with open(args.target, "w") as target:
    target.write("\n".join(kept))
