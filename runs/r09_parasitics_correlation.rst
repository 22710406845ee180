.. ===========================================================================
.. r09_parasitics_correlation.rst : global-route estimate against extraction
.. ===========================================================================

==================================================
r09: global-route estimate against extraction
==================================================

The r07 layout read -5.3 ps of setup slack at global route and -66.5 ps once
routed and extracted, with placement, tree and global-route repair all run
at a setup margin of 0. This study times the same 200 worst functional
endpoints of the routed layout on both sides at the slow corner: the
global-route database (``5_1_grt.odb`` with its saved routes,
``estimate_parasitics -global_routing``) and the routed database
(``5_2_route.odb`` with its OpenRCX extraction, the same that sign-off reads).
It was made with ``scripts/correlate_parasitics.tcl`` (one session a side,
``SIDE=routed`` first, whose endpoint list the global side reads) and
summarized with ``scripts/correlate_summary.py``. Nothing was changed in
build/r07.

1 Paths
=======

Detailed routing and extraction took 22.6 ps of slack on average from the
200 endpoints (median 16.8 ps, worst 98.0 ps, best +3.4 ps). Split along
each path, the wires cost 40.3 ps more and the cells 9.2 ps less on
average. Of the 200 endpoints, 160 are in the event queue and 28 are
``u_lane_reorder/s5_data``. Table 1 gives the worst.

.. table:: Table 1. Worst endpoints, slack in ps

   ====  =====================================================  ========  =======  =======
   rank  endpoint                                               global    routed   change
   ====  =====================================================  ========  =======  =======
   1     ``u_lane_reorder/s5_data[96]``                         +31.5     -66.5    -98.0
   2     ``u_lane_reorder/s5_data[123]``                        +29.7     -56.3    -86.1
   3     ``u_lane_reorder/s5_data[108]``                        +41.9     -50.4    -92.3
   7     ``u_event_engine/u_queue/entry_tag[0][88]``            -1.1      -31.0    -29.9
   14    ``u_event_engine/u_queue/mark_bound[18]``              +0.1      -22.2    -22.3
   ====  =====================================================  ========  =======  =======

The crossbar paths lose 45 to 50 ps on their wires and up to 41 ps more in
the cells that drive them. The queue paths lose 80 to 88 ps on their wires
and get 26 to 36 ps of it back in the cells. The study does not split
their wire delay by net, so which of the queue's nets carries it is not
known from this run.

2 Layers
========

The 275 nets on these paths that have figures on both sides are listed by
layer in Table 2. The guides are longer than the wires (3,438 um against
2,171 um), because a guide covers whole global-route cells and the pin
access on M1, but the estimate's total wire capacitance is close to the
extraction's (415.9 fF against 405.6 fF).

.. table:: Table 2. Wire length by layer on the worst paths

   =====  ==========  ==========  =========================
   layer  guide (um)  wire (um)   extracted C (aF/um)
   =====  ==========  ==========  =========================
   M2     837         259         232
   M3     850         580         123
   M4     451         432         186
   M5     233         211         200
   M6     698         688         230
   M7     2           1           232
   =====  ==========  ==========  =========================

The extracted capacitance per layer is a least-squares fit of each net's
extracted wire capacitance to its routed length by layer (576 nets). The
platform's figures, from the nine-metal stack, are 189, 172, 176 and 147
aF/um on M4 to M7. Resistance agrees with the extraction rules' sheet
resistance on every layer. So the estimate is right on M4 and pessimistic
on M3, but 16% low on M5, 31% low on M6 and over 50% low on M7. The
crossbar's ``ordered`` nets run 70 to 95 um on M6 and were estimated at
16.0 fF where the extraction gave 23.1 fF.

3 Fix
=====

The run-time platform (``scripts/setup_platform.tcl``) now gives M5, M6 and
M7 200, 230 and 230 aF/um, and the signal wire used at placement 187 aF/um
(the mean of the extracted wires, 173 before). The clock wire takes M5's
figures. The rest of the loss, about 17 ps at the median and more on the
queue's buffered broadcasts, is carried as a 20 ps setup margin into the
tree's repair and global-route repair (10 ps at placement, on ideal
clocks). Hold lost 16.6 ps at FF between global route and extraction, so
global-route hold repair keeps 25 ps. Global placement became
timing-driven, since placement repair in r07 started from -949 ps with the
queue's broadcast nets spread over the block.

4 After the fix
===============

Run r10 (``runs/r10_clean_run.rst``) was built with the corrected platform
and the margins from a clean checkout. The same study on its global-route
and routed databases (``build/flow/5_1_grt.odb`` and ``5_2_route.odb``, its
own 200 worst endpoints) gives Table 3.

.. table:: Table 3. Global route against extraction, before and after

   ===============================  ==============  ==============
   figure                           r07             r10
   ===============================  ==============  ==============
   worst slack, global route        -5.3 ps         -0.9 ps
   worst slack, routed              -66.5 ps        -1.3 ps
   mean change of the 200           -22.6 ps        +9.4 ps
   median change                    -16.8 ps        +9.9 ps
   worst change                     -98.0 ps        -11.5 ps
   ===============================  ==============  ==============

The estimate is now slightly pessimistic on average, and no path loses
more than 11.5 ps between global route and extraction. The crossbar's
``s5_data`` registers no longer appear among the 200. The worst endpoints are the lane-lock ``check_pass``
registers and the queue's mark registers.

5 Not checked
=============

The fit is over the nets of the worst paths only, and M2 and M7 have few
samples. M3's figure, pessimistic by about 20%, was left as it is.
