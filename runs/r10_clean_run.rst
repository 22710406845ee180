.. ===========================================================================
.. r10_clean_run.rst : full run from a clean checkout and its sign-off
.. ===========================================================================

=====================================================
r10: full run from a clean checkout and its sign-off
=====================================================

Run r10 built the frozen RTL from synthesis to the routed GDS with
``make signoff THREADS=8`` in a clean clone of commit ``d36894e``, with
``build/`` linked to an empty folder. It is the first run with the grid of
``runs/r09_ir_grid.rst`` (trial G), the platform's corrected layer
capacitance and the pre-route setup margins of
``runs/r09_parasitics_correlation.rst``, timing-driven global placement,
and ECO rounds that repair only what misses and skip routing when no net
changes. The sign-off figures are those of the whole run described in
section 3.

1 Stages
========

The stage figures are listed in Table 1, at SS in the functional mode for
setup and at the worse of SS and FF for hold. Each stage's time is its
wall time on eight threads, with other work sharing the machine.

.. table:: Table 1. Figures by stage

   ==================  ===========  ===========  ===========  ===========  ==========
   stage               WNS (SS)     TNS (SS)     hold         cells        time
   ==================  ===========  ===========  ===========  ===========  ==========
   synthesis           -            -            -            142,433      460 s
   global placement    -            -            -            -            837 s
   placement repair    +11.3 ps     -            -            -            94 s
   tree repair (func)  -3.2 ps      -0.005 ns    +2.1 (FF)    147,127      573 s
   global route        -0.9 ps      -0.001 ns    +8.0 (FF)    148,001      663 s
   detailed route      -1.3 ps      -0.001 ns    -17.6 (FF)   148,001      3,123 s
   ECO 1 (func)        +7.5 ps      0            +1.2 (FF)    148,637      507 + 1,146 s
   ECO 2 (shift)       -            -            +8.0 (FF)    148,637      329 + 15 s
   ECO 3 (close)       -            -            -            -            494 s + route
   ==================  ===========  ===========  ===========  ===========  ==========

Timing-driven placement started its repair from -72 ps, where r07's plain
placement started from -949 ps, and placement repair took 94 s instead of
264 s. Global routing found no overflow (M2 47%, M3 42%, M4 26%, M5 20%,
M6 7%, M7 3%).

2 Findings
==========

Setup held from global route to extraction. The global-route estimate read
-0.9 ps and the extraction -1.3 ps, and over the 200 worst endpoints the
routed slack was 9.4 ps better on average (section 4 of
``r09_parasitics_correlation.rst``). The only setup miss after routing was
one lane-lock endpoint, which the first ECO round mended with one Vt swap.

Hold did not hold as well. Global-route repair was asked for 25 ps and
reached +8.0 ps at FF, and routing then took 25.6 ps from it (16.6 ps in
r07), leaving 139 endpoints short by up to 17.6 ps. The first ECO round
added hold buffers on 1,273 nets. Its own estimate read +8.0 ps at FF and
the next extraction +1.2 ps, a difference of 6.8 ps, over the 5 ps that the
project accepts between a repair's estimate and the extraction after it.
The new buffers' nets are timed on wire-load estimates there (``EST-0027``).

The ECO route of the first round went incrementally at the first attempt,
with no ``DRT-1231``, in 1,146 s. The shift round found no hold miss and
left the routed wires as they were. The closing round buffered two nets
for slew (the test controls, released from case analysis) and rerouted 7.

A standalone ``pin_access`` on r07's global-route database and on the ECO
database on which r07's ECO route had stopped with ``DRT-1231`` found an
access point for every standard-cell pin in both (``#stdCellPinNoAp = 0``,
553,235 pins). The error therefore comes from the router's incremental
set-up, not from a pin without access; its cause was not found.

3 Sign-off
==========

Pending.

4 Not checked
=============

Pending.
