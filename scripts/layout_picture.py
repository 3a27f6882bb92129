# ==============================================================================
# layout_picture.py  PNG picture of a placed partition from its DEF
# ==============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Drawing order and colour of each class of instance
CLASSES = [
    ("logic",   0xb8c4d6),
    ("buffers", 0x5b7fb8),
    ("flops",   0xe08a2c),
    ("gates",   0xc2185b),
    ("taps",    0x9e9e9e),
    ("macros",  0x2e7d32),
    ("pins",    0x000000),
]


def cell_class(master):
    if master.startswith(("fakeram", "fakeregfile")):
        return "macros"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("SDF", "DFF", "ASYNC")):
        return "flops"
    if master.startswith("ICG"):
        return "gates"
    if master.startswith(("BUF", "HB")):
        return "buffers"
    return "logic"


def master_sizes(lef_files):
    sizes = {}
    for lef_file in lef_files:
        with open(lef_file) as lef:
            master = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(def_file):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    placements = re.findall(
        r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
        components, re.S)
    pins = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    pin_boxes = []
    for pin in pins.split("\n- ")[1:]:
        if "+ USE POWER" in pin or "+ USE GROUND" in pin or "+ SPECIAL" in pin:
            continue
        rect = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pin)
        if rect and place:
            x1, y1, x2, y2 = (int(value) for value in rect.groups())
            x, y = (int(value) for value in place.groups())
            pin_boxes.append((x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))
    return units, die, placements, pin_boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    arguments = parser.parse_args()

    sizes = master_sizes(arguments.lef)
    units, die, placements, pin_boxes = read_def(arguments.def_file)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    canvas = layout.create_cell("placement")
    layers = {name: layout.layer(index, 0) for index, (name, _) in enumerate(CLASSES)}

    for master, x, y, orient in placements:
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
        canvas.shapes(layers[cell_class(master)]).insert(box)

    # Pins are widened so that they show at picture scale.
    grow = units // 4
    for x1, y1, x2, y2 in pin_boxes:
        canvas.shapes(layers["pins"]).insert(db.Box(x1, y1, x2, y2).enlarged(grow, grow))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for index, (name, colour) in enumerate(CLASSES):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] / units - 1, die[1] / units - 1, die[2] / units + 1, die[3] / units + 1))

    height = int(arguments.width * (die[3] - die[1] + 2 * units) / (die[2] - die[0] + 2 * units))
    view.save_image(arguments.out, arguments.width, height)


if __name__ == "__main__":
    main()
