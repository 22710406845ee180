# Raglan-EINJ

Raglan-EINJ is the RS-FEC symbol-error injector slice of a 400GBASE-R
conformance tester. It sits in line between the receive and transmit PMA
gearboxes of one port. Sixteen 32-bit lanes enter on the west edge, are
locked to their alignment markers, deskewed and put in PCS lane order,
receive programmed 10-bit errors in chosen RS(544,514) symbols and leave on
the east edge eight core cycles later. Configuration and table loads arrive
over the tester's register ring on the north edge. The block is one flat
level, `raglan_einj`, on ASAP7 with the metal stack cut to M1 to M7, at a
1.0 GHz core clock, with 13 SRAM macros. The tester carries eight copies.

![Placed units, macros and pins of raglan_einj](runs/placement.png)

*The r10 layout (206.064 x 257.580 um, north up), drawn from its
`build/flow/6_final.odb`. Lane lock (blue) and the deskew pairs (green)
fill the west third around the two stacks of deskew register files. The
event engine (red) and the reorder crossbar (orange) take the centre, with
the pattern banks and the schedule table on the north and south edges, and
the symbol steering (purple) takes the east side. The black bars outside
the outline are the signal pins: lanes on the west and east edges, the ring
on the north edge, and clock, resets and test on the south edge. The routed
metal of the same layout is drawn in `runs/layout.png`.*

## Status

**Not signed off.** Run r10 built the frozen RTL from a clean checkout of
commit `d36894e` to the routed GDS (`make signoff`), and its whole sign-off
run was made by `make signoff THREADS=12 SIGNOFF_ARGS=--record` from a clean
checkout of commit `8f042bc` over that build, which rebuilt only the
hand-off constraint views and the own checks. Setup, hold, slew and
capacitance, the bench, coverage, mutants, gate-level simulation,
equivalence, crossings, LVS, the power grid, power and static IR drop
(VSS 2.59%, VDD 2.37%) pass. The clocks check fails on one clock pin whose
slew is 63.8 ps at TT against 60 ps. DRC fails on rule M7.W.2: the 0.68 um M7 power straps of r10 are wider than the rule's
0.64 um maximum (48 markers). Commit `a4424df` narrows them to 0.64 um, which
the power-grid stage, the strap check and the kit's deck on the grid alone
accept (`runs/r09_ir_grid.rst`), but no full run has used it yet. The run
ended `SIGNOFF FAIL` (25 checks passed; drc and clocks failed) after
6,219 s for the make, and wrote `runs/signoff.csv`.
Only a `SIGNOFF PASS` of `make signoff` signs the block off. The record is
`runs/r10_clean_run.rst`, and earlier runs are listed in `runs/runs.rst`.

The RTL was frozen at commit `526a340`, and the outline was fixed at the
same point.

## Targets and results

The targets of the specification are set against the figures of run r10
in the table below. Sign-off figures are those of r10's whole run.

| target | specification | r10 | judged by |
|---|---|---|---|
| setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | WNS +7.5 ps (func, SS); shift +503 ps | sign-off |
| hold | met at SS, TT and FF in both modes, 8 ps uncertainty | worst +1.2 ps at FF | sign-off |
| throughput | at least 425 Gb/s | 512 Gb/s | sign-off goal |
| latency | at most 9 core cycles, equal after relock | 8 cycles in every run | sign-off goal |
| die area | 53,000 to 53,100 um2 | 53,078 um2 (206.064 x 257.580 um) | sign-off goal |
| utilization | 46% at the floorplan | 45.6% at the floorplan; 47.1% placed and 50.0% routed (figures) | own check |
| cells | at most 285,000 | 142,433 synthesized at NUM_SLOTS 4, 148,641 routed | sign-off |
| layers | M1 to M7, no shape above M7 | nothing above M7 in the GDS, LEF and DEF | own check, sign-off |
| clock slew | at most 60 ps at every clock pin | **fails**: 63.8 ps at one of 17,247 pins (TT) | sign-off |
| DRC | clean | **fails**: M7.W.2, 48 markers on the 0.68 um M7 straps | sign-off |
| strap share | M7 at most 1/4, M6 at most 1/6 of the tracks | M7 20.3%, M6 15.5% | own check |
| static IR drop | at most 3% per rail | VSS 2.59% (18.2 mV), VDD 2.37% (16.6 mV) | sign-off |
| SLVT share | at most 28% of cells | 1.2% of cells | own check |
| scan | 16 chains, 15 on `core_clk` and 1 on `ring_clk` | all 16 shift through | own check |
| bench | every run passes | 10 of 10 runs pass, 41 s in all | sign-off |
| coverage | 90% of lines and branches | 99.7% of lines, 99.4% of branches | sign-off |
| mutants | 85% of all, 70% of control mutants caught | 29 of 30 and 20 of 20 (bench of `36fb022`) | sign-off |

Power, clock insertion and the scan chain lengths are given in the
integration notes (`doc/integration.rst`), from r08 where the notes say so.

## Closed and open

Closed on r10: setup and hold at every corner in both modes (the routed
layout needed one Vt swap and hold buffers, with no setup ECO), slew and
capacitance, static IR drop, the bench, coverage, gate-level simulation,
mutants, equivalence, crossings, LVS, the power grid, power, placement,
parasitics, the corners, the SDC and constraint checks, and the throughput
and latency goals. The project's own scan
shift, layer, strap, SLVT, utilization, reset-state and view checks pass.

Open:

- DRC rule M7.W.2 on r10's M7 straps, fixed in `flow/pdn.tcl` at commit
  `a4424df` and not yet built (listed in `signoff/pending`).
- Clock slew at one clock pin, 63.8 ps at TT against 60 ps
  (`gen_pair[7].u_deskew_pair/landing_parity`), listed in
  `signoff/pending`.
- Release 1.0 has not been made.

Known weaknesses that do not fail a check:

- The bench takes 41 s, over the 40 s that the function rules ask for.
- The mutant draw of r10's whole run used the bench of `8f042bc`, on which
  a deskew window mutant (25) survived. Commit `36fb022` adds three short
  lane-map rounds that catch it; its function-only sign-off run left the
  tracker constant (13) alone, which `make prove-tracker` shows to be
  unobservable.
- Routing took 25.6 ps of hold at FF from the global-route estimate, and
  the first ECO round's hold estimate was 6.8 ps better than the next
  extraction, because its new buffers are timed on wire-load estimates
  (`EST-0027`).
- The block Liberty has one clock-to-output arc per output, the late one.
  Lane outputs can arrive up to 42 ps earlier at FF (r08).
- `DRT-1231` did not recur in r10's ECO routes, but its cause in r07 was
  not found (a standalone pin access found every pin an access point).
- The style pass covered `doc/` and `scripts/`, not `flow/`, whose files
  feed the stage checksums.
- CI took 26 min 16 s on commit `457669e` (function part 720 s, flow
  part 1,572 s, side by side), against an aim of 20 minutes; timing-driven
  global placement takes about 14 minutes of the flow part.

## Hand-off views

The views for chip integration are built from the routed database by

    make handoff        # the views, into build/handoff/
    make check-views    # each view read as the chip will read it

They are the routed GDS and DEF on the seven-metal stack
(`raglan_einj.gds`, `raglan_einj.def`), the LEF abstract (`raglan_einj.lef`),
the scan-inserted netlist (`raglan_einj.v`), SPEF at SS and FF
(`raglan_einj_ss.spef`, `raglan_einj_ff.spef`), block Liberty at SS and FF
(`raglan_einj_ss.lib`, `raglan_einj_ff.lib`, one corner a session, without
the SDC's driving cell), self-contained SDC of the `func` and `shift` modes
(`raglan_einj_func.sdc`, `raglan_einj_shift.sdc`, written by
`flow/handoff_sdc.tcl`) and the pin order file (`raglan_einj_pin_order.tcl`,
written by `flow/pin_order.tcl`). The integration notes
(`doc/integration.rst`) list what the chip must provide around the block.

## Build and test

    make             # RTL to routed GDS, hand-off views, final timing, own checks
    make signoff     # the same, then the whole sign-off run
    make ci          # what CI runs
    make check-faults

`make ci` runs `signoff run signoff/raglan_einj.toml --only
lock,design,bench,coverage,mutants`, the induction proof of the tracker's
even start offsets with its bad input, synthesis and the flow through
placement (which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the floorplan
and scan check with its bad input, and `signoff run --early` on the placed
database. `make check-faults` shows that each own check fails on its broken
case in `tests/cases/`.

The project's own checks cover what `signoff` does not measure: a scan
shift simulation through every chain, a four-state Icarus simulation in
which no output is unknown after a 50 ns reset, a layer check on the hand-off GDS, LEF and DEF,
the strap track shares, the SLVT share and utilization. The west-to-east
latency is read from the bench by `signoff` itself, and clock-pin slew and
port-register skew are judged by its clocks check, so no own script repeats
them. The clock-tree report gives each clock's insertion range, mean and
spread at both corners.

The hand-off views are also read as the chip will read them (`make
check-views`): the LEF and DEF in a fresh OpenROAD session, the netlist and each SPEF in `sta` with every loaded net annotated, each
block Liberty with arcs at every lane port, and the LEF's pins against the
netlist's ports. Each is seen to fail on a bad input in `tests/cases/` (`make
check-faults`).

The placement picture is drawn by

    STAGE=6_final BOXES=build/docs/boxes.txt PLATFORM_DIR=build/platform/asap7_m7 \
        FLOW_BUILD=build/flow openroad -no_init -exit -threads 2 scripts/placement_boxes.tcl
    $PYTHON_EXE scripts/placement_picture.py --boxes build/docs/boxes.txt --output runs/placement.png

and the routed plot by `make layout-picture`.

The build machine must have these tools installed:

- `signoff`, the project's sign-off command (only `SIGNOFF PASS` is signed
  off);
- OpenROAD, and OpenROAD-flow-scripts under `$FLOW_HOME` with its ASAP7
  platform;
- Yosys with `read_slang` built in;
- Verilator and Icarus Verilog;
- KLayout, with its Python module in `$PYTHON_EXE`;
- Python 3, Tcl and GNU make.

## Repository

| folder | contents |
|---|---|
| `doc/` | design and interface specifications, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` macro models |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the OpenROAD stages |
| `scripts/` | platform set-up, the project's own checks and the pictures |
| `signoff/` | sign-off configuration, the specification's limits, feed points, pending items |
| `runs/` | run table, run records, signoff figures and the layout pictures |
| `tests/cases/` | inputs written for the project's own checks |
