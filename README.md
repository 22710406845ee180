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

**Not signed off.** The whole sign-off run on the r08 layout ended
`SIGNOFF FAIL`. Setup at the slow corner and static IR drop miss their
limits, and the project's utilization check fails after placement. Every
miss stands in `signoff/pending` with its figure. Only a `SIGNOFF PASS` of
`make signoff` signs the block off.

The RTL was frozen at commit `526a340`, and the outline was fixed at the
same point. Run r07 took that RTL from synthesis to the routed database.
Run r08 continued it through three routed ECO rounds to the GDS and the
hand-off views with the flow of commit `e70b895`, and its sign-off run used
the bench of commit `78975eb`. Its record is
`runs/r08_routed_eco.rst`, and the runs before it are listed in
`runs/runs.rst`.

## Targets and results

The targets of the specification are set against the figures of run r08 in
the table below. Sign-off figures are also recorded in `runs/signoff.csv`.

| target | specification | r08 | judged by |
|---|---|---|---|
| setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | **fails**: WNS -36.0 ps, TNS -0.59 ns, 33 of 35,514 endpoints (func) | sign-off |
| hold | met at SS and FF in both modes, 8 ps uncertainty | worst +7.4 ps func and +3.4 ps shift, both at FF | sign-off |
| throughput | at least 425 Gb/s | 512 Gb/s | sign-off goal |
| latency | at most 9 core cycles, equal after relock | 8 cycles in every run | sign-off goal |
| die area | 53,000 to 53,100 um2 | 53,078 um2 (206.064 x 257.580 um) | sign-off figure |
| utilization | 46% at RTL freeze | 45.9% at floorplan, **48.0% placed** (2 points allowed), 51.1% routed | own check |
| cells | at most 285,000 | 142,446 synthesized at NUM_SLOTS 4, 147,638 placed | sign-off |
| layers | M1 to M7, no shape above M7 | nothing above M7 in the GDS | own check, sign-off |
| strap share | M7 at most 1/4, M6 at most 1/6 of the tracks | M7 17.1%, M6 12.2% | own check |
| static IR drop | at most 3% per rail | **fails**: VSS 3.673%, VDD 3.344% | sign-off |
| SLVT share | at most 28% of cells | 3.5% of 147,638 cells | own check |
| port-register skew | within 50 ps of the mean insertion (func) | worst 26.9 ps (func, FF) | sign-off |
| scan | 16 chains, 15 on `core_clk` and 1 on `ring_clk` | all 16 shift through | own check |
| bench | every run passes | 10 of 10 runs pass, about 45 s in all | sign-off |
| coverage | 90% of lines and branches | 99.7% of lines, 99.4% of branches | sign-off |
| mutants | 85% of all, 70% of control mutants caught | 29 of 30 and 19 of 20 | sign-off |

Power, clock insertion and the scan chain lengths of r08 are given in the
integration notes (`doc/integration.rst`).

## Closed and open

Closed on the r08 layout: hold, the bench, coverage, gate-level simulation,
mutants, equivalence, clock-domain crossings, the clock tree and its port
registers, slew and capacitance, placement, macros, the power grid,
routing, DRC, LVS, the constraints, and the throughput and latency goals.
The project's own scan shift, layer, strap, SLVT and reset-state checks
pass.

Open, each listed in `signoff/pending`:

- Setup at SS on the event queue's mark paths. The ECO's repair times the
  nets that it changes on wire-load models (`EST-0027`), so its estimate
  was optimistic, and setting a parasitics source before repair stopped
  the resizer (`RSZ-0074`, `GRT-0703`).
- Static IR drop on both rails at the deskew register files on the west
  edge. The grid over that macro column needs more strap or via capacity,
  which changes the floorplan stage.
- Utilization after placement-stage repair, over the 2 points that the own
  check allows around 46%.

Known weaknesses that do not fail a check:

- An ECO that touches many nets cannot route incrementally. Detailed
  routing stops with `DRT-1231` on untouched scan-enable pins, and the flow
  then routes the whole block again on its guides (48 minutes), which
  moves setup by about 35 ps.
- The bench takes about 45 s, over the 40 s that the function rules ask for. A
  shortened bench lost two mutant catches and was withdrawn.
- Two mutants survive, one in each draw. A constant in the tracker's start
  offsets is shown unobservable by an induction proof (`make
  prove-tracker`, in CI). A pattern bank enable stuck at 1 changes no
  output, because the engine samples a bank's data only two cycles after a
  requested read. That is reasoning, not a proof.
- The bench model does not discard events due in an AM word that cuts a
  codeword group, which the interface specification (section 3.4) now
  defines. No run places events there.
- Registers mapped to synchronous-reset flops with enables (`perform_code`,
  `response_status`, `reply_code`) stay unknown through a reset with idle
  ports. No output shows it.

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
