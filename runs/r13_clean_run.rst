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
(section 5).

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
from make) started after the own checks. Its verdict is added to this
record when it ends.

5 CI
====

CI (``.ci/run`` on a clean clone of ``f260996``, with an empty home
folder) passed in 28 min 41 s. It ran beside the first 29 minutes of this
flow run, which took up to twelve of the fifteen cores, so the figure is
an upper bound. The function part took 895 s and the flow part 1,716 s, of
which synthesis took 8 minutes and global placement 13.

6 Not checked
=============

The release run (``signoff run --release``) was not run on r13's build.
The cause of DRT-1231 and of the difference from r11 at global route were
not traced.
