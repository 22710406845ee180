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

The whole run was started by ``make signoff THREADS=12 SIGNOFF_ARGS=--record``
in a clean clone of commit ``8f042bc`` whose ``build/`` was r10's. The
checksum stamps showed every layout stage up to date, so make rebuilt only
the hand-off SDCs (their script was new), the final timing reports and the
own checks before the sign-off run. The make took 6,219 s and the run
ended ``SIGNOFF FAIL raglan_einj (not signed off): 25 passed; failed: drc,
clocks``, with lock, frozen, antenna, rebuilt, levels, faults and record
not applicable. Table 2 lists the verdicts.

.. table:: Table 2. Sign-off verdicts of r10

   ===========  ======  ==================================================
   check        result  figures and notes
   ===========  ======  ==================================================
   lock         N/A     the clone's parent holds no lock folder; the same
                        check run from the project's checkout passes
   size         PASS    128,928 logic cells of the 285,000 planned
   structure    PASS
   design       PASS
   equiv        PASS    compared with scan_en and test_mode at 0
   bench        PASS    10 runs, 41 s in all (over the 40 s guideline)
   placement    PASS
   coverage     PASS    lines 99.7%, branches 99.4%
   gatesim      PASS
   mutants      PASS    survivors 13 (tracker constant) and 25 (deskew
                        window bit 14 stuck at 0)
   crossings    PASS
   rtl          PASS
   drc          FAIL    M7.W.2, 48 markers: M7 straps 0.68 um wide, the
                        rule's maximum is 0.64 um
   lvs          PASS
   power        PASS
   grid         PASS
   electrical   PASS
   parasitics   PASS
   slack        PASS    setup +7.5 ps (func, SS), hold +1.2 ps (FF)
   corners      PASS
   exceptions   PASS
   constrained  PASS
   clocks       FAIL    clock slew 63.8 ps at TT against 60 ps, at
                        ``gen_pair[7].u_deskew_pair/landing_parity``, 1 of
                        17,247 clock pins, in both modes
   sdc          PASS
   ir           PASS    VSS 2.59% (18.2 mV), VDD 2.37% (16.6 mV)
   routing      PASS
   goals        PASS    512 Gb/s, latency 8 cycles, die 53,078 um2
   record       N/A     16 figures written to ``runs/signoff.csv``
   ===========  ======  ==================================================

The worst slacks by mode and corner, read from the run's timing tables, are
given in Table 3.

.. table:: Table 3. Worst slack by mode and corner (ps)

   =====  ======  ======  ======  ======  ======  ======
   mode   SS su   SS ho   TT su   TT ho   FF su   FF ho
   =====  ======  ======  ======  ======  ======  ======
   func   +7.5    +16.9   +250.9  +12.2   +330.6  +1.2
   shift  +503.2  +16.9   +654.3  +12.2   +736.2  +1.2
   =====  ======  ======  ======  ======  ======  ======

The DRC miss comes from the grid of ``r09_ir_grid.rst``, whose M7 straps
were widened to 0.68 um without running the kit's deck. Commit ``a4424df``
narrows them to 0.64 um and takes in the M6 offset of trial J. The
power-grid stage, the strap check and the kit's deck on the grid's supply
shapes accept it, and the placed estimate reads VSS 2.61% and VDD 2.43%.
It needs a full run, since the grid is built before placement.

The static IR drop fell from VSS 3.673% and VDD 3.344% on r08 to 2.59% and
2.37%, close to the placed estimate of the new grid (2.57% and 2.37%).
The clock slew miss is on one pin of the register tree and is reported at
TT only, in both modes. Its cause was not traced in this session. The
closing ECO round repairs no clock net, so the fix belongs to the tree
stage of the next run.

Mutant 25 survived because the bench's lane-map rounds reach a lead of
four words on lane 3 only by chance. Commit ``36fb022`` adds three short
rounds with every lane at leads of 3, 4 and 5 words. A function-only run on
that bench caught 29 of 30 and 20 of 20, with mutant 13 alone surviving.

4 Not checked
=============

CI ran on commit ``74e55e3`` (27 min 46 s) and on ``457669e`` (26 min
16 s, function part 720 s and flow part 1,572 s side by side), both
passing. Later commits change documents, run records and the pending list
only.
