# Raglan-EINJ

Raglan-EINJ is the RS-FEC symbol-error injector slice of a 400GBASE-R
conformance tester. Sixteen 32-bit lanes enter on the west edge, are locked
to their alignment markers, deskewed and put in PCS lane order, receive
programmed 10-bit errors in chosen RS(544,514) symbols and leave on the east
edge eight core cycles later. It is one flat block, `raglan_einj`, on ASAP7
with the metal stack cut to M1..M7, at a 1.0 GHz core clock, with 13 SRAM
macros.

![Routed layout of raglan_einj](runs/layout.png)

*Routed block, run r07 (206.064 x 257.580 um), before the routed ECO. Blue,
light to dark: M2 to M5. Orange: M6. Red: M7, which carries the power
straps and, in the middle of the die, long vertical signal wires over the
centre band. The white gaps are the macros. Drawn from the GDS by
`scripts/layout_picture.py`.*

**Status: not signed off.** The RTL is frozen (below); the bench, coverage
and mutants pass (CI, commit `d7f6610`). The first whole sign-off run on a
routed GDS (run r07, layout made from the routed database before the ECO)
passes lock, size, design, structure, equiv, rtl, placement, grid, LVS, DRC,
parasitics, corners and crossings, and fails setup (-66.5 ps at SS, 163
endpoints), hold (-9.2 ps at FF, 77 endpoints) and slew (up to 0.3648 ns
against 0.32 ns). Its record is `runs/r07_first_full_pass.rst`, and every
failing item stands in `signoff/pending`. The routed ECO that should close
those misses stopped on a router error (DRT-1231) and is open, so `make`
does not yet reach the GDS. Power passed; IR drop, clocks and routing had
not reported when these figures were written.

## RTL freeze

The RTL was frozen at commit `526a340` (the event path with three-bit
codeword tags and queues of 32 and 64 events per way). From then on an RTL
change needs a reason from a report, a review row or a failing test. The
outline was fixed at the same point from 46% utilization of that RTL's
synthesis: die 206.064 x 257.580 um (53,078 um2), core 201.744 x 253.260 um.

## Targets

The targets of the specification against what was measured. Each figure
names its run (see `runs/runs.rst`); "not run" means nothing is assumed.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at placement | within about 5% of 1.0 ns (WNS no worse than -50 ps) at SS, 5% OCV, 30 ps | WNS -23.0 ps, TNS -0.20 ns, hold +11.1 ps | r07 |
| core clock, setup routed | 1.0 GHz at SS 0.63 V 100 C | WNS -5.3 ps at global route; -66.5 ps routed before the ECO (sign-off, 163 endpoints) | r07 |
| hold | at FF, 8 ps uncertainty | +7.4 ps (FF) at global route; -9.2 ps routed before the ECO (sign-off) | r07 |
| throughput | at least 425 Gb/s | 512 Gb/s (`FIGURE gbps`, bench workload) | bench |
| latency | at most 9 core cycles, equal after relock | 8 cycles (min 8, max 8 over all runs) | bench |
| outline | 1.25:1, 46% at RTL freeze | 206.064 x 257.580 um, 45.9% at floorplan, 48.0% placed (own check fails, listed), 50.9% at global route | r07 |
| cells | about 48,000 planned, at most 144,000 synthesized | 142,446 at synthesis (NUM_SLOTS 4), 146,919 at global route | r07 |
| layers | M1 to M7, nothing above | routed on M2 to M7; nothing above M7 in the GDS (own layer check) | r07 |
| strap share | M7 at most 1/4, M6 at most 1/6 | M7 17.1%, M6 12.2% | r07 |
| static IR drop | at most 3% per rail | not reported yet (sign-off run still running at the landing) | - |
| SLVT share | at most 28% of cells | 3.5% at global route | r07 |
| scan | 16 chains, 15 core and 1 ring | 15 core chains of 1,137 to 1,138 flops and 1 ring chain of 178 | r07 |
| bench | every run passes | 10 of 10 runs pass | bench |
| coverage | 90% lines and branches | passes (signoff coverage) | bench |
| mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 19 of 20 | bench |

## Build and test

The test command, which CI runs:

    make ci

It runs `signoff run signoff/raglan_einj.toml --only lock,design,bench,coverage,mutants`,
synthesis and the flow through placement (which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, and the
floorplan and scan check with its bad input. `make` builds everything from
a clean checkout to the routed GDS, the hand-off views, the final timing
reports and the project's own checks; `make signoff` adds the whole
sign-off run.

Tools the project needs, all installed on the `chip` machine image:
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.

The project's own checks cover what `signoff` does not measure: a scan shift
simulation through every chain, a four-state Icarus simulation in which no
output is unknown after a 50 ns reset, a layer check on the GDS, the strap
track shares, the SLVT share, utilization, port-register skew and clock-pin
slew. Each is seen to fail on a bad input in `tests/cases/` (`make
check-faults`). The west-to-east latency is read from the bench by
`signoff` itself (the goal `bench_latency_cycles`), so no own script repeats
it.

## Open items and known weaknesses

- Setup and hold on the routed block: the ECO rounds stopped with DRT-1231
  (a scan-enable pin without an access point, on a net the ECO did not
  touch). The sign-off run was made on the routed database before the ECO.
- The bench runs take 56 s together, over the 40 s that the function rules
  ask for. A shortened bench lost two mutant catches and was withdrawn.
- Surviving mutants without a better test yet: a due-run term and a bank
  level term in `event_queue.sv`, a constant in the tracker's four-way
  starts (a bit that no start position uses), the reset synchronizer's
  test bypass (the bench runs only the functional mode) and a pattern bank
  enable stuck at 1 (extra reads while idle).
- The bench model does not step a way's schedule entry for a codeword group
  that an AM cuts short, as the interface specification (section 5) says
  the RTL does; no run uses COUNT above 0 across a cut AM.
- Registers mapped to synchronous-reset flops with enables
  (`perform_code`, `response_status`, `reply_code`) stay unknown through a
  reset with idle ports; no output shows it.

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
| `runs/` | run table, run records and the layout picture |
| `tests/cases/` | inputs written for the project's own checks |
