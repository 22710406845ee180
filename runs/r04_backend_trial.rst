.. ===========================================================================
.. r04_backend_trial.rst : clock tree, repair and global route trial
.. ===========================================================================

===========================================
r04: clock tree, repair and global route
===========================================

The back-end stages were tried on the first four-slot placement, made from
the RTL of r03 before its last edits, to learn their run times and what
repair achieves on the cut stack. The clock tree was built with the macros'
clock pins taken off and joined to the register tree afterwards. Repair ran
at both corners, first in the functional mode and then for hold in the
shift mode. Eight threads were used.

::

   4_1_cts  slow  setup WNS   -638.0 ps TNS    -678270.6 ps   hold WNS   -372.5 ps TNS  -190009.6 ps
   4_1_cts  fast  setup WNS     53.4 ps TNS          0.0 ps   hold WNS   -251.8 ps TNS  -149896.7 ps
   4_1_cts  slow  core_clk 13673 registers, insertion  298.0 ..  359.4 ps (mean  328.5), spread  61.3 ps
   5_1_grt  slow  setup WNS    -61.5 ps TNS      -1459.6 ps   hold WNS     17.1 ps TNS        0.0 ps
   5_1_grt  fast  setup WNS    256.8 ps TNS          0.0 ps   hold WNS      7.9 ps TNS        0.0 ps
   5_1_grt  cells 105756, cell area 14860.9 um2, utilization 50.5%, SLVT 4.5% of cells

Global routing on M2 to M7 found no overflow. M2 was used to 43% and M3 to
38%, while M6 and M7 carried 6% and 3%, so the cut stack leaves the upper
layers mostly to the grid at this size. The table below gives the figures
before and after the two repair steps.

.. table:: Table 1. Before and after repair

   =================  ============  ==============
   figure             after CTS     after GRT
   =================  ============  ==============
   setup WNS (SS)     -638.0 ps     -61.5 ps
   setup TNS (SS)     -678.3 ns     -1.5 ns
   hold WNS (FF)      -251.8 ps     +7.9 ps
   cells              97,503        105,756
   SLVT share         0.5%          4.5%
   =================  ============  ==============

Repair closes most of the placement-stage deficit, so the remaining setup
misses are in the event path and the deskew release, where the RTL is being
restructured. Run times: clock tree 212 s, functional repair 728 s, shift
hold repair 173 s, global route with repair 2,212 s (3.4 GB). Detailed
routing, fill, the GDS and the sign-off run were not reached in this trial.
