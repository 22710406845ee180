#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ring_valid_unreset.py : ring_out_valid flop loses its reset
# ----------------------------------------------------------------------------

import re
import sys

OUTPUT_PINS = ("Y", "QN")

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
statements = list(re.finditer(r"^ (\w+) +(\\\S+ |\w+) *\((.*?)\);", text, flags=re.S | re.M))
driver = {}
for statement in statements:
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", statement.group(3)):
        if pin in OUTPUT_PINS:
            driver[net.strip()] = statement

# Walk back from the port through buffers and inverters to its flop
net = "ring_out_valid"
while True:
    statement = driver[net]
    pins = dict((pin, value.strip()) for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", statement.group(3)))
    if statement.group(1).startswith("SDFH"):
        break
    if set(pins) != {"A", "Y"}:
        sys.exit(f"{net} is driven by {statement.group(1)}, not a buffer chain")
    net = pins["A"]

# The flop's D takes its own QN, so it never leaves its power-up value. An
# escaped net name needs its closing space.
edited = re.sub(r"\.D\([^()]*\)", lambda found: f".D({pins['QN']} )", statement.group(0), count=1)
text = text[:statement.start()] + edited + text[statement.end():]
open(target, "w").write(text)
print(f"{statement.group(1)} {statement.group(2).strip()}: D {pins['D']} replaced by QN {pins['QN']}")
