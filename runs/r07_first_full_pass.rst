.. ===========================================================================
.. r07_first_full_pass.rst : frozen RTL to a routed GDS, whole sign-off run
.. ===========================================================================

==============================================
r07: first full pass and whole sign-off run
==============================================

This run took the frozen RTL (commit ``526a340``) from synthesis to a routed
GDS with ``make FLOW_BUILD=build/r07 HANDOFF=build/r07/handoff
CHECKS=build/r07/checks``, eight threads, on the outline fixed at RTL freeze
(die 206.064 x 257.580 um). The synthesized netlist has 142,446 cells, of
which the event engine takes 57,543, and 17,247 flops.

.. table:: Table 1. Figures by stage

   ===============  ===========  ===========  ===========  ===========  =========
   stage            WNS (SS)     TNS (SS)     hold (SS)    hold (FF)    run time
   ===============  ===========  ===========  ===========  ===========  =========
   placement        -23.0 ps     -0.20 ns     +11.1 ps     -            264 s
   clock tree       -169.0 ps    -50.2 ns     -437.8 ps    -298.2 ps    267 s
   repair (func)    -1.0 ps      -0.003 ns    +11.0 ps     -1.5 ps      558 s
   global route     -5.3 ps      -0.03 ns     +15.0 ps     +7.4 ps      1,041 s
   detailed route   -66.5 ps     -1.56 ns     +8.6 ps      -9.2 ps      2,369 s
   ===============  ===========  ===========  ===========  ===========  =========

Global routing found no overflow (M2 46%, M3 42%, M4 26%, M5 19%, M6 7%,
M7 3%). Detailed routing took 22.3 GB and ended with no violation. Clock
insertion at global route was 356.7 to 449.2 ps at the slow corner over the
17,065 core registers, a spread of 92.5 ps, against 55 ps on the smaller
netlist of r06.

The routed ECO stopped in its functional round, ten minutes into detailed
routing::

   [ERROR DRT-1231] Pin gen_pair\[4\].u_deskew_pair/lane\[0\].buffer\[0\].row\[8\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 108 DRT-1231

The pin belongs to a net that the ECO did not change. The known cure is to
destroy that net's wires as well and route again; it is not yet in
``flow/eco.tcl``. So that the pass could be judged whole, the final stage
and the GDS were made from the routed database before the ECO
(``build/r07q``, with ``5_3_eco.odb`` standing for ``5_2_route.odb``), and the
sign-off run was made on that layout.

Own checks on that layout (``make -k checks`` with the r07q folder):

::

   layers: PASS          nothing above M7 in the GDS
   straps: PASS          M6 12.2% of tracks (limit 16.7%), M7 17.1% (limit 25.0%)
   slvt: PASS            3.5% of 146,919 cells (limit 28%)
   scan shift: PASS      16 of 16 chains shift through, 1202 cycles
   reset state: PASS     no output unknown after a 50 ns reset, scan_out low
   utilization: FAIL     48.0% at placement, more than 2 points from 46%

Port-register skew and clock-pin slew need the hand-off parasitics, which
were not written for this layout, so those two own checks were not run; the
sign-off run's clocks and electrical checks judge the same layout.

Sign-off run
============

``signoff run signoff/raglan_einj.toml -D flow=build/r07q -j 4`` was started
on that layout. The bench it built was an intermediate, shortened version
of the testbench that was in the work tree at the time and was later
withdrawn, so its function results (bench, coverage, gatesim, mutants)
belong to that bench. On it, mutants caught 25 of 30 where 26 are needed;
the committed full-length bench catches 26 of 30 and 19 of 20 (CI's
function part, commit ``d7f6610``). The results read when this record was
written are below; ir, clocks, macros, routing, sdc, constrained,
exceptions and goals had not reported yet.

.. table:: Table 2. Whole sign-off run on the r07 layout

   ============  =======  ============================================================
   check         result   worst item
   ============  =======  ============================================================
   lock          pass     2 of 2
   size          pass     2 of 2
   design        pass     14 of 14
   structure     pass     6 of 6
   equiv         pass     6 of 6, compared with scan_en and test_mode at 0
   rtl           pass     6 of 6
   bench         pass     14 of 14 (intermediate bench)
   coverage      pass     3 of 3 (intermediate bench)
   gatesim       pass     20 of 20 (intermediate bench)
   mutants       fail     25 of 30 (intermediate bench)
   placement     pass     4 of 4
   grid          pass     7 of 7
   lvs           pass     7 of 7, metal traced to cell pins
   drc           pass     3 of 3, on 110 of 546 windows
   parasitics    pass     3 of 3
   corners       pass     11 of 11
   crossings     pass     7 of 7
   power         pass     4 of 4, macro power from the specification's figures
   slack         fail     setup -66.5 ps (func, SS), 163 endpoints, 1.56 ns in all
   slack         fail     hold -9.2 ps (FF, both modes), 76 and 77 endpoints
   slack         fail     hold -3.4 ps (TT, both modes), in_valid[0] into lane 0
   electrical    fail     slew up to 0.3648 ns against 0.32 ns, 32 to 54 pins a corner
   antenna       n/a      the kit has no antenna rules
   ============  =======  ============================================================

By class: timing 1 check (setup, 163 endpoints, worst -66.5 ps), hold 1
check (up to 77 endpoints, worst -9.2 ps), electrical 1 check (slew, up to
54 pins, worst 0.3648 ns), function 1 check on the intermediate bench
(mutants, 25 of 30). Routing, DRC, LVS, grid and antenna found nothing.
IR drop had not reported. Each failing item stands in ``signoff/pending``.
