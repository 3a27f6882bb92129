# ==============================================================================
# routed_picture.py  PNG picture of a routed level from its GDS
# ==============================================================================

import argparse

import klayout.lay as lay

# GDS layer of each drawn metal in the platform's map, and its colour
METALS = [
    ("M2", 20, 0x90a4ae),
    ("M3", 30, 0x64b5f6),
    ("M4", 40, 0x81c784),
    ("M5", 50, 0xffb74d),
    ("M6", 60, 0xe57373),
    ("M7", 70, 0xba68c8),
    ("M8", 80, 0x4db6ac),
    ("M9", 90, 0x795548),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, False)
    view.clear_layers()
    for name, layer, colour in METALS:
        properties = lay.LayerProperties()
        properties.source = f"{layer}/0"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()

    box = view.active_cellview().cell.bbox()
    height = int(args.width * box.height() / max(box.width(), 1))
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
