#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_picture.py : small PNG of the final layout
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

import klayout.lay as lay

# Cell interiors and the lowest layers hide the floorplan at this size, so
# the picture shows the macros, M2 to M7 and the vias between them.
SHOWN = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 100}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=640)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds)
    view.load_layer_props(arguments.lyp)
    view.max_hier()
    for layer in view.each_layer():
        layer.visible = layer.source_layer in SHOWN
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_fit()
    box = view.box()
    height = round(arguments.width * box.height() / box.width())
    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(output), arguments.width, height)
    print(f"{output}: {arguments.width} x {height}, {output.stat().st_size // 1024} kB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
