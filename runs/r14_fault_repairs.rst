.. ===========================================================================
.. r14_fault_repairs.rst : layout and sign-off after three repairs
.. ===========================================================================

==================================================
r14: layout and sign-off after three repairs
==================================================

Run r14 laid out and signed off the RTL and constraints of commit
``46a8009``, which mend three of the four faults found after release
1.0.1. The build of r13 was no longer on the build machine, so every stage
ran, with ``make all THREADS=12`` from a working tree of that commit and
then the sign-off run with ``--record``.

1 Changes
=========

The three repairs and what they changed are listed in Table 1. The fourth
fault, late events within the load bound of interface specification 3.3,
is not mended (section 6).

.. table:: Table 1. Repairs in r14

   ==========================  ==================================================  =========================
   fault                       repair                                              test
   ==========================  ==================================================  =========================
   IN_RESET on a performed     the core reset no longer clears the handshake       bench ``core_reset``:
   table write                 toggles; an open request waits for its answer,      writes whose request
                               which the core gives as dropped in reset, and a     meets a core reset 2 to
                               table access in the reset's first cycle is          10 ns later, status
                               cancelled (``ring_node``, ``reg_bank``)             against contents
   SKEW error at a legal skew  the start is armed only after every lane has        bench ``skew``: 92-word
   when lanes lock in          counted 124 words since its last expected AM word   lag with the resets
   different generations       (``deskew_pair``, ``deskew_ctrl``), so every lane   released between the
                               starts at one marker generation                     markers; bit errors on
                                                                                   a leading lane's first
                                                                                   markers at 5, 31, 60
   scan_en never timed         the shift SDC times scan_en as a core_clk input     sign-off timing of the
                               at every SE and clock-gate test-enable pin; the     shift mode (17,305 pins)
                               core-to-ring bound starts at core_clk registers,
                               and the flow's own false path is gone
   ==========================  ==================================================  =========================

The first two tests fail on the RTL of release 1.0.1 and pass on r14's.
The core reset test read status 04 with the row written at every reset time
from 2 to 10 ns before the repair, and reads 04 with the row unchanged at
2 ns and 01 with the row written from 3 to 10 ns after it. The skew test
read ``ERRORS`` 00000001 at each of its four starts before the repair and
00000000 after it. With the old shift SDC no SE or test-enable pin was
timed, and with its case analysis removed the 178 SE pins of the ring_clk
chain missed the 1.0 ns crossing bound by 4.9 ns at SS.

2 Stages
========

The stage figures are listed in Table 2, at SS in the functional mode for
setup and at FF for hold. Each time is the stage's wall time on twelve
threads, with CI and the other checks of section 5 beside parts of the run.

.. table:: Table 2. Figures by stage

   ==================  ===========  ===========  ===========  ===========  ========================
   stage               WNS (SS)     TNS (SS)     hold (FF)    cells        time
   ==================  ===========  ===========  ===========  ===========  ========================
   synthesis           -            -            -            140,279      389 s
   global placement    -            -            -            -            663 s
   tree                -193.8 ps    -52.9 ns     -339.5 ps    138,490      259 s
   tree repair         -4.5 ps      -0.005 ns    +4.7 ps      145,784      554 s
   shift repair        -            -            +6.4 ps      146,331      216 s
   global route        -0.9 ps      -0.001 ns    +8.0 ps      146,623      639 s
   detailed route      +20.5 ps     0            -5.6 ps      146,623      1,853 s
   ECO 1 (func)        +14.9 ps     0            +0.6 ps      146,924      433 + 1,102 s
   ECO 2 (shift)       -            -            +0.6 ps      146,924      325 + 14 s
   ECO 3 (close)       -            -            -            146,927      438 + 732 s
   hold round (FF)     -            -            +0.6 ps      146,942      205 + 652 s
   final               -10.9 ps     -0.032 ns    +0.6 ps      146,942      51 s
   ==================  ===========  ===========  ===========  ===========  ========================

The ECO rows give the figures read at the start of the next round, since a
round reports its own figures before its route. The shift and hold-round
rows give the shift mode's hold at FF. The first ECO round buffered 8 nets
for slew and repaired hold on 310 endpoints, from -5.6 ps to +8.0 ps
before its route. The closing round found no setup miss (+14.9 ps) and so
repaired nothing for setup. The hold round read +0.6 ps at FF under its
5 ps guard and inserted a few hold buffers on 30 endpoints, reaching
+8.0 ps before its route.

The closing and hold-round routes took setup at SS from +14.9 ps to
-10.9 ps on three lane-lock paths, from ``s1_data`` into ``check_pass``
(lanes 11, 10 and 14), and hold at FF back to +0.6 ps. No round after the
closing one times setup, so the miss reached the final database. The new
setup round of section 4 repairs it.

The router stopped once with ``DRT-1231``, in the first attempt of the
first ECO route, on a pin that the round did not touch:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lane_reorder/s5_valid\[3\]$_SDFF_PP0_/SE does not have access point

The second attempt routed the round (728 s).

3 Own checks
============

The project's own checks on the final database are listed in Table 3.
``make all`` stopped at the utilization check, so the reset-state and view
checks were then run with the commands that make gives for them, on the
same database and views.

.. table:: Table 3. Own checks of r14

   ==============  ======  =================================================
   check           result  figures
   ==============  ======  =================================================
   scan shift      PASS    16 of 16 chains, 1,209 cycles
   layers          PASS    nothing above M7 in the GDS, LEF and DEF
   straps          PASS    M6 15.5%, M7 19.4% of the tracks
   SLVT            PASS    1.2% of 146,942 cells
   utilization     FAIL    45.2% at the floorplan against 46%; 46.8% placed,
                           49.7% routed
   reset state     PASS    no control output unknown after reset
   views           PASS    LEF and DEF read, both SPEFs annotated, both
                           Liberty views with arcs at every lane port, both
                           SDCs read, LEF pins equal to the ports
   late bound      FAIL    LATE 1080 at four-way (``make check-late-bound``)
   idle power      -       82.64 mW at TT (a figure, not a check)
   ==============  ======  =================================================

The floorplan utilization fell from r13's 45.6% because synthesis of the
repaired RTL gave 140,279 cells against 142,433, although the repairs add
logic. The outline cannot follow, since the die-area goal of the
specification holds it at 53,078 um2.

4 Sign-off
==========

The sign-off run (``signoff run signoff/raglan_einj.toml -j 8 --record``)
ran on the final database beside the last own checks, took 92 minutes and
ended

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 2325 s
           fail setup/func/SS: -0.010876 ns (at least 0), gen_lane[11].u_lane_lock/s1_data[4]$_DFF_P_/QN to gen_lane[11].u_lane_lock/check_pass$_SDFF_PP0_/D; 3 of 35740 endpoints miss, by 0.03201 ns in all
   SIGNOFF FAIL raglan_einj (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending row for this miss was written after the run had started, so
the run did not read it. Every other check passed, and the run wrote
``runs/signoff.csv``. The figures are listed in Table 4.

.. table:: Table 4. Sign-off figures of r14

   ===========  ======  ==================================================
   check        result  figures and notes
   ===========  ======  ==================================================
   size         PASS    126,837 logic cells of the 285,000 planned
   bench        PASS    10 of 10 listed runs, 512 Gb/s, latency 8 cycles,
                        30.9 s of simulation
   coverage     PASS    lines 99.7%, branches 99.4%
   mutants      PASS    29 of 30 and 20 of 20; survivor 13, the tracker
                        constant that ``make prove-tracker`` shows to be
                        unobservable
   drc          PASS    0 markers judged, 110 of 546 windows
   lvs          PASS    metal and vias traced to the cells' pins
   power        PASS    158.6 mW at TT on the workload (macros 100.4 mW,
                        clock 16.4 mW, leakage 1.8 mW)
   ir           PASS    VSS 2.64% (18.5 mV), VDD 2.44% (17.1 mV)
   slack        FAIL    41 of 42; setup -10.9 ps (func, SS, 3 endpoints),
                        hold +0.6 ps (FF, both modes), shift setup
                        +478.9 ps at SS
   clocks       PASS    clock slew 50.8 ps at TT (17,360 pins), port skew
                        59.7 ps in the shift mode (window 500 ps) and
                        29.2 ps in the functional mode (window 50 ps)
   routing      PASS    1,010,047 um of wire, 1,667,838 vias, 0 violations
   goals        PASS    512 Gb/s, 8 cycles, die 53,078 um2
   others       PASS    lock, structure, design, equiv, crossings,
                        placement, gatesim, rtl, grid, macros, parasitics,
                        corners, exceptions, constrained, sdc, electrical
   ===========  ======  ==================================================

The shift mode now times 17,305 SE and test-enable pins, so the timed
endpoints rose to 90,016. Its port registers include every SE register,
and their clock arrivals lie within 59.7 ps of the mean, against the
clocks check's window of 5% of the 10 ns shift period.

5 Setup round on the routed database
====================================

Stage ``5_5_eco_setup`` (``flow/eco_setup.tcl``) was added after r14 and
run on a copy of r14's ``5_4_eco_hold.odb``, outside ``build/``, twice.

The first version (commit ``5b00818``) repaired setup at SS below a 5 ps
guard and hold only on misses. It swapped 6 cells to a faster threshold.
The R, L and SL LEF files of the kit give every cell the same size and pin
shapes in all three flavours, so no net was rerouted. The flow read setup
+17.6 ps at SS. Sign-off's slack check (``--only slack`` on that copy)
read

.. code-block:: text

   fail hold/func/FF: -8.3e-05 ns (at least 0), gen_lane[11].u_lane_lock/s1_data[15]$_DFF_P_/QN to gen_lane[11].u_lane_lock/s2_data[15]$_DFF_P_/D; 1 of 35734 endpoints miss
   figures: period_ns=1 setup_slack_ns=0.01867 hold_slack_ns=-8.3e-05

The second version (commit ``843edc3``) also repairs hold to 10 ps under
the hold round's 5 ps guard. It made the same 6 swaps, inserted hold
buffers on 19 endpoints below 10 ps, rerouted 4 nets (913 s) and wrote a
final database. Sign-off's slack check (``--only slack -j 4`` on that
copy) passed 42 of its 43 items, with setup +17.6 ps at SS and hold
+0.6 ps at FF:

.. code-block:: text

   FAIL  slack        42 of 43 items passed, 1417 s
           fail pending/setup/func/SS: nothing fails under the pending row raglan_einj:slack:setup/func/SS: remove the row
   figures: period_ns=1 setup_slack_ns=0.017571 hold_slack_ns=0.00064

The pending row stays, because it is true of r14's database, and is to be
removed with the sign-off run of the repaired one.

6 CI
====

CI (``.ci/run`` on a clean clone of ``f032b96``, with an empty home
folder) passed in 28 min 10 s beside the ECO rounds of this run. The
function part took 875 s and the flow part 1,686 s.

7 Not checked
=============

The repaired database of section 5 has not been through a whole sign-off
run, and ``build/`` still holds r14's final database, not the repaired
one. The cause of the setup loss in the last two routes was not traced
path by path. The cause of DRT-1231 is still open.
