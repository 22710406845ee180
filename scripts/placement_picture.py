#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# placement_picture.py : PNG of units, macros and pins
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay

# Units in legend order
UNITS = [
    ("gen_lane",       "lane_lock",      0x1f77b4),
    ("gen_pair",       "deskew_pair",    0x2ca02c),
    ("u_deskew_ctrl",  "deskew_ctrl",    0xb5e61d),
    ("u_lane_reorder", "lane_reorder",   0xff7f0e),
    ("u_event_engine", "event_engine",   0xd62728),
    ("u_symbol_steer", "symbol_steer",   0x9467bd),
    ("u_reg_bank",     "reg_bank",       0x8c564b),
    ("u_ring_node",    "ring_node",      0xe377c2),
    ("u_reset_ctrl",   "reset_ctrl",     0x17becf),
    ("other",          "top buffers",    0xd0d0d0),
    ("macro",          "SRAM macros",    0x404040),
    ("pin",            "signal pins",    0x000000),
]
PIN_LENGTH = 5.0
PIN_WIDTH = 0.8
LEGEND_GAP = 14.0
LEGEND_PITCH = 11.0
TEXT_SIZE = 6.0


def pin_stub(box, die):
    """A bar from the die edge outwards, wide enough to see at this scale."""
    centre = box.center()
    half = PIN_WIDTH / 2
    if box.left <= die.left:
        return db.DBox(die.left - PIN_LENGTH, centre.y - half, die.left, centre.y + half)
    if box.right >= die.right:
        return db.DBox(die.right, centre.y - half, die.right + PIN_LENGTH, centre.y + half)
    if box.top >= die.top:
        return db.DBox(centre.x - half, die.top, centre.x + half, die.top + PIN_LENGTH)
    return db.DBox(centre.x - half, die.bottom - PIN_LENGTH, centre.x + half, die.bottom)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=520)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {kind: layout.layer(number, 0) for number, (kind, _, _) in enumerate(UNITS, start=1)}
    outline_layer = layout.layer(100, 0)

    # Boxes by unit
    die = None
    pins = []
    with open(arguments.boxes) as boxes:
        for line in boxes:
            fields = line.split()
            box = db.DBox(*map(float, fields[1:5]))
            if fields[0] == "die":
                die = box
            elif fields[0] == "pin":
                pins.append(box)
            else:
                kind = fields[0] if fields[0] in layers else "other"
                top.shapes(layers[kind]).insert(box)
    if die is None:
        print(f"{arguments.boxes}: no die line", file=sys.stderr)
        return 1
    for box in pins:
        top.shapes(layers["pin"]).insert(pin_stub(box, die))
    top.shapes(outline_layer).insert(db.DPath([die.p1, db.DPoint(die.left, die.top), die.p2,
                                               db.DPoint(die.right, die.bottom), die.p1], 0.6))

    # Legend east of the die
    legend_x = die.right + LEGEND_GAP
    legend_y = die.top - LEGEND_PITCH
    for kind, label, _ in UNITS:
        top.shapes(layers[kind]).insert(db.DBox(legend_x, legend_y, legend_x + 7.0, legend_y + 7.0))
        text = db.DText(label, db.DTrans(db.DVector(legend_x + 10.0, legend_y + 1.0)))
        text.size = TEXT_SIZE
        top.shapes(outline_layer).insert(text)
        legend_y -= LEGEND_PITCH

    # Layer colours and image
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", str(TEXT_SIZE))
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "placed"
    for number, (kind, _, colour) in enumerate(UNITS, start=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    outline = lay.LayerPropertiesNode()
    outline.source = "100/0"
    outline.fill_color = 0x000000
    outline.frame_color = 0x000000
    outline.dither_pattern = 0
    view.insert_layer(view.end_layers(), outline)
    view.max_hier()

    frame = db.DBox(die.left - PIN_LENGTH - 2.0, die.bottom - PIN_LENGTH - 2.0,
                    legend_x + 100.0, die.top + PIN_LENGTH + 2.0)
    view.zoom_box(frame)
    height = round(arguments.width * frame.height() / frame.width())
    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(output), arguments.width, height)
    print(f"{output}: {arguments.width} x {height}, {output.stat().st_size // 1024} kB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
