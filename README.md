# Raglan-EINJ

Raglan-EINJ is the RS-FEC symbol-error injector slice of a 400GBASE-R
conformance tester. Sixteen 32-bit lanes enter on the west edge, are locked
to their alignment markers, deskewed and put in PCS lane order, receive
programmed 10-bit errors in chosen RS(544,514) symbols and leave on the east
edge eight core cycles later. It is one flat block, `raglan_einj`, on ASAP7
with the metal stack cut to M1..M7, at a 1.0 GHz core clock, with 13 SRAM
macros.

![Placed layout of raglan_einj](runs/layout.png)

*Placed block, run r03 (184 x 230 um). Grey: macros, with the deskew
register files in two stacks near the west edge and the pattern banks and
schedule table on the north and south edges. Blue: lane lock. Green: deskew
pairs and control. Orange: lane reorder. Red: event engine. Purple: symbol
steering. Brown and pink: register bank and ring node. Drawn by
`scripts/placement_boxes.tcl` and `scripts/placement_picture.py`.*

**Status: not signed off.** The full RTL, testbench, constraints and the
flow through placement are in place (figures from commit `ad06151`, runs
r03 and r04). Closed: the bench's throughput and latency goals, the
outline and strap shares. Open: setup timing at 1.0 GHz (placed WNS
-823 ps before repair, -62 ps after repair at global route on an earlier
placement), three bench runs listed in `signoff/pending`, detailed
routing, GDS and the whole sign-off run.

## Targets

The targets of the specification against what was measured are listed
below. "Not run" means the check has not been made yet; nothing is assumed.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps | WNS -822.6 ps, TNS -622 ns at placement, before repair | r03 |
| core clock, setup after repair | as above | WNS -61.5 ps, TNS -1.5 ns at global route, earlier four-slot placement | r04 |
| hold | at FF, 8 ps uncertainty | +7.9 ps (FF), +17.1 ps (SS) at global route | r04 |
| throughput | at least 425 Gb/s | 512 Gb/s (`FIGURE gbps`, bench workload) | bench |
| latency | at most 9 core cycles, equal after relock | 8 cycles; 8 after each relock at offsets 0, 17, 31, 0 (the relock run then stops on a bench fault) | bench |
| outline | 1.25:1, 46% at first synthesis | 184.0 x 230.0 um, 45.9% | r03 |
| cells | about 48,000 planned | 100,461 at synthesis (NUM_SLOTS 4) | r03 |
| layers | M1 to M7, nothing above | platform cut to M7; GDS not yet streamed | - |
| strap share | M7 at most 1/4, M6 at most 1/6 | M7 17.2%, M6 12.2% | r03 |
| static IR drop | at most 3% per rail | not run | - |
| SLVT share | at most 28% of cells | 4.5% at global route | r04 |
| scan | 16 chains, 15 core and 1 ring | 15 x 911..912 and 1 x 178 flops | r03 |
| bench | every run passes | 7 of 10 runs pass; 3 in `signoff/pending` | bench |
| coverage | 90% lines and branches | 98.6% lines, 98.3% branches | bench |

## Build and test

The test command, which CI runs:

    make ci

It runs `signoff run signoff/raglan_einj.toml --only lock,design,bench`,
synthesis and the flow through global placement, `signoff run --early` on
the placed database, and the floorplan and scan check. `make signoff`
rebuilds everything from a clean checkout to GDS and runs the whole sign-off.

Tools the project needs, all installed on the `chip` machine image:
`signoff` (the project's sign-off), OpenROAD and OpenROAD-flow-scripts,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7
kit under `$FLOW_HOME/platforms/asap7`.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` macro models |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the OpenROAD stages |
| `scripts/` | platform set-up and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and run records |
| `tests/cases/` | inputs written for the project's own checks |
