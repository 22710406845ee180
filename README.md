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

*The r13 layout (206.064 x 257.580 um, north up), drawn from its
`build/flow/6_final.odb`. Lane lock (blue) and the deskew pairs (green)
fill the west third around the two stacks of deskew register files. The
event engine (red) and the reorder crossbar (orange) take the centre, with
the pattern banks and the schedule table on the north and south edges, and
the symbol steering (purple) takes the east side. The black bars outside
the outline are the signal pins: lanes on the west and east edges, the ring
on the north edge, and clock, resets and test on the south edge. The routed
metal of the same layout is drawn in `runs/layout.png`.*

## Status

**Signed off.** Run r13 rebuilt the frozen RTL from a clean checkout of
commit `f260996` on a newly provisioned build machine, from synthesis to
the routed GDS, the hand-off views and the own checks, and then ran the
whole sign-off, with `make signoff THREADS=12 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`. It ended `SIGNOFF PASS raglan_einj: 28 passed`
(frozen, antenna, rebuilt, levels, faults and record not applicable)
after 6 h 34 min, every own check passed, and `runs/signoff.csv` holds its
figures. Nothing is pending (`signoff/pending` is empty). The record is
`runs/r13_clean_run.rst`.

Release 1.0.1 is commit `cc7ec05` with the layout of r13 (section
"Release 1.0"). From a clean checkout of it over r13's build, `make
signoff` and then `signoff run signoff/raglan_einj.toml --release` each
ended `SIGNOFF PASS raglan_einj: 29 passed`, the release run with nothing
open. The record is `runs/r13_release.rst`.

Commit `cc7ec05` differs from `f260996` only in the README, the
integration notes and `runs/`. The commits after `cc7ec05` change the
comments of `flow/` and `scripts/`, the Makefile's dependencies, the picture
and correlation scripts, and add `make output-spread`. No stage script's code, constraint,
RTL or testbench line differs from the release
(`git diff -I '^\s*#' --ignore-blank-lines cc7ec05 -- 'flow/*.tcl'
flow/config.mk constraints rtl tb signoff` prints nothing). The stage
checksums cover comments too, so `make` at a later commit rebuilds every
stage.

The RTL was frozen at commit `526a340`, and the outline was fixed at the
same point. Earlier runs are listed in `runs/runs.rst`.

## Targets and results

The targets of the specification are set against the figures of run r13
(commit `f260996`) in the table below. Sign-off figures are those of its
sign-off run.

| target | specification | r13 | judged by |
|---|---|---|---|
| setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | WNS +6.9 ps (func, SS); shift +499.6 ps | sign-off |
| hold | met at SS, TT and FF in both modes, 8 ps uncertainty | worst +6.6 ps at FF (both modes) | sign-off |
| throughput | at least 425 Gb/s | 512 Gb/s | sign-off goal |
| latency | at most 9 core cycles, equal after relock | 8 cycles in every run | sign-off goal |
| die area | 53,000 to 53,100 um2 | 53,078 um2 (206.064 x 257.580 um) | sign-off goal |
| utilization | 46% at the floorplan | 45.6% at the floorplan; 47.1% placed and 50.0% routed (figures) | own check |
| cells | at most 285,000 | 142,433 synthesized at NUM_SLOTS 4, 148,602 routed | sign-off |
| layers | M1 to M7, no shape above M7 | nothing above M7 in the GDS, LEF and DEF | own check, sign-off |
| clock slew | at most 60 ps at every clock pin | 39.7 ps at the worst of 17,247 pins, at TT | sign-off |
| DRC | clean | 0 markers judged (110 of 546 windows) | sign-off |
| strap share | M7 at most 1/4, M6 at most 1/6 of the tracks | M7 19.4%, M6 15.5% | own check |
| static IR drop | at most 3% per rail | VSS 2.63% (18.4 mV), VDD 2.42% (17.0 mV) | sign-off |
| power | reported | 158.2 mW at TT on the workload; 82.3 mW idle | sign-off; `make idle-power` |
| SLVT share | at most 28% of cells | 1.2% of cells | own check |
| scan | 16 chains, 15 on `core_clk` and 1 on `ring_clk` | all 16 shift through | own check |
| bench | every run passes | 10 of 10 runs pass; 49 s of simulation beside the sign-off run's other checks (34.7 s in r11's) | sign-off |
| coverage | 90% of lines and branches | 99.7% of lines, 99.4% of branches | sign-off |
| mutants | 85% of all, 70% of control mutants caught | 29 of 30 and 20 of 20 | sign-off |

Power, clock insertion, the Liberty arcs of the lane ports and the scan
chain lengths are given in the integration notes (`doc/integration.rst`),
all from r13.

## Closed and open

Closed on r13: every sign-off check, that is setup and hold at every
corner in both modes, slew and capacitance, clock slew and port skew,
static IR drop, DRC, LVS, routing, the power grid, power, the bench,
coverage, gate-level simulation, mutants, equivalence, crossings,
placement, parasitics, the corners, the SDC and constraint checks, and the
throughput, latency and die-area goals. The project's own scan shift,
layer, strap, SLVT, utilization, reset-state and view checks pass on r13.

Nothing is open. Known weaknesses that do not fail a check:

- The same thread count did not give the same layout on a new machine:
  r13 equals r11 up to the tree repair and differs from global route on
  (-2.6 ps and 147,918 cells against +0.4 ps and 147,903). The cause is
  not traced.
- The bench's simulation time follows the machine's load: 34.7 s in r11's
  sign-off run, 49.2 s in r13's, 47.6 s in the make signoff of release
  1.0.1 and 43.1 s in its release run, against the 40 s that the function
  rules ask for.
- The mutant survivor 13 (a tracker constant) is shown unobservable by
  `make prove-tracker`, not caught by a test.
- The flow's port reference for hold at FF can differ from sign-off's by a
  few picoseconds, because each picks the register nearest the mean clock
  arrival on its own extraction (4.0 ps on r11's `scan_in[0]`). The last
  hold round (`flow/eco_hold.tcl`) repairs to 10 ps under a 5 ps guard for
  that reason.
- `DRT-1231` (a register pin without an access point, on a net that the
  ECO did not touch) stopped the ECO route in r11 and in two of r13's
  three routed rounds. The retries route it, but r13's first round needed
  all three attempts (70 minutes). The cause is not found.
- Routing takes about 20 to 25 ps of hold at FF from the global-route
  estimate (23 ps on r13), which the first ECO round repairs with some 700
  hold buffers (664 on r13).
- The block Liberty has one clock-to-output arc per output, the late one.
  Lane outputs can arrive earlier than their arcs at FF. On r13 a lane
  output's early arrival lies up to 47.5 ps before its late one, with the
  5% OCV (`make output-spread`).
- `flow/eco_hold.tcl` repeats the net-signature and legalisation steps of
  `flow/eco.tcl`, to leave the earlier rounds' checksums as they were.
- The net signature of `flow/eco_hold.tcl` records each pin's instance,
  name and location, but not the cell's master and orientation as
  `flow/eco.tcl` does. A cell resized or flipped in place by the hold round
  would keep its old wires. r13's hold round only inserted buffers, and
  sign-off's routing, DRC and LVS passed on it.
- `flow/floorplan.tcl` sizes the outline with scan-sized DFFHQN flops but
  not DFFLQN flops, which `flow/scan_swap.tcl` also swaps. The r13 netlist
  has no DFFLQN flop, so its outline is not affected.
- The CI floorplan check (`scripts/check_floorplan.tcl`) and the final
  strap check (`scripts/check_straps.tcl`) measure the strap share with
  different net selections and spacing rounding, so they can differ
  slightly on one grid. On this grid both read M6 15.5% and M7 19.4%
  (CI on commit `2423ba0` and r13's final check).
- `flow/detail_place.tcl` repeats the dont-use list of `flow/corners.tcl`,
  so the two can drift apart.
- CI passed on commit `2423ba0` in 26 min 41 s (function part 803 s, flow
  part 1,598 s, side by side), its first 12 minutes beside `make
  check-faults`, against an aim of 20 minutes. Synthesis (8 minutes) and
  timing-driven global placement (12 to 13 minutes) take most of the flow
  part.

## Release 1.0

Release 1.0.1 is commit `cc7ec05` (tag `v1.0.1`) with the layout and
hand-off views of run r13. In a clean clone of `cc7ec05` over r13's build,
`make -n signoff` found every stage and view up to date, `make signoff
THREADS=12 SIGNOFF_JOBS=8` passed every own check and ended `SIGNOFF PASS
raglan_einj: 29 passed` (6,693 s, record check against r13's 18 figures
passed), and `signoff run signoff/raglan_einj.toml -j 8 --release --out
build/signoff/release` then ended `SIGNOFF PASS raglan_einj: 29 passed`
with nothing open (5,004 s). `make check-faults` on the same build showed
every own check failing on its broken case. The record is
`runs/r13_release.rst`.

Release 1.0.1 replaces release 1.0 (commit `16ac6ab`, tag `v1.0`, run
r12's layout, `runs/r12_release.rst`), whose release run ran beside its
sign-off run and compared against r11's record, and whose build is no
longer on the build machine.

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

    make             # RTL to routed GDS, hand-off views, final timing, idle power,
                     # output arrivals at FF, own checks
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
