#!/usr/bin/env python3
# ==============================================================================
# check_pins_b0.py  B0 top pins and outline against A0
# ==============================================================================

import argparse
import os
import subprocess
import sys
from decimal import Decimal, InvalidOperation

EDGES = ["west", "south", "east", "north"]


class Unreadable(Exception):
    pass


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def fatal(message):
    print(f"PINS FAIL: {message}")
    sys.exit(1)


# ==============================================================================
# Abstract of a final layout
# ==============================================================================
# The abstract is written without bloating, so that every routed shape of the
# layout is listed as an obstruction and the slot test sees it.
def write_abstract(odb, lef, threads):
    if not os.path.isfile(odb):
        raise Unreadable(f"no layout at {odb}")
    os.makedirs(os.path.dirname(os.path.abspath(lef)), exist_ok=True)
    if os.path.exists(lef):
        os.remove(lef)
    script = lef + ".tcl"
    with open(script, "w") as tcl:
        tcl.write(f"read_db {{{os.path.abspath(odb)}}}\n")
        tcl.write(f"write_abstract_lef {{{os.path.abspath(lef)}}}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(threads), script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(lef + ".log", "w") as log:
        log.write(result.stdout)
    if result.returncode != 0 or "[ERROR" in result.stdout:
        raise Unreadable(f"openroad could not write the abstract of {odb}, see {lef}.log")
    if not os.path.isfile(lef) or os.path.getsize(lef) == 0:
        raise Unreadable(f"openroad wrote no abstract of {odb}")


# ==============================================================================
# LEF reader
# ==============================================================================
# Only the statements that an abstract holds are read. Anything else stops the
# check, since a statement skipped could hide a shape.
class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as lef:
            for number, line in enumerate(lef, start=1):
                line = line.split("#", 1)[0]
                for word in line.replace(";", " ; ").split():
                    self.items.append((word, number))
        self.position = 0

    def next(self):
        if self.position >= len(self.items):
            raise Unreadable(f"{self.path} ends early")
        word, self.line = self.items[self.position]
        self.position += 1
        return word

    def until_semicolon(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect(self, wanted):
        word = self.next()
        if word != wanted:
            self.error(f"{word} where {wanted} belongs")

    def error(self, message):
        raise Unreadable(f"{self.path} line {self.line}: {message}")

    def done(self):
        return self.position >= len(self.items)


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.offsets = []
        self.pins = {}
        self.obstructions = []


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


def coordinate(tokens, word, dbu):
    try:
        value = Decimal(word) * dbu
    except InvalidOperation:
        tokens.error(f"{word} is not a number")
    if value != value.to_integral_value():
        tokens.error(f"{word} is off the database grid")
    return int(value)


def read_geometry(tokens, dbu, shapes):
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return
        if word == "LAYER":
            words = tokens.until_semicolon()
            if len(words) != 1:
                tokens.error(f"LAYER with rules {' '.join(words[1:])}")
            layer = words[0]
        elif word == "RECT":
            words = tokens.until_semicolon()
            if words and words[0] == "MASK":
                words = words[2:]
            if layer is None or len(words) != 4:
                tokens.error("RECT without a layer or with other than four values")
            x1, y1, x2, y2 = (coordinate(tokens, value, dbu) for value in words)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            tokens.error(f"{word} in a port or an obstruction")


def read_lef(path, macro_name):
    try:
        tokens = Tokens(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    dbu = None
    macro = None
    while not tokens.done():
        word = tokens.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.until_semicolon()
        elif word == "UNITS":
            while True:
                word = tokens.next()
                if word == "END":
                    tokens.expect("UNITS")
                    break
                words = tokens.until_semicolon()
                if word != "DATABASE" or len(words) != 2 or words[0] != "MICRONS":
                    tokens.error(f"{word} {' '.join(words)} in UNITS")
                dbu = int(words[1])
        elif word == "MACRO":
            name = tokens.next()
            if macro is not None:
                tokens.error(f"a second macro {name}")
            if dbu is None:
                tokens.error("MACRO before UNITS")
            macro = read_macro(tokens, name, dbu)
        elif word == "END":
            tokens.expect("LIBRARY")
            if not tokens.done():
                tokens.error("text after END LIBRARY")
            break
        else:
            tokens.error(f"{word} at the top of the file")
    else:
        raise Unreadable(f"{path} has no END LIBRARY")
    if macro is None or macro.name != macro_name:
        raise Unreadable(f"{path} holds no macro {macro_name}")
    if macro.size is None:
        raise Unreadable(f"{path} gives no SIZE")
    return macro, dbu


def read_macro(tokens, name, dbu):
    macro = Macro(name)
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                tokens.error(f"END of another macro than {name}")
            return macro
        if word in ("CLASS", "SYMMETRY", "SITE"):
            tokens.until_semicolon()
        elif word in ("FOREIGN", "ORIGIN"):
            words = tokens.until_semicolon()
            values = words[1:3] if word == "FOREIGN" else words[0:2]
            if len(values) == 2:
                offset = [coordinate(tokens, value, dbu) for value in values]
                macro.offsets.append((word, offset))
        elif word == "SIZE":
            words = tokens.until_semicolon()
            if len(words) != 3 or words[1] != "BY":
                tokens.error("SIZE not of the form W BY H")
            macro.size = (coordinate(tokens, words[0], dbu), coordinate(tokens, words[2], dbu))
        elif word == "PIN":
            pin = read_pin(tokens, tokens.next(), dbu)
            if pin.name in macro.pins:
                tokens.error(f"pin {pin.name} given twice")
            macro.pins[pin.name] = pin
        elif word == "OBS":
            read_geometry(tokens, dbu, macro.obstructions)
        else:
            tokens.error(f"{word} in macro {name}")


def read_pin(tokens, name, dbu):
    pin = Pin(name)
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                tokens.error(f"END of another pin than {name}")
            if not pin.shapes:
                tokens.error(f"pin {name} has no shape")
            return pin
        if word == "DIRECTION":
            pin.direction = " ".join(tokens.until_semicolon())
        elif word == "USE":
            pin.use = " ".join(tokens.until_semicolon())
        elif word == "SHAPE":
            tokens.until_semicolon()
        elif word == "PORT":
            read_geometry(tokens, dbu, pin.shapes)
        else:
            tokens.error(f"{word} in pin {name}")


# ==============================================================================
# Geometry
# ==============================================================================
def supply(pin):
    return pin.use in ("POWER", "GROUND")


def edges_of(pin, size):
    width, height = size
    edges = set()
    for _, x1, y1, x2, y2 in pin.shapes:
        if x1 == 0:
            edges.add("west")
        if y1 == 0:
            edges.add("south")
        if x2 == width:
            edges.add("east")
        if y2 == height:
            edges.add("north")
    return edges


def center_x(pin):
    return sum(shape[1] + shape[3] for shape in pin.shapes) / (2 * len(pin.shapes))


def layers(pin):
    return sorted({shape[0] for shape in pin.shapes})


def longest_in_order(ranks):
    # Indices of one longest increasing run within ranks, by patience sorting
    tails = []
    before = [None] * len(ranks)
    for index, rank in enumerate(ranks):
        low, high = 0, len(tails)
        while low < high:
            middle = (low + high) // 2
            if ranks[tails[middle]] < rank:
                low = middle + 1
            else:
                high = middle
        before[index] = tails[low - 1] if low > 0 else None
        if low == len(tails):
            tails.append(index)
        else:
            tails[low] = index
    kept = set()
    index = tails[-1] if tails else None
    while index is not None:
        kept.add(index)
        index = before[index]
    return kept


def outline(text):
    try:
        width, height = (Decimal(value) for value in text.lower().split("x"))
    except (ValueError, InvalidOperation):
        raise argparse.ArgumentTypeError(f"{text} is not of the form WxH")
    return width, height


# ==============================================================================
# Comparison
# ==============================================================================
def compare(args):
    sources = {}
    for revision, path in (("A0", args.a0), ("B0", args.b0)):
        if path.endswith(".odb"):
            lef = os.path.join(args.work, f"{revision.lower()}.lef")
            write_abstract(path, lef, args.threads)
            path = lef
        sources[revision] = path

    a0, a0_dbu = read_lef(sources["A0"], args.macro)
    b0, b0_dbu = read_lef(sources["B0"], args.macro)
    if a0_dbu != b0_dbu:
        fatal(f"A0 has {a0_dbu} and B0 {b0_dbu} database units per micron")
    dbu = a0_dbu

    def um(value):
        return f"{value / dbu:g}"

    expected = tuple(int(value * dbu) for value in args.a0_outline)
    if a0.size != expected:
        fatal(f"A0 is {um(a0.size[0])} x {um(a0.size[1])} um, not the A0 outline "
              f"{um(expected[0])} x {um(expected[1])} um")

    for revision, macro in (("A0", a0), ("B0", b0)):
        shapes = sum(len(pin.shapes) for pin in macro.pins.values())
        print(f"read {revision} {sources[revision]}: {um(macro.size[0])} x {um(macro.size[1])} um, "
              f"{len(macro.pins)} pins with {shapes} shapes, {len(macro.obstructions)} obstruction shapes")

    findings = 0

    def shape_text(shapes):
        return ", ".join(f"{layer} ({um(x1)} {um(y1)}) ({um(x2)} {um(y2)})"
                         for layer, x1, y1, x2, y2 in sorted(shapes))

    # --------------------------------------------------------------------------
    # Edges of each pin
    # --------------------------------------------------------------------------
    sides = {"A0": {edge: [] for edge in EDGES}, "B0": {edge: [] for edge in EDGES}}
    problems = []
    for revision, macro in (("A0", a0), ("B0", b0)):
        for name in sorted(macro.pins):
            pin = macro.pins[name]
            if supply(pin):
                continue
            edges = edges_of(pin, macro.size)
            if len(edges) != 1:
                where = " and ".join(sorted(edges)) if edges else "no edge"
                problems.append(f"  {revision} {name}: on {where}")
                continue
            sides[revision][edges.pop()].append(name)

    a0_signals = {name for name, pin in a0.pins.items() if not supply(pin)}
    b0_signals = {name for name, pin in b0.pins.items() if not supply(pin)}
    for name in sorted(a0_signals - b0_signals):
        problems.append(f"  {name}: in A0, missing in B0")
    for name in sorted(b0_signals - a0_signals):
        problems.append(f"  {name}: in B0, not in A0")
    for line in problems:
        print(line)
    if problems:
        print(f"FAIL pins: {counted(len(problems), 'pin')} on no edge, on two edges or in one revision only")
    else:
        print(f"PASS pins: {len(a0_signals)} signal pins in both, each on one edge")
    findings += len(problems)

    # --------------------------------------------------------------------------
    # West, south and east pins, unchanged
    # --------------------------------------------------------------------------
    for edge in ("west", "south", "east"):
        names = sides["A0"][edge]
        differ = 0
        for name in names:
            old = a0.pins[name]
            new = b0.pins.get(name)
            if new is None or name in sides["B0"]["north"]:
                continue
            if sorted(old.shapes) != sorted(new.shapes) or old.direction != new.direction:
                print(f"  {edge} {name}: A0 {old.direction} {shape_text(old.shapes)}, "
                      f"B0 {new.direction} {shape_text(new.shapes)}")
                differ += 1
        moved_in = [name for name in sides["B0"][edge] if name in a0_signals and name not in names]
        for name in moved_in:
            print(f"  {edge} {name}: on the {edge} edge in B0 only")
        count = differ + len(moved_in)
        if count:
            print(f"FAIL {edge}: {differ} of {len(names)} pins differ, {len(moved_in)} more in B0")
        else:
            print(f"PASS {edge}: {len(names)} of {len(names)} pins identical")
        findings += count

    # --------------------------------------------------------------------------
    # North pins, same set, layers and order
    # --------------------------------------------------------------------------
    old_north = sides["A0"]["north"]
    new_north = sides["B0"]["north"]
    count = 0
    for name in sorted(set(old_north) - set(new_north)):
        if name in b0_signals:
            print(f"  north {name}: left the north edge in B0")
            count += 1
    for name in sorted(set(new_north) - set(old_north)):
        if name in a0_signals:
            print(f"  north {name}: on the north edge in B0 only")
            count += 1
    common = set(old_north) & set(new_north)
    for name in sorted(common):
        if layers(a0.pins[name]) != layers(b0.pins[name]):
            print(f"  north {name}: A0 on {' '.join(layers(a0.pins[name]))}, "
                  f"B0 on {' '.join(layers(b0.pins[name]))}")
            count += 1

    old_order = sorted(common, key=lambda name: (center_x(a0.pins[name]), name))
    new_order = sorted(common, key=lambda name: (center_x(b0.pins[name]), name))
    for revision, macro, order in (("A0", a0, old_order), ("B0", b0, new_order)):
        for left, right in zip(order, order[1:]):
            if center_x(macro.pins[left]) == center_x(macro.pins[right]):
                print(f"  north {left}, {right}: at the same x in {revision}")
                count += 1
    rank = {name: index for index, name in enumerate(old_order)}
    kept = longest_in_order([rank[name] for name in new_order])

    def neighbours(order, index):
        left = order[index - 1] if index > 0 else "the west end"
        right = order[index + 1] if index + 1 < len(order) else "the east end"
        return f"{left} and {right}"

    for index, name in enumerate(new_order):
        if index not in kept:
            print(f"  north order {name}: between {neighbours(new_order, index)} in B0, "
                  f"between {neighbours(old_order, rank[name])} in A0")
            count += 1
    if count:
        print(f"FAIL north: {counted(count, 'finding')} among {len(old_north)} A0 and {len(new_north)} B0 pins")
    else:
        print(f"PASS north: {len(old_north)} pins, same set, layers and order")
    findings += count

    # --------------------------------------------------------------------------
    # B0 inside its slot
    # --------------------------------------------------------------------------
    slot = tuple(int(value * dbu) for value in args.slot)
    count = 0
    if b0.size != slot:
        print(f"  SIZE {um(b0.size[0])} x {um(b0.size[1])} um")
        count += 1
    for statement, offset in b0.offsets:
        if offset != [0, 0]:
            print(f"  {statement} at {um(offset[0])} {um(offset[1])}")
            count += 1
    outside = []
    for name in sorted(b0.pins):
        outside += [(f"pin {name}", shape) for shape in b0.pins[name].shapes]
    pin_shapes = len(outside)
    outside += [("obstruction", shape) for shape in b0.obstructions]
    beyond = 0
    for owner, (layer, x1, y1, x2, y2) in outside:
        if x1 < 0 or y1 < 0 or x2 > slot[0] or y2 > slot[1]:
            if beyond < args.shown:
                print(f"  {owner} {layer} ({um(x1)} {um(y1)}) ({um(x2)} {um(y2)}): beyond the slot")
            beyond += 1
    if beyond > args.shown:
        print(f"  {counted(beyond - args.shown, 'more shape')} beyond the slot")
    count += beyond
    if count:
        print(f"FAIL slot: {counted(count, 'finding')} against {um(slot[0])} x {um(slot[1])} um, "
              f"{beyond} of {len(outside)} shapes beyond it")
    else:
        print(f"PASS slot: SIZE {um(slot[0])} x {um(slot[1])} um, {pin_shapes} pin shapes and "
              f"{len(b0.obstructions)} obstruction shapes inside")
    findings += count

    if findings:
        print(f"PINS FAIL: {counted(findings, 'finding')}")
        return 1
    print("PINS PASS")
    return 0


# ==============================================================================
# Command line
# ==============================================================================
parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

abstract = commands.add_parser("abstract", help="write the abstract of a final layout")
abstract.add_argument("odb")
abstract.add_argument("lef")
abstract.add_argument("--threads", type=int, default=4)

check = commands.add_parser("compare", help="compare B0 with A0, each an .odb or a .lef")
check.add_argument("a0")
check.add_argument("b0")
check.add_argument("--work", required=True, help="folder for the abstracts of .odb inputs")
check.add_argument("--macro", default="dunlin_ra")
check.add_argument("--a0-outline", type=outline, required=True, help="A0 outline WxH in um")
check.add_argument("--slot", type=outline, required=True, help="B0 slot WxH in um")
check.add_argument("--shown", type=int, default=20, help="shapes beyond the slot listed one by one")
check.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

try:
    if args.command == "abstract":
        write_abstract(args.odb, args.lef, args.threads)
        print(f"wrote {args.lef}")
        sys.exit(0)
    sys.exit(compare(args))
except Unreadable as error:
    fatal(str(error))
