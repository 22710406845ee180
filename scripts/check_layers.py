#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_layers.py : no shape above M7 in the stream
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

# GDS layer numbers of the kit's map, from M1 to M7 with their cuts, and the
# layers that the cut stack removes.
STACK = {"V0": 18, "M1": 19, "M2": 20, "V1": 21, "V2": 25, "M3": 30, "V3": 35, "M4": 40,
         "V4": 45, "M5": 50, "V5": 55, "M6": 60, "V6": 65, "M7": 70}
REMOVED = {"V7": 75, "M8": 80, "V8": 85, "M9": 90, "V9": 95}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="raglan_einj")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = [f"stream {arguments.gds}"]
    failures = 0
    try:
        import klayout.db as db

        layout = db.Layout()
        layout.read(arguments.gds)
        top = layout.cell(arguments.top)
        if top is None:
            raise RuntimeError(f"no top cell {arguments.top}")
        shapes = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            count = 0
            for _ in top.begin_shapes_rec(index).each():
                count += 1
            if count:
                shapes[(info.layer, info.datatype)] = count
        names = {number: name for name, number in {**STACK, **REMOVED}.items()}
        for (layer, datatype), count in sorted(shapes.items()):
            label = names.get(layer, "")
            lines.append(f"{layer:4d}/{datatype:<4d} {label:3s} {count:10d} shapes")
            if layer in REMOVED.values():
                lines.append(f"FAIL: {count} shapes on {label} ({layer}/{datatype})")
                failures += 1
        for name in ("M1", "M7"):
            if not any(layer == STACK[name] for layer, _ in shapes):
                lines.append(f"FAIL: no shape on {name}, so the stream is incomplete")
                failures += 1
    except Exception as error:
        lines.append(f"FAIL: cannot read the stream: {error}")
        failures += 1
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"layers: {verdict}")
    path = pathlib.Path(arguments.report)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
