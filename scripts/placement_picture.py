#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# placement_picture.py : PNG of instance boxes coloured by unit
# ----------------------------------------------------------------------------

import argparse

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "macro":              0x808080,
    "gen_lane":           0x1f77b4,
    "gen_pair":           0x2ca02c,
    "u_deskew_ctrl":      0x98df8a,
    "u_lane_reorder":     0xff7f0e,
    "u_event_engine":     0xd62728,
    "u_symbol_steer":     0x9467bd,
    "u_reg_bank":         0x8c564b,
    "u_ring_node":        0xe377c2,
    "u_reset_ctrl":       0x17becf,
    "other":              0xbcbd22,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=560)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {unit: layout.layer(number, 0) for number, unit in enumerate(COLOURS, start=1)}

    die = None
    with open(arguments.boxes) as boxes:
        for line in boxes:
            fields = line.split()
            box = db.DBox(*map(float, fields[1:5]))
            if fields[0] == "die":
                die = box
                continue
            unit = fields[0] if fields[0] in layers else "other"
            top.shapes(layers[unit]).insert(box)
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.DPath([die.p1, db.DPoint(die.left, die.top), die.p2,
                                          db.DPoint(die.right, die.bottom), die.p1], 0.5))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "placed"
    for unit, colour in list(COLOURS.items()) + [("outline", 0x000000)]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{100 if unit == 'outline' else list(COLOURS).index(unit) + 1}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(arguments.width * die.height() / die.width())
    view.save_image(arguments.output, arguments.width, height)


if __name__ == "__main__":
    main()
