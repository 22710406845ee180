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

*The r18 placement after global route (206.064 x 257.580 um, north up),
drawn from its `build/flow/5_1_grt.odb`. The event engine (red) with its
128-row slot table takes most of the block, from the pattern banks and the
schedule table on the north and south edges to the symbol steering
(purple) on the east side, with the reorder crossbar (orange) inside it.
Lane lock (blue) and the deskew pairs (green) are pressed into the west
quarter around the two stacks of deskew register files, with many repair
buffers (grey) among them in the south-west corner. The black bars outside
the outline are the signal pins: lanes on the west and east edges, the
ring on the north edge, and clock, resets and test on the south edge.
`runs/layout.png` still shows the routed metal of r14.*

## Status

**The RTL at this commit is not signed off, and no layout of it has
finished.** The last signed-off layout is r15 (commit `558b991`, record
`runs/r15_setup_round_signoff.rst`, figures in `runs/signoff.csv`), whose
RTL still has the per-way event queues and the fault that the slot table
replaced.

The RTL mends five faults of the slot table (design review, section 3).
The fill no longer reads a codeword group before the group map has written
its length (S-8), a row takes its own events when a pattern does not
ascend (S-4), a row counts every event that the load bound can bring to a
word (S-5), the map's word sum has 21 bits (S-6), and the map takes the AM
spacing that the lanes loaded at their marker (S-7), so interface
specification Table 7 is the one rule for an AM_PERIOD write. Each has a
bench run that fails on the RTL before the mend and passes after it.
`make check-late-bound` passes its 15 runs on commit `8a73b36`, whose
testbench is this commit's, and `make check-review` its six on commit
`7185aef`.

Run r18 lays out this RTL from an empty build
(`runs/r18_group_map_repairs.rst`). It reached global route without
overflow at 74.4% utilization, but the last legalization of that stage
pushed cells out of the packed south-west corner, and setup at SS then
read -952.9 ps on a deskew path behind a displaced hold buffer. Detailed
routing, started to see how the router converges, left 144,289 violations
after its first iteration and was then killed by the kernel for memory
(32.9 GB, with other jobs beside it). The ECO rounds, hand-off views, own
checks and the sign-off run were not reached. The causes and what the next
run changes are given under "Closed and open".

## Targets and results

The targets of the specification are set against the figures of run r18
in the table below. Figures marked "flow" are r18's stage reports in its
build, and the function figures are those of sign-off's function checks on
commit `0fbbff3`, whose RTL and testbench are those of this commit.
A dash marks a figure that r18 has not produced.

| target | specification | r18 | judged by |
|---|---|---|---|
| setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | -952.9 ps after global route (flow, estimated wires) | sign-off |
| hold | met at SS, TT and FF in both modes, 8 ps uncertainty | -10.4 ps at FF after global route (flow) | sign-off |
| throughput | at least 425 Gb/s | 512 Gb/s | sign-off goal |
| latency | at most 9 core cycles, equal after relock | 8 cycles in every run | sign-off goal |
| die area | 53,000 to 53,100 um2 | 53,078 um2 (206.064 x 257.580 um) | sign-off goal |
| utilization | 46% at the floorplan at RTL freeze, then reported | 66.9% at the floorplan, 74.4% after global route | own check |
| cells | at most 285,000 | 242,969 synthesized, 256,681 after global route | sign-off |
| layers | M1 to M7, no shape above M7 | - | own check, sign-off |
| clock slew | at most 60 ps at every clock pin | - | sign-off |
| DRC | clean | - | sign-off |
| strap share | M7 at most 1/4, M6 at most 1/6 of the tracks | M7 19.4%, M6 15.5% (floorplan check) | own check |
| static IR drop | at most 3% per rail | - | sign-off |
| power | reported | - | sign-off; `make idle-power` |
| SLVT share | at most 28% of cells | 2.0% of cells after global route | own check |
| scan | 16 chains, 15 on `core_clk` and 1 on `ring_clk` | 15 chains of 1,554 or 1,555 flops and one of 178 (floorplan check); shift simulation not run | own check |
| bench | every run passes | 12 of 12 listed runs pass (33.3 s of simulation on a loaded machine); `check-late-bound` and `check-review` pass | sign-off; `make check-late-bound` |
| coverage | 90% of lines and branches | 99.6% of lines, 99.3% of branches | sign-off |
| mutants | 85% of all, 70% of control mutants caught | 29 of 30 and 19 of 20, survivors 13 and 96 | sign-off |

Power, clock insertion, the Liberty arcs of the lane ports and the scan
chain lengths in the integration notes (`doc/integration.rst`) are still
those of the r14 and r15 layouts.

## Closed and open

Closed on the RTL at this commit: the function checks of sign-off (lock,
design, bench, coverage, mutants, on commit `0fbbff3`), the load bound at
4, 8 and 12 slots and the runs of the slot table review. Closed on r18's
placement: the floorplan and scan-chain check and the early sign-off
checks (placement, SDC, constraints, exceptions). The layout's timing,
DRC, LVS, power, IR drop and the rest of sign-off are not run on this
RTL.

Open:

- The layout of this RTL and its sign-off. r18's record gives two causes
  that the next run must remove. The south-west corner, where pair 7's
  deskew logic, lanes 14 and 15 of the lane lock and the south-edge pins
  meet, is packed so tightly that each legalization after a repair moves
  cells by several microns, and r17's router also converged slowest there.
  The register files' clock arrived 40 to 70 ps after the registers around
  them at FF, so their write data needed hold buffers, which landed on the
  deskew window outputs that also feed stage 4. `flow/cts.tcl` now feeds
  the macro clock buffers one tree level higher, which cut that hold to a
  quarter and left -48.8 ps after the functional repair instead of
  -131.8 ps (variant r18c), but no run has yet gone past that stage with
  it. The density has no remedy in the flow: the global placer already
  works at the lowest uniform density it accepts (0.75, GPL-0302 in r18
  and r18e), and instance padding does not reach it (r18d). The room for
  the repairs must come from fewer cells. Most of the RTL's cells are in
  the 128 rows of the slot table, in the in-row merge and the multiplexers
  that hold the stored slots. Per-row clock gates would remove the latter,
  and fewer rows would cut both. Neither was tried.
- Survivor 96 (the choice of the arriving event for a slot, stuck at 1,
  in row 102) is not caught by a test. A Yosys SAT miter of `table_row`
  against the mutant, run outside the repository, found the two equal at
  4, 8 and 12 slots, because the forced stage only ever selects the event
  that the original selects. It is not a make target like
  `make prove-tracker`.
- The mutant survivor 13 (a tracker constant) is shown unobservable by
  `make prove-tracker`, not caught by a test.

Known weaknesses that do not fail a check:

- The load bound is shown by simulation of five load shapes at 4, 8 and
  12 slots (alternating end and start patterns, one way at the whole
  bound, spread groups, uneven ways, and the first group of a run), not
  proven for every legal load.
- Section 3.3 prices only patterns, so a NONE codeword counts as taking no
  read and no lost cycle.
- The end of BUSY after a stop whose last group is a cut group is not
  checked by the bench, and section 3.4's "group's last word" does not say
  which word that is for a cut group.
- The deskew start rule was simulated at full lane rate only. At the lane
  rate with idle cycles it rests on counting valid words, not cycles.
- Alignment can take one AM period longer than the shortest possible,
  because the start waits until every lane has counted 124 words since its
  last expected AM word.
- The bench's handshake parity count is approximate, because a request
  that is raised and then dropped in a core reset flips the toggles like a
  performed one.
- The shift mode's placement report reads about -97 ns on the SE pins,
  because `scan_en` is buffered only by the shift repair after the tree.
  From that stage on it is timed as the other inputs.
- The hand-off shift SDC is several megabytes, because `write_sdc` lists
  the core_clk registers of the core-to-ring bound one by one.
- The same thread count has not always given the same layout on another
  machine, and the cause is not traced (`runs/r13_clean_run.rst`).
- The bench's simulation time follows the machine's load and has exceeded
  the 40 s that the function rules ask for on a loaded machine.
- The flow's port reference for hold at FF can differ from sign-off's by a
  few picoseconds, because each picks the register nearest the mean clock
  arrival on its own extraction. The last hold round (`flow/eco_hold.tcl`)
  repairs to 10 ps under a 5 ps guard for that reason.
- `DRT-1231` (a register pin without an access point, on a net that the
  ECO did not touch) can stop an ECO route. The flow retries the route up
  to three times. The cause is not found.
- The block Liberty has one clock-to-output arc per output, the late one,
  and lane outputs can arrive earlier than their arcs at FF (integration
  notes, section 1).
- `flow/eco_hold.tcl` and `flow/eco_setup.tcl` repeat the net-signature
  and legalisation steps of `flow/eco.tcl`, to leave the earlier rounds'
  checksums as they were. Their net signatures record each pin's
  instance, name and location, but not the cell's master and orientation
  as `flow/eco.tcl` does, so a cell resized or flipped in place by those
  rounds would keep its old wires. Threshold swaps keep the same LEF
  footprint and pins.
- `flow/floorplan.tcl` sizes the outline with scan-sized DFFHQN flops but
  not DFFLQN flops, which `flow/scan_swap.tcl` also swaps. The netlist has
  no DFFLQN flop.
- The CI floorplan check (`scripts/check_floorplan.tcl`) and the final
  strap check (`scripts/check_straps.tcl`) measure the strap share with
  different net selections and spacing rounding, so they can differ
  slightly on one grid.
- `flow/detail_place.tcl` repeats the dont-use list of `flow/corners.tcl`,
  so the two can drift apart.
- CI's own run on a clean clone of commit `9783792` took 68 minutes
(function part 2,246 s and flow part 4,088 s side by side, beside r17 on
twelve threads), against an aim of 20 minutes. Its flow part failed in the
floorplan check, whose chain walk stopped at six repeaters before
`scan_out[15]`. Commit `5493efe` lets the walk follow 32, and the check
then passed on the same placement. The slot table's timing-driven global
placement takes most of the flow part.

## Release 1.0

Release 1.0.1 is commit `cc7ec05` (tag `v1.0.1`) with the layout and
hand-off views of run r13, signed off in its release run
(`runs/r13_release.rst`). It predates the slot table and the repairs
recorded in `runs/r14_fault_repairs.rst`, `runs/r16_slot_table.rst`,
`runs/r17_slot_table_repairs.rst` and `runs/r18_group_map_repairs.rst`. No
later release has been made.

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
    make check-late-bound   # late_bound, cut_group, first_group, group_length and row_order at 4, 8 and 12 slots
    make check-review       # the slot table review's runs at 4 slots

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
