.. ===========================================================================
.. r09_ir_grid.rst : power grid reworked for the static IR drop
.. ===========================================================================

================================================
r09: power grid reworked for the static IR drop
================================================

The whole sign-off run on r08 failed its static IR check with 3.673% on
VSS (25.7 mV) and 3.344% on VDD (23.4 mV) against 3% of 0.7 V, worst at
the west deskew register files (x = 26 um). This study located the drop on
the routed r08 database and judged grid changes on the placed r07 database
(``3_4_place.odb``, same macros and floorplan) with its grid ripped up and
rebuilt. The result is the grid of commits ``0f949e5`` and ``3d5756c`` in
``flow/pdn.tcl``. No flow run was made with it yet.

Analysis set-up
===============

Every figure below is from ``analyze_power_grid`` with the sign-off run's
layer resistances (M7 0.401, M6 0.380, M5 0.463, M4 0.487 ohm a square,
V6 8.2, V5 and V4 11.8 ohm a cut), its source boxes on the M7 feed points of
``signoff/raglan_einj.feed.toml`` and its instance powers from the r08
workload (159.6 mW). On the r08 layout the session gave the sign-off
figures exactly::

   Worstcase IR drop: 2.57e-02 V
   Percentage drop  : 3.67 %
   Number of resistors: 1496190

and 2.34e-02 V (3.34%) on VDD. The sign-off power run gives the 13 macros
100.5 mW of the 159.6 mW: 8.54 mW for each register file, 6.83 mW for each
pattern bank and 4.82 mW for the schedule table, against the
specification's 3, 4 and 2 mW. A register file thus draws 12.2 mA on each
rail.

On the placed database, 136,245 of the 147,651 instances (141.4 mW) match
r08's names. The 18.2 mW of the cells that r08 added later (clock tree,
hold and slew buffers), which are missing there, were spread over the matched standard cells (scaled by
1.445), so the total stays 159.6 mW. With the old grid rebuilt, the placed
database reads 25.5 mV (3.64%) on VSS and 23.3 mV (3.33%) on VDD, close
to the routed layout.

Cause
=====

The worst node is the VSS node of ``gen_pair[4]``'s register file, 5.4 um
from the feed point at (20.826, 97.540). The old grid met the macro as
follows:

- two M5 pairs of the core grid (at x = 24.06 and 29.46 um) crossed each
  register file, so each of its 44 VSS rails had two M4-M5 vias (88 in
  all, up to 0.49 mA each);
- four M6 VSS straps (0.288 um) crossed it, taking its 12.2 mA at eight
  M5-M6 crossings (up to 1.5 mA each);
- M6 carried the current sideways to the fed M7 strap 1.2 um west of the
  macro (M6-M7 vias up to 2.3 mA) and to the one 15 um east;
- the fed M7 strap (0.544 um) carried it to the feed points, 25 um apart.

Node voltages at the macro are given in Table 1. They come from a
separate solution of the network that ``write_pg_spice`` writes, whose
worst node equals the tool's 25.71 mV (17.81 mV on the new grid). The drop
splits roughly into 8 mV on M7, 3 mV in the M6-M7 vias, 8 mV on M6,
5 mV on M5 and 1 mV on M4. Setting one layer's resistance to zero on
r08 confirmed the order: M6 13.1 mV, M5 17.4 mV, M4 23.2 mV, V4 24.6 mV,
V5 24.9 mV (from 25.7 mV). On the grid of step C below, zero M7
resistance gave 9.4 mV and zero V6 resistance 18.5 mV (from 20.2 mV).

.. table:: Table 1. VSS node voltages at ``gen_pair[4]``'s register file (mV)

   ==========================================  ===============  ===============
   node                                        r08, old grid    placed, new grid
   ==========================================  ===============  ===============
   M7 feed point                               0                0
   M7 fed strap at the M6 crossings            8.3 to 8.4       7.3 to 7.7
   M6 on the fed strap                         11.4 to 11.5     9.5 to 9.8
   M6 over the macro                           19.1 to 21.1     12.4 to 16.3
   M5 over the macro                           20.1 to 24.5     13.1 to 17.7
   M4 supply pins                              21.9 to 25.7     13.9 to 17.8
   ==========================================  ===============  ===============

Changes tried
=============

Each change was judged on the placed database before it was kept, as
Table 2 lists.

.. table:: Table 2. Grid changes on the placed database, worst VSS drop

   ====  ==============================================================  =========
   step  change                                                          VSS (mV)
   ====  ==============================================================  =========
   -     old grid                                                        25.5
   A     macro grid: M5 pairs every 1.08 um, M5-M6 vias                  23.3
   B     A, plus M6 straps in the macro grid                             99.8
   C     A, M6 straps 0.416 um                                           20.2
   D     A, M7 straps 0.8 um                                             26.9
   E     C, core M5 straps 0.216 um                                      20.0
   F     C, M7 straps 0.68 um                                            18.1
   G     F, macro grid M5 offset 0.2 um (commit ``0f949e5``)             18.0
   H     G, M5 pairs of the macro grid extended over the halo            18.0
   I     G, M7 straps 0.74 um                                            25.0
   J     G, M6 offset 0.88 um (commit ``3d5756c``)                       17.8
   ====  ==============================================================  =========

M6 in a macro grid (B) cut the core M6 straps back to the nearest core M5
strap outside the halo, which left the macro's M6 unconnected to the fed
M7 straps. From an M7 width of 0.74 um (D, I), pdngen places the M6-M7
cuts of ``-cut_pitch {0.34 0.08}`` as three separate arrays, and the
solver then models the fed strap in disconnected pieces (zero current on
the strap between the feed point and the next crossing), so the drop
rises. Widening the core M5 (E) gained 0.2 mV and extending the macro grid's
M5 over the halo (H) nothing, so neither was kept. The macro grid's
offset of 0.2 um keeps its last pair inside the pin ends of the 16.72 um
banks, where pdngen otherwise skipped 220 M4-M5 vias (``PDN-0110``). At an
offset of 1.0 um, the 0.416 um VSS strap at y = 48.52 overhung the top
edge of the bottom register files, and pdngen removed its 16 M5-M6 via
arrays there (``PDN-0195``). The offset of 0.88 um keeps every M6 strap
clear of every macro edge. Trial J was committed after the full run r10
had started from trial G's grid, and was not taken into it, since it
gains 0.2 mV and would have restarted that run from the power grid. The
committed ``flow/pdn.tcl`` is trial G's, and trial J stays a known gain for
a later run.

Result
======

The kept grid has M5 pairs (0.12 um) every 1.08 um over every macro, which
gives each register-file rail eight vias and each bank rail sixteen, M6
straps of 0.416 um and M7 straps of 0.68 um. Pitches and strap centres of
M7 are unchanged, and ``scripts/feed_points.tcl`` on the new grid gives the
committed feed points exactly. Table 3 compares the worst drop.

.. table:: Table 3. Worst static IR drop, before and after

   ==========================  ================  ================
   layout and grid             VSS               VDD
   ==========================  ================  ================
   r08 routed (sign-off)       25.7 mV, 3.673%   23.4 mV, 3.344%
   placed, old grid            25.5 mV, 3.64%    23.3 mV, 3.33%
   placed, grid G (kept)       18.0 mV, 2.57%    16.6 mV, 2.37%
   placed, grid J              17.8 mV, 2.54%    16.7 mV, 2.39%
   ==========================  ================  ================

The average drop on VSS fell from 7.2 to 5.4 mV. The worst node is still
``gen_pair[4]``'s register file, followed by ``gen_pair[5]``'s at 17.4 mV.
``check_power_grid`` finds both nets connected, and pdngen gives no
warning. The strap shares and the tracks taken over a register file are
listed in Table 4::

   M6 straps take 615 of 3957 tracks, 15.5% (limit 1/6, 16.7%)
   M7 straps take 640 of 3152 tracks, 20.3% (limit 1/4, 25.0%)
   straps: PASS

.. table:: Table 4. Tracks taken by straps over one register file

   =====  ==================  ==================
   layer  old grid            new grid
   =====  ==================  ==================
   M5     19 of 174 (10.9%)   80 of 174 (46.0%)
   M6     66 of 526 (12.5%)   83 of 526 (15.8%)
   =====  ==================  ==================

Not checked
===========

- No placement, routing or DRC ran with the new grid. The M4-M5 and M5-M6
  via arrays of the macro grid use pdngen's default cut pattern, and the
  wider straps change the M6 and M7 routing room, so congestion and
  timing are first seen in the next full run.
- The placed figures lack the clock tree and hold buffers of the routed
  layout, whose power was spread over the other cells. VSS is 1.0 mV over
  2.4% of 0.7 V, which leaves 3.2 mV for the routed layout's differences.
- Why the solver reads a wide M7 strap with three via arrays as worse was
  not traced beyond the zero-current segments, so M7 stays at 0.68 um.

M7 width
========

The whole sign-off run on the routed r10 layout, whose grid was trial G's
with 0.68 um M7 straps, failed the kit's DRC rule M7.W.2 with 48 markers,
one on each M7 strap::

   M7.W.2 : Max. horizontal width of M7 : 640nm
   (99.99, 128.79)  (104.16, 128.79)  (20.83, 128.79)  ...

The straps were widened from 0.544 um in step F without a DRC run on the
grid, and the maximum width of M7 was not among the limits checked. The M7
straps are now 0.64 um, the widest the rule allows. Offset, pitch and the
spacing formula are unchanged, and the strap centres are exactly those of
the 0.68 um grid (VSS at x = 4.160 um and VDD at x = 8.326 um, then every
8.333 um). Trial J's M6 offset of 0.88 um was taken in, since with 0.64 um
straps an offset of 1.0 um again removes 16 M5-M6 via arrays
(``PDN-0195``) and loses 0.2 mV on VSS, the worse net, for 0.1 mV on VDD.

The following checks were made on the changed ``flow/pdn.tcl`` before any
full run:

- The pdn stage on ``build/r07/2_4_tapcell.odb`` gives no warning, no
  ``PDN-0195`` or ``PDN-0110``, and ``check_power_grid`` finds VDD and VSS
  connected.
- ``scripts/feed_points.tcl`` on the new grid gives
  ``signoff/raglan_einj.feed.toml`` exactly (empty ``diff``).
- ``scripts/check_straps.tcl`` passes::

     M6 straps take 615 of 3957 tracks, 15.5% (limit 1/6, 16.7%)
     M7 straps take 611 of 3152 tracks, 19.4% (limit 1/4, 25.0%)
     straps: PASS

- Every one of the 48 M7 strap shapes in the database is 0.640 um wide.
- The kit's KLayout deck (``asap7.lydrc`` of the flow's ASAP7 platform) was
  run on a GDS holding only the M6, V6 and M7 supply shapes of the whole
  grid. It reports no M7 rule on the new grid and the 48 M7.W.2 markers on
  the 0.68 um grid. Note that 0.64 um is an even multiple of the 32 nm
  minimum width, which M7.W.3 forbids, but that rule only marks the ends
  of M7 pieces shorter than 0.641 um, and it reports nothing here.

Table 5 gives the drop estimate on the placed database, set up as in the
rest of this record. Trial G was rerun as a control and gave the figures
of Table 3 (the tool prints 2.58% for 18.04 mV on VSS, where Table 3
gives 2.57%).

.. table:: Table 5. Worst static IR drop on the placed database, by M7 width

   ======================================  ================  ================
   grid                                    VSS               VDD
   ======================================  ================  ================
   G, M7 0.68 um, M6 offset 1.0 um         18.0 mV, 2.58%    16.6 mV, 2.37%
   M7 0.64 um, M6 offset 1.0 um            18.5 mV, 2.64%    16.9 mV, 2.42%
   M7 0.64 um, M6 offset 0.88 um (kept)    18.3 mV, 2.61%    17.0 mV, 2.43%
   ======================================  ================  ================

The narrower strap costs about 0.3 mV on VSS and 0.4 mV on VDD. Both worst
nodes are still at the west deskew register files (x = 26.2 um), VSS at
``gen_pair[4]`` and VDD at ``gen_pair[6]``. VSS stays 2.7 mV below the
3% limit, and 1.5 mV above the 2.4% aim (VDD 0.2 mV).

Placement, routing and the sign-off DRC were not run with the new grid.
The deck run saw only the grid's supply shapes, so spacing between the
0.64 um straps and M7 signal wires was not checked. On both grids the deck
also marks every V6 cut (16,080) under V6.M7.AUX.2, which asks for a cut
as wide as the M7 wire. The count does not change with the width, and
whether the sign-off deck applies that rule was not checked.
