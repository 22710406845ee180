#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_view_ports.py : abstract's pins against the netlist's ports
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys


# Signal pins of the abstract
def lef_pins(path, top):
    pins = set()
    inside = False
    name = None
    supply = False
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", top]:
            inside = True
        elif inside and words[:2] == ["END", top]:
            break
        elif inside and words[:1] == ["PIN"]:
            name = words[1]
            supply = False
        elif inside and name and words[:1] == ["USE"]:
            supply = words[1] in ("POWER", "GROUND")
        elif inside and name and words == ["END", name]:
            if not supply:
                pins.add(name)
            name = None
    if not inside:
        raise RuntimeError(f"no macro {top} in {path}")
    return pins


# Netlist ports by bit
def netlist_ports(path, top):
    ports = set()
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;")
    inside = False
    for line in open(path):
        if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
            inside = True
            continue
        if not inside:
            continue
        if re.match(r"\s*endmodule\b", line):
            break
        match = declaration.match(line)
        if match:
            _, high, low, name = match.groups()
            if high is None:
                ports.add(name)
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports.add(f"{name}[{bit}]")
    if not inside:
        raise RuntimeError(f"no module {top} in {path}")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="raglan_einj")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = [f"abstract {arguments.lef}", f"netlist  {arguments.netlist}"]
    failures = 0
    try:
        pins = lef_pins(arguments.lef, arguments.top)
        ports = netlist_ports(arguments.netlist, arguments.top)
        lines.append(f"{len(pins)} signal pins, {len(ports)} ports")
        for name in sorted(ports - pins):
            lines.append(f"FAIL: port {name} has no pin in the abstract")
            failures += 1
        for name in sorted(pins - ports):
            lines.append(f"FAIL: pin {name} has no port in the netlist")
            failures += 1
        if not ports:
            lines.append("FAIL: no ports read")
            failures += 1
    except Exception as error:
        lines.append(f"FAIL: cannot read the views: {error}")
        failures += 1
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"view_ports: {verdict}")
    path = pathlib.Path(arguments.report)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
