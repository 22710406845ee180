# Raglan-EINJ

Raglan-EINJ is the RS-FEC symbol-error injector slice of a 400GBASE-R
conformance tester. Sixteen 32-bit lanes enter on the west edge, are locked
to their alignment markers, deskewed and put in PCS lane order, receive
programmed 10-bit errors in chosen RS(544,514) symbols and leave on the east
edge eight core cycles later. It is one flat block, `raglan_einj`, on ASAP7
with the metal stack cut to M1..M7, at a 1.0 GHz core clock, with 13 SRAM
macros.

![Routed layout of raglan_einj](runs/layout.png)

*Routed block, run r08 (206.064 x 257.580 um), after the three ECO rounds.
Blue, light to dark: M2 to M5. Orange: M6. Red: M7, which carries the power
straps and, in the middle of the die, long vertical signal wires over the
centre band. The white gaps are the macros. Drawn from the GDS by
`scripts/layout_picture.py`.*

**Status: not signed off.** The RTL is frozen (below). `make` builds the
whole chain to the routed GDS, the hand-off views and the own checks. The
whole sign-off run on that layout (run r08, flow of commit `e70b895`,
bench of commit `78975eb`) fails two checks: setup at SS in the functional
mode (-36.0 ps, 33 endpoints, 0.59 ns in all) and static IR drop (3.673%
on VSS and 3.344% on VDD against 3%). Hold, slew, LVS, DRC, grid,
crossings, power, the bench, coverage, gate simulation and mutants pass.
The record is `runs/r08_routed_eco.rst`, and every failing item stands in
`signoff/pending`. Figures in this file come from commit `e70b895` unless
a row names another run.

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
| core clock, setup routed | 1.0 GHz at SS 0.63 V 100 C | WNS -36.0 ps, TNS -0.59 ns, 33 of 35,514 endpoints (sign-off, func, SS); -66.5 ps before the ECO | r08 |
| hold | at FF, 8 ps uncertainty | passes in both modes at SS, TT and FF (sign-off); project STA +7.4 ps func, +6.7 ps shift at FF | r08 |
| throughput | at least 425 Gb/s | 512 Gb/s (`FIGURE gbps`, bench workload) | bench |
| latency | at most 9 core cycles, equal after relock | 8 cycles (min 8, max 8 over all runs) | bench |
| outline | 1.25:1, 46% at RTL freeze | 206.064 x 257.580 um, 45.9% at floorplan, 48.0% placed (own check fails, listed), 51.1% routed | r08 |
| cells | about 48,000 planned, at most 144,000 synthesized | 142,446 at synthesis (NUM_SLOTS 4), 147,638 routed | r08 |
| layers | M1 to M7, nothing above | routed on M2 to M7; nothing above M7 in the GDS (own layer check) | r08 |
| strap share | M7 at most 1/4, M6 at most 1/6 | M7 17.1%, M6 12.2% | r08 |
| port-register skew | at most 30 ps from the clock's mean insertion | +21.6 ps SS, +26.9 ps FF, both modes (own check) | r08 |
| clock insertion | - | core_clk 332.5 to 411.1 ps at SS (mean 369.0, spread 78.6); ring_clk 91.7 to 104.1 ps | r08 |
| static IR drop | at most 3% per rail | VSS 3.673%, VDD 3.344% (sign-off, fails), worst at the west deskew register files | r08 |
| SLVT share | at most 28% of cells | 3.5% of 147,638 cells | r08 |
| scan | 16 chains, 15 core and 1 ring | 15 core chains of 1,137 to 1,138 flops and 1 ring chain of 178; all shift through (own check) | r08 |
| bench | every run passes, under 40 s together | 10 of 10 runs pass, 38 s in all (443,750 core cycles) | r09 |
| coverage | 90% lines and branches | passes (signoff coverage) | bench |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 (2 equivalent, 1 survivor) and 20 of 20 | r09 |

## Build and test

The test command, which CI runs:

    make ci

It runs `signoff run signoff/raglan_einj.toml --only lock,design,bench,coverage,mutants`,
synthesis and the flow through placement (which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, and the
floorplan and scan check with its bad input, and the induction proof of
the tracker's even start offsets with its bad input. `make` builds everything from
a clean checkout to the routed GDS, the hand-off views, the final timing
reports and the project's own checks; `make signoff` adds the whole
sign-off run.

Tools the project needs, all installed on the `chip` machine image:
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.

The project's own checks cover what `signoff` does not measure: a scan shift
simulation through every chain, a four-state Icarus simulation in which no
output is unknown after a 50 ns reset and through the first ring accesses,
a layer check on the GDS, the strap
track shares, the SLVT share, utilization, port-register skew and clock-pin
slew. Each is seen to fail on a bad input in `tests/cases/` (`make
check-faults`). The west-to-east latency is read from the bench by
`signoff` itself (the goal `bench_latency_cycles`), so no own script repeats
it.

## Open items and known weaknesses

- Setup at SS: -36.0 ps on 33 endpoints of the event queue (run r08). The
  ECO's repair times the nets it changes on wire-load models (EST-0027),
  so its estimate of +10.0 ps routed at -36.0 ps. Setting a parasitics
  source before the repair stopped the resizer (RSZ-0074, GRT-0703).
- Static IR drop above 3% on both rails, at the deskew register files on
  the west edge. The grid there needs more strap or via capacity, which
  changes the floorplan stage.
- Utilization after placement-stage repair is 48.0%, over the 46% +/- 2
  that the own check holds (45.9% at the floorplan).
- An ECO that touches many nets cannot route incrementally: detailed
  routing stops with DRT-1231 on untouched scan-enable pins, and the flow
  then routes the whole block again on its guides (48 minutes), which
  moves setup by about 35 ps.
- The bench runs take 38 s together (r09), close to the 40 s that the
  function rules ask for, so a busy machine can take them over.
- Surviving mutant: a constant in the tracker's start offsets, which an
  induction proof shows unobservable (`make prove-tracker`, in CI).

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
