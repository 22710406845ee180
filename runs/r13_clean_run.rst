.. ===========================================================================
.. r13_clean_run.rst : make signoff from a clean checkout of f260996
.. ===========================================================================

=================================================
r13: make signoff from a clean checkout of f260996
=================================================

Run r13 built the frozen RTL from synthesis to the routed GDS, the
hand-off views and the own checks, and then ran the whole sign-off, with
``make signoff THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a
clean clone of commit ``f260996``, with ``build/`` linked to an empty
folder on a newly provisioned build machine. The build of r11 and r12 was
not on that machine, so every stage ran. Commit ``f260996`` is the flow of
r12 (``b803d1a``) with one change to the Makefile, which gives the
sign-off run its own job count (``SIGNOFF_JOBS``), because r12's sign-off
run at twelve jobs was ended by the out-of-memory killer
(``r12_release.rst``). CI ran beside the first 29 minutes of the flow
(section 5). Every layout stage, hand-off view and own check ended in
4 h 51 min, against 2 h 37 min for r11. The retries of the ECO routes
after ``DRT-1231`` (section 2) took about 70 minutes of the difference.

1 Stages
========

The stage figures are listed in Table 1, at SS in the functional mode for
setup and at FF for hold. Each time is the stage's wall time on twelve
threads.

.. table:: Table 1. Figures by stage

   ==================  ===========  ===========  ===========  ===========  ========================
   stage               WNS (SS)     TNS (SS)     hold (FF)    cells        time
   ==================  ===========  ===========  ===========  ===========  ========================
   synthesis           -            -            -            142,433      468 s
   global placement    -            -            -            -            828 s
   tree                -190.6 ps    -29.8 ns     -303.1 ps    140,029      267 s
   tree repair (func)  -3.2 ps      -0.005 ns    +2.1 ps      147,063      504 s
   global route        -2.6 ps      -0.003 ns    +8.0 ps      147,918      555 s
   detailed route      +4.6 ps      0            -15.4 ps     147,918      2,208 s
   ECO 1 (func)        +6.9 ps      0            +6.3 ps      148,583      521 + 4,202 s
   ECO 2 (shift)       -            -            +1.1 ps      148,583      399 + 22 s
   ECO 3 (close)       +6.9 ps      0            +6.6 ps      148,588      501 + 925 s
   hold round (FF)     -            -            +8.0 ps      148,602      230 + 2,011 s
   ==================  ===========  ===========  ===========  ===========  ========================

The ECO rows give the figures read on the next extraction, and the shift
and hold-round rows give the shift mode's hold at FF. Up to the tree
repair every figure equals r11's (``r11_clean_run.rst``, Table 2). From
the global-route stage on they differ, although no input of that stage
changed: global route read -2.6 ps with 147,918 cells, where r11 read
+0.4 ps with 147,903. The same thread count therefore does not give the
same layout on this machine, and r13 is a layout of its own, not a copy of
r12's. The cause was not traced, since r11's build is gone.

Routing found no setup miss. The first ECO round buffered 1 net for slew
and inserted 664 hold buffers, and the closing round buffered 2 nets for
slew (5 buffers). The shift round found no miss and changed nothing. The
hold round read +1.4 ps at FF alone, under its 5 ps guard, and inserted 14
hold buffers, after which the flow's final timing read the shift mode's
hold at FF as +8.0 ps.

2 DRT-1231
==========

The router stopped with ``DRT-1231`` in two of the three routed rounds,
each time on a pin of a register that the round did not touch:

.. code-block:: text

   [ERROR DRT-1231] Pin u_event_engine/u_tracker/bank_unstarted\[1\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_event_engine/u_fill/sched_start_q\[17\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_event_engine/u_fill/table_rdata\[60\]$_SDFFCE_PP0P_/SI does not have access point

In the first round the second attempt, with the named cell's row
neighbours released, stopped on the second pin, so the third attempt
routed every net on the kept guides (2,534 s). In the hold round the
second attempt routed with 0 violations. The errors came in the router's
later repair iterations, with one violation left (``Completing 70% with 1
violations`` just before the error), which suggests that a repair window
reaches pins whose access points were not computed for the incremental
route. That was not confirmed, and the cause is still open. The three
attempts of the first round cost 70 minutes, against 14 for one.

3 Own checks
============

``make`` ran the project's own checks on the routed layout, and all
passed. The figures are listed in Table 2.

.. table:: Table 2. Own checks of r13

   ==============  ======  =================================================
   check           result  figures
   ==============  ======  =================================================
   scan shift      PASS    16 of 16 chains, 1,202 cycles
   layers          PASS    nothing above M7 in the GDS, LEF and DEF
   straps          PASS    M6 15.5%, M7 19.4% of the tracks
   SLVT            PASS    1.2% of 148,602 cells
   utilization     PASS    45.6% at the floorplan against 46%; 47.1% placed,
                           50.0% routed
   reset state     PASS    no output unknown in 3,440 samples
   views           PASS    LEF and DEF read, both SPEFs annotated, both
                           Liberty views with arcs at every lane port, both
                           SDCs read, LEF pins equal to the ports
   idle power      -       82.30 mW at TT (a figure, not a check)
   ==============  ======  =================================================

The flow's final timing (``build/flow/reports/6_final_func.txt`` and
``6_final_shift.txt``) read setup +6.9 ps at SS and hold +6.6 ps at FF in
the functional mode, and setup +499.6 ps and hold +8.0 ps in the shift
mode.

4 Sign-off
==========

The sign-off run (``signoff run signoff/raglan_einj.toml -j 8 --record``,
from make) took about 6,270 s and ended

.. code-block:: text

   SIGNOFF PASS raglan_einj: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: 23624.76 s

It wrote ``runs/signoff.csv`` (16 figures), so record was not compared.
The whole ``make signoff`` took 6 h 34 min. The figures are listed in
Table 3, and the worst slacks by mode and corner in Table 4.

.. table:: Table 3. Sign-off figures of r13

   ===========  ======  ==================================================
   check        result  figures and notes
   ===========  ======  ==================================================
   size         PASS    128,928 logic cells of the 285,000 planned
   bench        PASS    512 Gb/s, latency 8 cycles, 10,943 cycles; the
                        runs took 49 s beside the run's other checks
   coverage     PASS    lines 99.7%, branches 99.4%
   mutants      PASS    29 of 30 and 20 of 20; survivor 13, the tracker
                        constant that ``make prove-tracker`` shows to be
                        unobservable
   drc          PASS    0 markers judged, 110 of 546 windows
   lvs          PASS    metal and vias traced to the cells' pins
   power        PASS    158.2 mW at TT on the workload (macros 100.4 mW,
                        clock 16.1 mW, leakage 1.8 mW)
   ir           PASS    VSS 2.63% (18.4 mV), VDD 2.42% (17.0 mV)
   slack        PASS    42 of 42; setup +6.9 ps (func, SS), hold +6.6 ps
                        (FF, both modes)
   clocks       PASS    clock slew 39.7 ps at TT (17,247 pins), port skew
                        23.3 ps, register skew 66.5 ps at SS
   electrical   PASS    worst slew 298 ps at SS against 320 ps
   routing      PASS    1,023,196 um of wire, 1,700,690 vias, 0 violations
   goals        PASS    512 Gb/s, 8 cycles, die 53,078 um2
   others       PASS    lock, structure, design, equiv, crossings,
                        placement, gatesim, rtl, grid, macros, parasitics,
                        corners, exceptions, constrained, sdc
   ===========  ======  ==================================================

.. table:: Table 4. Worst slack by mode and corner in r13's sign-off (ps)

   =====  ======  ======  ======  ======  ======  ======
   mode   SS su   SS ho   TT su   TT ho   FF su   FF ho
   =====  ======  ======  ======  ======  ======  ======
   func   +6.9    +18.4   +255.8  +13.1   +332.8  +6.6
   shift  +499.6  +18.4   +651.9  +13.1   +734.6  +6.6
   =====  ======  ======  ======  ======  ======  ======

The worst setup path is ``gen_lane[7].u_lane_lock/s1_data[15]`` into
``check_pass`` of the same lane, as at global route. The worst hold path
at FF is inside ``gen_pair[6].u_deskew_pair``, from a window register into
``stage4_data[28]``. Sign-off agrees with the flow's final timing to the
tenth of a picosecond in setup at SS and hold at FF in the functional
mode.

5 CI
====

CI (``.ci/run`` on a clean clone of ``f260996``, with an empty home
folder) passed in 28 min 41 s. It ran beside the first 29 minutes of this
flow run, which took up to twelve of the fifteen cores, so the figure is
an upper bound. The function part took 895 s and the flow part 1,716 s, of
which synthesis took 8 minutes and global placement 13.

6 Not checked
=============

The release run (``signoff run --release``) was not run on r13's build,
for lack of time in the session. The cause of DRT-1231 and of the
difference from r11 at global route were not traced.
