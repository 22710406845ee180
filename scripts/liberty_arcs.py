#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# liberty_arcs.py : lane port arcs of a block Liberty, summarised
# ----------------------------------------------------------------------------
"""Print the range over the lane ports of each arc in a block Liberty view.

Constraints are the larger of the rise and fall values. Clock-to-output is
read at the SDC's output load, interpolated in the load table.
"""

import argparse
import bisect
import re
import sys

LANE_BUSES = ("in_data", "in_valid", "out_data", "out_valid")


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",")]


# Linear interpolation in load
def at_load(index, values, load):
    if load <= index[0]:
        return values[0]
    if load >= index[-1]:
        return values[-1]
    upper = bisect.bisect_left(index, load)
    share = (load - index[upper - 1]) / (index[upper] - index[upper - 1])
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def read_arcs(path, load):
    arcs = {}
    pin = None
    kind = None
    table = None
    index = None
    with open(path) as liberty:
        for line in liberty:
            line = line.strip()
            match = re.match(r'pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"timing_type\s*:\s*(\w+)", line)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\(", line)
            if match:
                table = match.group(1)
                index = None
                continue
            match = re.match(r"index_1\((.*)\);", line)
            if match and table:
                index = numbers(match.group(1))
                continue
            match = re.match(r"values\((.*)\);", line)
            if match and table and pin and kind:
                bus = pin.split("[")[0]
                if bus not in LANE_BUSES:
                    table = None
                    continue
                values = numbers(match.group(1))
                if table.startswith("cell_"):
                    if index is None:
                        sys.exit(f"{path}: {pin} {table} has no load index")
                    value = at_load(index, values, load)
                else:
                    value = values[0]
                key = (bus, kind)
                previous = arcs.setdefault(key, {}).get(pin)
                arcs[key][pin] = value if previous is None else max(previous, value)
                table = None
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--load", type=float, default=4.0, help="output load in fF")
    args = parser.parse_args()
    for path in args.liberty:
        arcs = read_arcs(path, args.load)
        if not arcs:
            sys.exit(f"{path}: no lane port arcs")
        print(path)
        for (bus, kind), by_pin in sorted(arcs.items()):
            values = list(by_pin.values())
            print(f"  {bus:10s} {kind:13s} {len(values):4d} pins  "
                  f"{min(values):8.1f} to {max(values):8.1f} ps")


if __name__ == "__main__":
    main()
