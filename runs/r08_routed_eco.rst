.. ===========================================================================
.. r08_routed_eco.rst : routed ECO rounds and the whole sign-off run
.. ===========================================================================

==============================================
r08: routed ECO rounds and whole sign-off run
==============================================

This run continued the routed r07 database (``5_2_route.odb``, frozen RTL,
commit ``526a340``) through the routed ECO, the final database, the GDS,
the hand-off views and the project's own checks, with the flow of commit
``e70b895`` at eight threads. Rounds 1 and 2 ran in ``build/r07``; round 3
and everything after it in ``build/r08``, which links the r07 stages.
``make`` rebuilds the same chain from a clean checkout.

Router stop and its cure
========================

The first functional round repaired the routed block on its extraction
and then stopped ten minutes into detailed routing, as in r07::

   [ERROR DRT-1231] Pin gen_pair\[4\].u_deskew_pair/lane\[0\].buffer\[0\].row\[8\]$_DFF_P_/SE does not have access point

The pin's net (``net14987``, a scan-enable branch of 62 pins) was not
changed by the ECO, and the database before the ECO holds an access point
for it. A hold buffer had been legalized against the flop's right edge.
The attempts that followed are listed in Table 1.

.. table:: Table 1. Detailed-route attempts of the functional round

   =============  ==================================================  =========  ===========================================
   session        attempt                                             run time   result
   =============  ==================================================  =========  ===========================================
   ECO session    first route                                         -          DRT-1231 on pin A (above)
   ECO session    retry, pin A's cell nets released                   -          DRT-1231 on pin B,
                                                                                 ``gen_lane[3]...s2_data[12]/SE``
   ECO session    retry, pin B's cell nets released                   -          829 violations, unchanged for 64
                                                                                 iterations (48 min for the session)
   route session  fresh, new cells padded one site                    566 s      DRT-1231 on pin A
   route session  fresh, pin A's cell and row neighbours released     683 s      DRT-1231 on pin B
   route session  fresh, every signal wire destroyed, guides kept     2,882 s    0 violations, 22.1 GB
   =============  ==================================================  =========  ===========================================

The ECO now routes in a session of its own (``flow/eco_route.tcl``) from a
saved global route, and ``flow/eco_route.sh`` retries: released nets
first, then the whole block on its guides. Violations left after an ECO
route now fail the stage. The shift round (34 nets) and the closing round
(339 nets) routed incrementally at the first attempt (1,003 s and 1,067 s).

Rounds
======

Figures are from the project's STA on each round's own extraction
(functional mode, setup at SS and hold at FF, unless the row says shift).

.. table:: Table 2. ECO rounds

   =====================  ==========  ===========  ===========  ============================================
   point                  setup (SS)  TNS (SS)     hold (FF)    changes
   =====================  ==========  ===========  ===========  ============================================
   routed, before ECO     -66.5 ps    -1.56 ns     -9.2 ps      -
   round 1 repair         +0.4 ps     0            +8.0 ps      16 slew buffers, 33 resized, 4 clones,
                          (estimate)               (estimate)   625 hold buffers; 1,371 nets
   after full reroute     -31.5 ps    -0.70 ns     -18.4 ps     hold miss on a scan-in pin, timed in func too
   round 2 (shift)        -           -            -0.6 ps      16 hold buffers; 34 nets
                                                   (shift)
   round 3 repair         +10.0 ps    0            +8.0 ps      8 slew buffers, 77 resized, 6 clones,
                          (estimate)               (estimate)   43 hold buffers; 339 nets
   final (r08)            -36.0 ps    -0.59 ns     +7.4 ps      147,638 cells, 51.1% of the core
   =====================  ==========  ===========  ===========  ============================================

The full reroute of round 1 moved setup by 35 ps against the repair's
estimate, so a closing round was added. It still missed: the resizer
started from -17.4 ps where the extraction read -31.5 ps, with the warning
``[WARNING EST-0027] no estimated parasitics. Using wire load models.``
Nets that a repair changes lose their extracted parasitics and are timed
on wire-load models, which are optimistic for the long nets of the event
queue. Setting the parasitics source before repair (``build/r09``, not
kept) stopped both ways: ``RSZ-0074`` with global-route estimates and
``GRT-0703`` with placement estimates, since the global routes rebuilt
from a routed database's guides miss pins. The closing round's worst path
runs from the event engine's ``state[1]`` through a 155 ps wire buffer in
the queue to ``mark_full[5]``.

The 362 ps slew on the ``test_mode`` net (a BUFx2 port buffer at the south
edge driving the four reset synchronizers 200 um away) was repaired in
round 3, which releases ``scan_en`` and ``test_mode`` from case analysis
for ``repair_design`` only. The resizer skips nets held constant.

Whole sign-off run
==================

``signoff run signoff/raglan_einj.toml -D flow=build/r08 -j 8`` on the
final database and GDS, with the bench of commit ``78975eb``:

.. table:: Table 3. Whole sign-off run on the r08 layout

   ============  =======  ============================================================
   check         result   worst item
   ============  =======  ============================================================
   lock          pass     2 of 2
   size          pass     2 of 2
   design        pass     14 of 14
   structure     pass     6 of 6
   equiv         pass     6 of 6, compared with scan_en and test_mode at 0
   rtl           pass     6 of 6
   bench         pass     14 of 14; runs 68 s in all, over the 40 s guideline
   coverage      pass     3 of 3
   gatesim       pass     20 of 20
   mutants       pass     2 of 2; 29 of 30 and 19 of 20 caught, 2 equivalent
   placement     pass     4 of 4
   macros        pass     15 of 15
   grid          pass     7 of 7
   lvs           pass     7 of 7, metal traced to cell pins
   drc           pass     3 of 3, on 110 of 546 windows
   routing       pass     7 of 7
   parasitics    pass     3 of 3
   corners       pass     11 of 11
   crossings     pass     7 of 7
   clocks        pass     16 of 16
   sdc           pass     23 of 23
   constrained   pass     19 of 19
   exceptions    pass     3 of 3
   power         pass     4 of 4, 159.6 mW; macro power from the specification's figures
   goals         pass     2 of 2 (512 Gb/s, 8 cycles)
   slack         fail     setup -36.0 ps (func, SS), 33 endpoints, 0.59 ns in all;
                          hold passes (+3.4 ps worst); the stale hold row of pending failed
   electrical    fail     every limit met; the stale slew row of pending failed
   ir            fail     drop 3.673% on VSS (25.7 mV) and 3.344% on VDD (23.4 mV)
   record        error    runs/signoff.csv had no row
   antenna       n/a      the kit has no antenna rules
   ============  =======  ============================================================

The run took 5,508 s and ended ``SIGNOFF FAIL``. By class: timing 1
check (setup, 33 endpoints, worst -36.0 ps, 0.59 ns in all), IR 1 check
(static drop 3.673% on VSS and 3.344% on VDD against 3%, at the deskew
register files on the west edge). Hold, electrical, routing, DRC, LVS,
grid and function found nothing; antenna has no rules in the kit. The
hold and slew rows of ``signoff/pending`` were removed, since nothing
fails under them. The record check wanted ``runs/signoff.csv``. It was
written by ``signoff run ... -D flow=build/r08 --only
bench,design,structure,placement,parasitics,power,slack,constrained,exceptions,record
--record`` on the same layout (3,546 s), whose figures equal the whole
run's. The routing check did not run there, so the file holds no wire
length.

Own checks
==========

``make -k checks`` on ``build/r08``, and ``check-port-skew`` again after
a fix to ``scripts/check_port_skew.tcl``, which had stopped on its first
real layout (``STA-2204``, ``get_full_name`` given a list of ports). Its
bad input (a port register clocked behind two delay cells) was run again
and fails with +152.3 ps, and ``check-faults`` now also looks for that
line, so a crash no longer counts as the bad input failing. The same was
added for the clock-slew bad input (5 ps limit, fails on the clock root).

::

   scan shift: PASS     16 of 16 chains, 0 wrong bits
   layers: PASS         nothing above M7 in the GDS
   straps: PASS         M6 12.2% of tracks (limit 16.7%), M7 17.1% (limit 25.0%)
   slvt: PASS           3.5% of 147,638 cells (limit 28%)
   utilization: FAIL    48.0% after placement repair, 2 points from 46% allowed; 51.1% routed
   clock slew: PASS     func and shift, SS and FF
   port skew: PASS      worst +21.6 ps at SS and +26.9 ps at FF (limit 30 ps),
                        gen_lane[13].u_lane_lock/s1_data[31]
   reset state: PASS    no output unknown after a 50 ns reset

Not done
========

- Setup closure: the repair must see the changed nets' real wires, for
  example by a placement-stage margin on the event queue's mark paths or
  by extracting after each repair pass.
- IR drop: a denser grid over the west macro column or more feed points
  there, which changes the floorplan stage and needs a full run.
