#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_layers.py : nothing above M7 in the stream, abstract and DEF
# ----------------------------------------------------------------------------

import argparse
import collections
import pathlib
import sys

# GDS layers, kept and removed
STACK = {"V0": 18, "M1": 19, "M2": 20, "V1": 21, "V2": 25, "M3": 30, "V3": 35, "M4": 40,
         "V4": 45, "M5": 50, "V5": 55, "M6": 60, "V6": 65, "M7": 70}
REMOVED = {"V7": 75, "M8": 80, "V8": 85, "M9": 90, "V9": 95}

# Removed layer and via names
REMOVED_NAMES = set(REMOVED) | {"Pad", "VIA78", "VIA89", "VIA9Pad"}


# Shape count by GDS layer
def check_stream(path, top, lines):
    import klayout.db as db

    failures = 0
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise RuntimeError(f"no top cell {top}")
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        for _ in cell.begin_shapes_rec(index).each():
            count += 1
        if count:
            shapes[(info.layer, info.datatype)] = count
    names = {number: name for name, number in {**STACK, **REMOVED}.items()}
    for (layer, datatype), count in sorted(shapes.items()):
        label = names.get(layer, "")
        lines.append(f"{layer:4d}/{datatype:<4d} {label:3s} {count:10d} shapes")
        if layer in REMOVED.values():
            lines.append(f"FAIL: stream: {count} shapes on {label} ({layer}/{datatype})")
            failures += 1
    for name in ("M1", "M7"):
        if not any(layer == STACK[name] for layer, _ in shapes):
            lines.append(f"FAIL: stream: no shape on {name}, so the stream is incomplete")
            failures += 1
    return failures


# Layer references in LEF or DEF
def check_text(path, kind, lines):
    failures = 0
    counts = collections.Counter()
    watched = set(STACK) | REMOVED_NAMES
    with open(path) as stream:
        for line in stream:
            for word in line.split():
                if word in watched:
                    counts[word] += 1
    for name, count in sorted(counts.items()):
        lines.append(f"{name:9s} {count:10d} references")
        if name in REMOVED_NAMES:
            lines.append(f"FAIL: {kind}: {count} references to {name}")
            failures += 1
    if not counts["M7"]:
        lines.append(f"FAIL: {kind}: no reference to M7, so the file is incomplete")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--top", default="raglan_einj")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    views = [("stream", arguments.gds), ("abstract", arguments.lef), ("DEF", arguments.def_file)]
    views = [(kind, path) for kind, path in views if path]
    lines = []
    failures = 0
    if not views:
        lines.append("FAIL: no view given")
        failures += 1
    for kind, path in views:
        lines.append(f"{kind} {path}")
        try:
            if kind == "stream":
                failures += check_stream(path, arguments.top, lines)
            else:
                failures += check_text(path, kind, lines)
        except Exception as error:
            lines.append(f"FAIL: {kind}: cannot read {path}: {error}")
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
