#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# correlate_summary.py : global-route estimate against extraction, by path
# ----------------------------------------------------------------------------
"""Joins the tables of correlate_parasitics.tcl for the two sides."""

import argparse
import statistics
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def read_paths(path, scale):
    paths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[2] == "none":
                continue
            rank, end, slack, wire, cell = fields
            if slack == "none":
                continue
            paths[end] = (int(rank), float(slack) * scale, float(wire) * scale, float(cell) * scale)
    return paths


def read_nets(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4:
                continue
            name, length, wire_cap = fields[0], float(fields[1]), fields[2]
            words = fields[4].split() if len(fields) > 4 else []
            lengths = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
            try:
                cap = float(wire_cap)
            except ValueError:
                cap = None
            nets[name] = (length, cap, lengths)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--global-stem", required=True)
    parser.add_argument("--routed-stem", required=True)
    parser.add_argument("--scale", type=float, default=1.0,
                        help="factor from the tables' time unit to ps")
    parser.add_argument("--count", type=int, default=200)
    args = parser.parse_args()

    estimated = read_paths(args.global_stem + ".paths.tsv", args.scale)
    routed = read_paths(args.routed_stem + ".paths.tsv", args.scale)
    common = sorted((end for end in routed if end in estimated), key=lambda end: routed[end][0])
    common = common[:args.count]
    if not common:
        sys.exit("no endpoint is timed on both sides")

    # Path slack changes
    deltas = [routed[end][1] - estimated[end][1] for end in common]
    wire_deltas = [routed[end][2] - estimated[end][2] for end in common]
    cell_deltas = [routed[end][3] - estimated[end][3] for end in common]
    print(f"paths timed on both sides: {len(common)}")
    print(f"slack, routed minus global route: mean {statistics.mean(deltas):+.1f} ps, "
          f"median {statistics.median(deltas):+.1f}, worst {min(deltas):+.1f}, best {max(deltas):+.1f}")
    print(f"  of which wire delay {-statistics.mean(wire_deltas):+.1f} ps and cell delay "
          f"{-statistics.mean(cell_deltas):+.1f} ps (mean change in slack)")
    print(f"worst slack: global route {min(estimated[end][1] for end in common):+.1f} ps, "
          f"routed {min(routed[end][1] for end in common):+.1f} ps")
    print()
    print("rank  endpoint                                                  global   routed    delta  wire d  cell d")
    for end in common[:25]:
        rank, slack, wire, cell = routed[end]
        _, g_slack, g_wire, g_cell = estimated[end]
        print(f"{rank:4d}  {end[:56]:56s} {g_slack:+7.1f}  {slack:+7.1f}  {slack - g_slack:+7.1f}"
              f"  {wire - g_wire:+6.1f}  {cell - g_cell:+6.1f}")

    # Net length and capacitance
    estimated_nets = read_nets(args.global_stem + ".nets.tsv")
    routed_nets = read_nets(args.routed_stem + ".nets.tsv")
    shared = [name for name in routed_nets if name in estimated_nets
              and routed_nets[name][1] is not None and estimated_nets[name][1] is not None]
    print()
    print(f"nets on these paths with both figures: {len(shared)}")
    if not shared:
        sys.exit("no net on these paths has both a global-route estimate and a routed extraction")
    total = {"global": [0.0, 0.0], "routed": [0.0, 0.0]}
    for name in shared:
        for side, table in (("global", estimated_nets), ("routed", routed_nets)):
            total[side][0] += table[name][0]
            total[side][1] += table[name][1]
    for side in ("global", "routed"):
        length, cap = total[side]
        print(f"  {side:6s} wire length {length:10.1f} um, wire capacitance {cap:9.1f} fF, "
              f"{1000 * cap / length:6.1f} aF/um")

    # Length by layer
    print()
    print("layer  guide um  routed um   share of routed")
    routed_sum = sum(sum(routed_nets[name][2].values()) for name in shared)
    for layer in LAYERS:
        guide = sum(estimated_nets[name][2].get(layer, 0.0) for name in shared)
        wire = sum(routed_nets[name][2].get(layer, 0.0) for name in shared)
        print(f"{layer:5s}  {guide:9.1f}  {wire:9.1f}   {100 * wire / routed_sum:5.1f}%")

    # Worst capacitance misses
    print()
    print("nets whose extracted wire capacitance exceeds the estimate most")
    ranked = sorted(shared, key=lambda name: routed_nets[name][1] - estimated_nets[name][1], reverse=True)
    for name in ranked[:12]:
        g_len, g_cap, g_layers = estimated_nets[name]
        r_len, r_cap, r_layers = routed_nets[name]
        layers = " ".join(f"{layer}:{r_layers[layer]:.0f}" for layer in LAYERS if r_layers.get(layer, 0) >= 1)
        print(f"  {name[:48]:48s} est {g_cap:6.2f} fF / {g_len:6.1f} um  routed {r_cap:6.2f} fF / "
              f"{r_len:6.1f} um  {layers}")


if __name__ == "__main__":
    main()
