#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_picture.py : small PNG of the final layout
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

import klayout.lay as lay

# Routing layers from M2 up, with the die outline. Cell interiors are left
# out, since at this size they only grey the core.
LAYERS = [
    ("M2", 20, 0xc8d8ec), ("M3", 30, 0x9dbbe0), ("M4", 40, 0x6f9bd1),
    ("M5", 50, 0x4f7fc0), ("M6", 60, 0xd9823b), ("M7", 70, 0xb03a2e),
]
DIE_AREA = 235


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=560)
    arguments = parser.parse_args()

    # Layers and colours
    view = lay.LayoutView()
    index = view.load_layout(arguments.gds)
    layout = view.cellview(index).layout()
    view.max_hier()
    view.clear_layers()
    for name, number, colour in LAYERS:
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    outline = lay.LayerProperties()
    outline.source = f"{DIE_AREA}/0@1"
    outline.frame_color = 0x000000
    outline.dither_pattern = 1
    view.insert_layer(view.end_layers(), outline)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    # Image of the die
    die = layout.top_cell().dbbox_per_layer(layout.layer(DIE_AREA, 0))
    view.zoom_box(die.enlarged(1.0, 1.0))
    height = round(arguments.width * (die.height() + 2.0) / (die.width() + 2.0))
    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(output), arguments.width, height)
    print(f"{output}: {arguments.width} x {height}, {output.stat().st_size // 1024} kB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
