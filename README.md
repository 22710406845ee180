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

*The r14 layout (206.064 x 257.580 um, north up), drawn from its
`build/flow/6_final.odb`. Lane lock (blue) and the deskew pairs (green)
fill the west third around the two stacks of deskew register files. The
event engine (red) and the reorder crossbar (orange) take the centre, with
the pattern banks and the schedule table on the north and south edges, and
the symbol steering (purple) takes the east side. The black bars outside
the outline are the signal pins: lanes on the west and east edges, the ring
on the north edge, and clock, resets and test on the south edge. The routed
metal of the same layout is drawn in `runs/layout.png`.*

## Status

**The RTL at this commit is not laid out and not signed off. The last
signed-off layout is that of commit `558b991` (run r15).**

The RTL now mends the fourth fault found after release 1.0.1: events late
within the load bound of interface specification section 3.3. The per-way
event queues are replaced by a slot table by word (design specification
section 7.2). A row keeps only the events that its word can apply, with a
count of the rest, and the fill reads a group once all of the group's rows
are among the table's 128. The `late_bound` run, with the issue's load and
three more loads at the bound, passes at 4, 8 and 12 slots, four-way and
two-way (`make check-late-bound` on commit `8a613fd`, 4 min 3 s from clean
builds), and it is listed in `design.json`. On the same commit,
`signoff run --only lock,design,bench,coverage,mutants` passed (bench 15
of 15 items, coverage 3 of 3, mutants 2 of 2 with six survivors, section
"Closed and open"). The table grows the synthesized netlist from 140,279 to 242,411 cells and the
floorplan utilization from 45.2% to 66.7% in the held outline.

Run r16 lays out this RTL from an empty build and had not finished when
this commit was made. Synthesis, placement and the clock tree are done.
After the functional repair that follows the tree, setup at SS is -3.1 ps
on 14 endpoints of the late-event count and hold at FF -23.2 ps on one
scan-in pin of the table, which the shift repair that was running takes
next. Routing and sign-off are still to come.
Its record is `runs/r16_slot_table.rst`.

Run r15 rebuilt, on r14's build, the stages that the setup round on the
routed database (`flow/eco_setup.tcl`, stage `5_5_eco_setup`) added after
r14, and `signoff run signoff/raglan_einj.toml -j 8 --record` on its final
database ended `SIGNOFF PASS raglan_einj: 28 passed` (frozen, antenna,
rebuilt, levels, faults and record not applicable) after 97 minutes, with
setup +17.6 ps at SS and hold +0.6 ps at FF. Its RTL is that of commit
`46a8009`, which mends the other three faults found after release 1.0.1:
a table write answered IN_RESET although it was performed, a SKEW error at
a legal skew when the lanes lock in different marker generations, and
`scan_en` untimed in the shift mode. Its figures are in `runs/signoff.csv`,
its record is `runs/r15_setup_round_signoff.rst`, and its build is the one
under `/var/cache/raglan-einj/build` on the build machine.

`signoff/pending` is empty: the late_bound run passes, and the utilization
check now holds the frozen outline and reports the utilization, which the
outline fixed at RTL freeze leaves free to grow with later netlists.

Release 1.0.1 (commit `cc7ec05`, layout of r13, section "Release 1.0") was
signed off but carries the four mended faults. Its build is no longer on
the build machine. Earlier runs are listed in `runs/runs.rst`.

## Targets and results

The targets of the specification are set against the figures of run r15
(commit `558b991`, the RTL of `46a8009`, before the slot table) in the
table below. Sign-off figures are those of its sign-off run, and the others
come from the flow and the own checks of r15 and r14, which share the
netlist up to six threshold swaps. The slot table's figures so far are
those of r16 (section "Status").

| target | specification | r15 | judged by |
|---|---|---|---|
| setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | WNS +17.6 ps (func, SS); shift +478.9 ps | sign-off |
| hold | met at SS, TT and FF in both modes, 8 ps uncertainty | worst +0.6 ps at FF (both modes) | sign-off |
| throughput | at least 425 Gb/s | 512 Gb/s | sign-off goal |
| latency | at most 9 core cycles, equal after relock | 8 cycles in every run | sign-off goal |
| die area | 53,000 to 53,100 um2 | 53,078 um2 (206.064 x 257.580 um) | sign-off goal |
| utilization | 46% at the floorplan at RTL freeze, then reported | 45.2% at the floorplan, 46.8% placed and 49.7% routed; 66.8% at r16's floorplan | own check |
| cells | at most 285,000 | 140,279 synthesized at NUM_SLOTS 4, 146,942 routed | sign-off |
| layers | M1 to M7, no shape above M7 | nothing above M7 in the GDS, LEF and DEF | own check, sign-off |
| clock slew | at most 60 ps at every clock pin | 50.8 ps at the worst of 17,360 pins, at TT | sign-off |
| DRC | clean | 0 markers judged (110 of 546 windows) | sign-off |
| strap share | M7 at most 1/4, M6 at most 1/6 of the tracks | M7 19.4%, M6 15.5% | own check |
| static IR drop | at most 3% per rail | VSS 2.64% (18.5 mV), VDD 2.44% (17.1 mV) | sign-off |
| power | reported | 158.6 mW at TT on the workload; 82.6 mW idle | sign-off; `make idle-power` |
| SLVT share | at most 28% of cells | 1.2% of cells | own check |
| scan | 16 chains, 15 on `core_clk` and 1 on `ring_clk` | all 16 shift through (1,209 cycles) | own check |
| bench | every run passes | 10 of 10 listed runs pass (30.9 s of simulation); on the slot table 11 of 11 with late_bound, which passes at 4, 8 and 12 slots | sign-off; `make check-late-bound` |
| coverage | 90% of lines and branches | 99.7% of lines, 99.4% of branches | sign-off |
| mutants | 85% of all, 70% of control mutants caught | 29 of 30 and 20 of 20 | sign-off |

Power, clock insertion, the Liberty arcs of the lane ports and the scan
chain lengths are given in the integration notes (`doc/integration.rst`),
from r14.

## Closed and open

Closed on r15: every sign-off check, that is setup and hold at every
corner in both modes, slew
and capacitance, clock slew and port skew, static IR drop, DRC, LVS,
routing, the power grid, power, the bench, coverage, gate-level
simulation, mutants, equivalence, crossings, placement, parasitics, the
corners, the SDC and constraint checks, and the throughput, latency and
die-area goals. The project's own scan shift, layer, strap, SLVT,
reset-state and view checks pass on r15.

Open:

- The layout and sign-off of the slot table's RTL (section "Status"). Its
  worst path after placement is the late-event count (`late_step`), which
  adds the arriving row set's late events and those of a row released as
  they land in one cycle.
- Survivor 96 of the slot table RTL (the choice of the arriving event for
  a slot, stuck at 1, in row 102) is not caught by a test. A Yosys SAT
  miter of `table_row` against the mutant, with no input assumptions, found
  them equal at 4, 8 and 12 slots (the same miter separates survivors 10
  and 99), because the forced stage only ever selects the event that the
  original selects. That proof ran outside the repository and is not yet a
  make target like `make prove-tracker`. The `table_rows` run (every row
  merging across ways and row sets, an early start, and an overload
  followed by NONE codewords) catches survivors 10, 22, 99 and 107 of
  commit `8a613fd`: with it, sign-off's function checks passed (bench 16 of
  16 items, coverage, mutants 2 of 2), with survivors 13 and 96 left.
  Survivor 22 shows only with registers starting at ones, as sign-off
  starts them. Survivor 13 is the tracker constant shown unobservable by
  `make prove-tracker`.

Known weaknesses that do not fail a check:

- The load bound is shown by simulation of four load shapes (the issue's
  alternating end and start patterns, one way at the whole bound, spread
  groups of NUM_SLOTS events, and uneven ways) at 4, 8 and 12 slots, not
  proven for every legal load. The 128 rows were chosen from these runs: at
  64 rows the issue's load left 128 events late at four-way, because the
  80 reads of a group boundary's burst must all fall while its rows are in
  the table.
- Section 3.3 prices only patterns, so the late_bound loads count a NONE
  codeword as taking no read and no lost cycle.
- The group map takes AM_PERIOD as each AM word is released. A change that
  reaches the register less than 124 words before the lanes' next expected
  marker can put the next period's events in the wrong rows until the run
  restarts. The bench's change of AM_PERIOD during injection passes.
- The slot table is large: 128 rows of about 880 cells, most of them the
  in-row merge and the hold multiplexers of the stored slots. Per-row clock
  gates and fewer rows would cut it, and were not tried.
- The deskew start rule was simulated at full lane rate only. At the lane
  rate with idle cycles it rests on counting valid words, not cycles.
- Alignment can take one AM period longer than before, because the start
  waits until every lane has counted 124 words since its last expected AM
  word.
- After the core reset repair the bench's handshake parity count is
  approximate, because a request that is raised and then dropped flips the
  toggles like a performed one.
- The shift mode's placement report reads about -97 ns on the SE pins,
  because `scan_en` is buffered only by the shift repair after the tree.
  From that stage on it is timed as the other inputs.
- The hand-off shift SDC is about 2.9 MB, because `write_sdc` lists the
  core_clk registers of the core-to-ring bound one by one.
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
  ECO did not touch) stopped the ECO route in r11, in two of r13's three
  routed rounds and in r14's first round (on the SE pin of
  `u_lane_reorder/s5_valid[3]`). The retries route it, but r13's first
  round needed all three attempts (70 minutes). The cause is not found.
- Routing takes hold at FF below the global-route estimate (by 23 ps on
  r13 and 13.6 ps on r14), which the first ECO round repairs with hold
  buffers (664 on r13, about 300 cells on r14).
- The block Liberty has one clock-to-output arc per output, the late one.
  Lane outputs can arrive earlier than their arcs at FF. On r14 a lane
  output's early arrival lies up to 50.3 ps before its late one
  (`out_data[289]`), with the 5% OCV (`make output-spread`).
- `flow/eco_hold.tcl` and `flow/eco_setup.tcl` repeat the net-signature
  and legalisation steps of `flow/eco.tcl`, to leave the earlier rounds'
  checksums as they were.
- The net signatures of `flow/eco_hold.tcl` and `flow/eco_setup.tcl`
  record each pin's instance, name and location, but not the cell's master
  and orientation as `flow/eco.tcl` does. A cell resized or flipped in
  place by those rounds would keep its old wires. The hold rounds of r13
  and r14 only inserted buffers. The setup round on r14 only swapped
  threshold flavours, which have the same size and pin shapes in the
  kit's R, L and SL LEF files, so the wires stand.
- `flow/floorplan.tcl` sizes the outline with scan-sized DFFHQN flops but
  not DFFLQN flops, which `flow/scan_swap.tcl` also swaps. The r13 and r14
  netlists have no DFFLQN flop, so the outline is not affected.
- The CI floorplan check (`scripts/check_floorplan.tcl`) and the final
  strap check (`scripts/check_straps.tcl`) measure the strap share with
  different net selections and spacing rounding, so they can differ
  slightly on one grid. On this grid both read M6 15.5% and M7 19.4%
  (CI on commit `f032b96` and r14's final check).
- `flow/detail_place.tcl` repeats the dont-use list of `flow/corners.tcl`,
  so the two can drift apart.
- CI passed on commit `7e5fe15` in 65 min 26 s (function part 1,215 s,
  flow part 3,922 s, side by side), beside r16's timing repair on 14
  threads, against an aim of 20 minutes. The slot table's timing-driven
  global placement takes most of the flow part (38 minutes on r16's 14
  threads), and synthesis about 10 minutes.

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

Release 1.0.1 has the three faults that r14 mends and the late events of
section 3.3, which the slot table mends (section "Status"). No later
release has been made.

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
    make check-late-bound   # late_bound, cut_group and first_group at 4, 8 and 12 slots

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
