# Raglan-EINJ

Raglan-EINJ is the RS-FEC symbol-error injector slice of a 400GBASE-R
conformance tester. Sixteen 32-bit lanes enter on the west edge, are locked
to their alignment markers, deskewed and put in PCS lane order, receive
programmed 10-bit errors in chosen RS(544,514) symbols and leave on the east
edge eight core cycles later. It is one flat block, `raglan_einj`, on ASAP7
with the metal stack cut to M1..M7, at a 1.0 GHz core clock, with 13 SRAM
macros.

LAYOUT_PICTURE

**Status: not signed off.** STATUS_TEXT

## Targets

TARGET_TABLE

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
