.. ===========================================================================
.. r15_setup_round_signoff.rst : sign-off of the setup round's database
.. ===========================================================================

===============================================
r15: sign-off of the setup round's database
===============================================

Run r15 rebuilt the stages of commit ``558b991`` that its sources changed
on r14's build, and signed off the result. The RTL and constraints are
those of r14 (commit ``46a8009``), with faults 1, 2 and 4 mended and fault
3, late events within the load bound of interface specification 3.3, not
mended. The stages from the setup round on ran again, because the round
(``flow/eco_setup.tcl``, stage ``5_5_eco_setup``) was added after r14.

1 Stages
========

``make -k all THREADS=12`` started from the extraction of
``5_4_eco_hold`` and took 58 minutes. The stage figures are listed in
Table 1.

.. table:: Table 1. Stages rerun in r15

   ========================  ==========  ============================================
   stage                     wall time   result
   ========================  ==========  ============================================
   eco_setup (func)          365 s       6 cells to a faster threshold, hold repaired
                                         under the 5 ps guard
   route 5_5_eco_setup       682 s       first attempt routed, 22.1 GB
   final                     26 s        setup +17.6 ps at SS, hold +0.6 ps at FF
   gds                       23 s
   ========================  ==========  ============================================

The final timing report (``6_final_func``) read::

    6_final_func slow  setup WNS     17.6 ps TNS          0.0 ps   hold WNS     10.1 ps TNS        0.0 ps
    6_final_func fast  setup WNS    325.4 ps TNS          0.0 ps   hold WNS      0.6 ps TNS        0.0 ps

2 Own checks
============

Scan shift, layers, straps, SLVT, reset state and the views passed.
Utilization failed as in r14 (45.2% at the floorplan against 46%), because
the outline is held and the repaired netlist is smaller than r13's.

3 Sign-off
==========

``signoff run signoff/raglan_einj.toml -j 8 --record`` took 97 minutes
and ended::

    SIGNOFF PASS raglan_einj: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``. The main ones are listed in
Table 2 against r14's.

.. table:: Table 2. Sign-off figures

   ==========================  ==================================  ==================================
   figure                      r14                                 r15
   ==========================  ==================================  ==================================
   setup, func, SS             -10.876 ps (lane-lock check_pass)   +17.571 ps (lane-lock check_pass)
   hold, func, FF              +0.639 ps                           +0.640 ps
   cell area                   19,757.5 um2                        19,757.7 um2
   power, TT, workload         158.617 mW                          158.621 mW
   IR drop, VSS and VDD        2.64% and 2.44%                     2.64% and 2.44%
   clock slew                  50.8 ps                             50.8 ps
   routing                     0 violations                        0 violations
   ==========================  ==================================  ==================================

4 Not covered
=============

Fault 3 is not mended in this layout, so its late_bound run still fails on
this RTL (LATE 1080 at 4 slots, four-way), and the utilization own check
fails. Both stay in ``signoff/pending``.
