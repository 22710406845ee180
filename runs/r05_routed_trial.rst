.. ===========================================================================
.. r05_routed_trial.rst : routed trial and first whole-layout sign-off run
.. ===========================================================================

==============================================
r05: routed trial and layout sign-off groups
==============================================

The r04 database was taken on through detailed routing, one ECO round on
the routed block, fill, the final database and the GDS. The clock tree now
gives each macro a buffer of its own beside the nearest register leaf, and
delays the port registers that arrive more than 12 ps ahead of the mean.
Eight threads were used throughout.

::

   5_1_grt      slow  setup WNS    -53.6 ps TNS       -949.0 ps   hold WNS     17.6 ps
   5_1_grt      fast  setup WNS    271.8 ps TNS          0.0 ps   hold WNS      6.7 ps
   6_final_func slow  setup WNS    -36.6 ps TNS       -388.1 ps   hold WNS     19.6 ps
   6_final_func fast  setup WNS    262.8 ps TNS          0.0 ps   hold WNS      7.7 ps
   6_final_shift slow setup WNS    550.0 ps TNS          0.0 ps   hold WNS     -9.0 ps
   6_final_func cells 105615, cell area 14918.1 um2, utilization 50.6%, SLVT 4.1% of cells

Detailed routing converged from 41,110 violations after the first pass to
none after the eighth in 1,823 s (17.1 GB). The ECO rerouted 539 nets and
ended with no violation in 929 s (21.4 GB). Insertion delay at the slow
corner was 289.7 to 342.4 ps over the 13,673 core registers.

Sign-off was then run on this layout for the logic, layout, timing and deck
groups (the function groups need the current bench, which this older
netlist does not match). The synthesized netlist given to it was the later
r03 synthesis, not the one that this placement was made from, so equiv and
rtl compare two different RTL versions and their failures say nothing about
the flow. The other results are below.

.. table:: Table 1. Sign-off groups on the r05 layout

   ============  =======  =====================================================
   check         result   worst item
   ============  =======  =====================================================
   placement     pass     4 of 4
   grid          pass     7 of 7
   routing       pass     7 of 7
   drc           pass     3 of 3, on 92 of 456 windows
   lvs           pass     7 of 7, metal traced to cell pins
   macros        pass     15 of 15
   crossings     pass     7 of 7
   clocks        pass     16 of 16
   sdc           pass     23 of 23
   constrained   pass     19 of 19
   exceptions    pass     3 of 3
   corners       pass     11 of 11
   parasitics    pass     3 of 3
   slack         fail     setup -36.6 ps (func, SS, 23 endpoints)
   slack         fail     hold -11.5 ps (shift, scan_in[14] to a flop's SI)
   electrical    fail     slew 0.3235 ns against 0.32 ns on two pins
   structure     fail     one undriven gate input in the event queue
   power         error    the workload bench fails on this older netlist
   ir            error    the workload bench fails on this older netlist
   ============  =======  =====================================================

Two flow changes follow. The shift mode's scan-in hold was never repaired
after routing, since the ECO timed the functional mode alone, so the ECO now
runs a second, shift-mode round for hold on a fresh extraction. The two slew
misses are 1% over the limit after the ECO's own repair, which ran with no
margin, so the ECO's repair_design now keeps a 10% slew and capacitance
margin. The whole run took 33 minutes on four cores, with the deck at 100 s.
