.. ===========================================================================
.. r13_release.rst : make signoff and release 1.0.1 on r13's build
.. ===========================================================================

=========================================
r13 release: make signoff and release 1.0.1
=========================================

Release 1.0.1 is commit ``cc7ec05`` with the layout of run r13
(``r13_clean_run.rst``). Commit ``cc7ec05`` differs from ``f260996``, the
commit that r13 built from an empty build folder, only in ``README.md``,
``doc/integration.rst``, ``runs/`` and ``runs/signoff.csv`` (r13's record).
No flow, script, constraint or RTL file differs.

The release procedure was followed in a clean clone of ``cc7ec05`` whose
``build/`` was linked to r13's build. ``make -n signoff THREADS=12`` listed
only the own checks and the sign-off run, since the checksum stamps found
every stage and view up to date. ``make signoff THREADS=12 SIGNOFF_JOBS=8``
then ran the own checks and the sign-off run, and ``signoff run
signoff/raglan_einj.toml -j 8 --release --out build/signoff/release`` ran
on the same build after it, with nothing else on the machine.

1 Make signoff
==============

Every own check passed (scan shift through all 16 chains, layers on the
GDS, LEF and DEF, strap shares, SLVT share, utilization, reset state and
the eight view checks). The sign-off run printed

::

   SIGNOFF PASS raglan_einj: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and make ended after 6,693 s, 5,855 s of it in the sign-off run. The record
check compared the run with r13's ``runs/signoff.csv`` and passed all 18
items. Every figure of the run equals r13's sign-off figure except the
bench's simulation time (47.6 s against 49.2 s).

2 Release run
=============

The release run applied the release bars and printed

::

   SIGNOFF PASS raglan_einj: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

after 5,004 s, with nothing open and no check left out. Its record check
passed all 18 items against r13's record. Its figures equal those of the
sign-off run above and of r13's, except the bench's simulation time
(43.1 s). The main figures are listed in Table 1, and the worst slack by
mode and corner in Table 2.

.. table:: Table 1. Figures of the release run

   ===========  ======  ==================================================
   check        result  figures
   ===========  ======  ==================================================
   size         PASS    142,433 synthesized cells of the 285,000 planned
   bench        PASS    10 of 10 runs, 512 Gb/s, latency 8 cycles,
                        10,943 cycles, 43.1 s of simulation
   coverage     PASS    lines 99.7%, branches 99.4%
   mutants      PASS    29 of 30 and 20 of 20; survivor 13, the tracker
                        constant that ``make prove-tracker`` shows to be
                        unobservable
   drc          PASS    258 rules run, 0 markers judged
   lvs          PASS
   power        PASS    158.2 mW at TT on the workload
   ir           PASS    VSS 2.63% (18.4 mV), VDD 2.42% (17.0 mV)
   slack        PASS    setup +6.9 ps (func, SS), hold +6.6 ps (FF)
   clocks       PASS    clock slew 39.7 ps at TT, port skew 23.3 ps at FF
   routing      PASS    1,023,196 um of wire, 0 violations, 0 opens
   goals        PASS    512 Gb/s, 8 cycles, die 53,078 um2
   record       PASS    18 of 18 items against r13's record
   others       PASS    lock, design, structure, equiv, placement, gatesim,
                        rtl, crossings, grid, electrical, parasitics,
                        corners, exceptions, constrained, sdc, macros
   ===========  ======  ==================================================

.. table:: Table 2. Worst slack by mode and corner (ps)

   =====  ======  ======  ======  ======  ======  ======
   mode   SS su   SS ho   TT su   TT ho   FF su   FF ho
   =====  ======  ======  ======  ======  ======  ======
   func   +6.9    +18.4   +255.8  +13.1   +332.8  +6.6
   shift  +499.6  +18.4   +651.9  +13.1   +734.6  +6.6
   =====  ======  ======  ======  ======  ======  ======

3 Release
=========

Release 1.0.1 is commit ``cc7ec05`` (tagged ``v1.0.1``) with r13's build.
Its hand-off views are those of r13 in ``build/handoff/``: the GDS
(288.5 MB), DEF (255.2 MB), LEF abstract (175 kB), scan-inserted netlist
(35.2 MB), SPEF at SS and FF (297.2 MB each), Liberty at SS and FF (905
and 903 kB), SDC of the two modes (532 and 483 kB) and the pin order file
(131 kB). Every view check passed in the make signoff above, and ``make
check-faults`` on the same build showed each own check failing on its
broken case (12 broken cases, 710 s).

Release 1.0 (commit ``16ac6ab``, r12's layout, ``r12_release.rst``) is
replaced by 1.0.1. Its release run ran beside its sign-off run and
compared against r11's record, and its build is no longer on the build
machine.

4 Not checked
=============

The runs were made on r13's build and rebuilt nothing, so they show that
the build passes at the release commit, not that a new build from that
commit gives the same layout. r13 itself differed from r11 from global
route on at the same thread count (``r13_clean_run.rst``). CI passed on
``cc7ec05`` when it landed (1,930 s).
