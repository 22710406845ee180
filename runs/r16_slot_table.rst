.. ===========================================================================
.. r16_slot_table.rst : first layout of the slot table
.. ===========================================================================

==========================================
r16: first layout of the slot table
==========================================

Run r16 lays out the RTL that replaces the per-way event queues by the slot
table of design specification section 7.2, from an empty build
(``/var/cache/raglan-einj/b16`` on the build machine), with
``make -k all``. The RTL mends the last fault found after release 1.0.1,
events late within the load bound of interface specification 3.3.

1 The repair
============

A way's queue held one codeword's share of the events that the bound
allows. While the last events of codeword g filled it, no row of g + 1 could
be read, and at one row set a cycle the reads could not catch up before the
first words of g + 1 were due. Only NUM_SLOTS events of a word can be
applied, so the slot table keeps, for each word and group, the first
NUM_SLOTS events in way and stream order and a count of the rest. Its rows
are placed by a group map from each group's start offset, so the fill can
read far ahead without holding events that are only counted.

The late_bound run holds the issue's load and three more at the bound. Its
figures before and after the repair are listed in Table 1 (APPLIED /
OVER_SLOTS / LATE, four-way, from ``make check-late-bound``).

.. table:: Table 1. late_bound at four-way

   ================  ========================  ========================  ========================
   load              4 slots                   8 slots                   12 slots
   ================  ========================  ========================  ========================
   issue's, before   120 / 1232 / 1080         320 / 1200 / 2696         680 / 1760 / 4124
   issue's, after    192 / 2240 / 0            840 / 4024 / 0            1716 / 5580 / 0
   one way, before   120 / 236 / 1916          320 / 88 / 4864           2520 / 120 / 6480
   one way, after    952 / 2088 / 0            3840 / 2240 / 0           8548 / 572 / 0
   uneven, before    504 / 1116 / 844          1104 / 956 / 2876         2336 / 780 / 4636
   uneven, after     612 / 1972 / 0            2260 / 2908 / 0           4976 / 2776 / 0
   ================  ========================  ========================  ========================

The "after" figures equal the model's at every slot count, and the two-way
runs and the spread load also match with LATE 0. A first table of 64 rows
left 128 events late in the issue's load at four-way: the 80 reads of a
group boundary's burst must all fall while the burst's rows are in the
table, so the table holds 128 rows.

2 Placements before this one
============================

Two earlier placements of the slot table were stopped at the placement
stage. Their worst paths at global placement are listed in Table 2 by
endpoint group (slack before repair, r16's earlier RTL).

.. table:: Table 2. Endpoint groups at the first global placement

   ===============================================  =========  ==========
   endpoints                                        count      worst (ps)
   ===============================================  =========  ==========
   table row counts (``count``)                     896        -786.5
   table row slots (``entry``)                      8,192      -776.1
   fill state (``entry``, ``fill_row``, and more)   about 370  -680.2
   pattern bank address (``row_q``)                 32         -530.0
   plan registers (``plan_entry``)                  128        -472.2
   ===============================================  =========  ==========

The row paths ran from the arriving row set through the row compares into
each row's merge, and the fill-state paths through the table's test of a
row set that ran past the table and the fill's rewind. The taken events
are now registered before the rows, and a way reads a group only when all
of its rows are in the table, from per-group figures registered a cycle
ahead, so the rewind is gone.

3 Stages
========

Every stage ran from an empty build with ``make -k all THREADS=14`` on
commit ``8a613fd``, with CI beside it on six threads. The session ended
during the repair of global routing, and the run was not continued,
because the next RTL (r17) replaced it. The figures are listed in Table 3,
at SS in the functional mode.

.. table:: Table 3. Figures by stage

   ==================  ==========  ================================================================
   stage               wall time   result
   ==================  ==========  ================================================================
   synthesis           9 min 26 s  242,411 cells (event engine 159,616), 23,333 flops
   floorplan           15 s        held outline 206.064 x 257.580 um, utilization 66.7%
   global placement    2,261 s     density 0.74; worst slack -576 ps, then -229 ps after the
                                   second timing-driven pass (estimated wires, ideal clocks)
   detail placement    659 s       after repair WNS -12.4 ps, 21 endpoints (``late_step``)
   clock tree          532 s       core_clk insertion 441.7 to 515.1 ps; setup -290.3 ps and
                                   hold -540.3 ps before repair; 243,547 cells, 71.4%
   repair (func)       2,490 s     setup repair to -3.1 ps on 14 endpoints (``late_step``);
                                   hold repair of 8,344 endpoints to -21.8 ps; the stage report
                                   then reads setup -71.6 ps on a deskew path to a register
                                   file's write data, through three hold buffers
   repair (shift)      471 s       319 hold buffers on scan-in pins and functional D pins
   global route        stopped     no overflow (43.97% of the resources); setup -236.9 ps
                                   before repair, on a deskew stage-4 D path through three
                                   hold buffers of the shift repair
   ==================  ==========  ================================================================

The shift repair times setup at the shift SDC's 10 ns period, so it gave
the D pins that it repaired hold buffers of about 110 ps each without
seeing the 1 GHz setup cost. D and macro data pins have the same clocks and
delays in both modes, so from r17 on the shift rounds leave their hold to
the functional rounds.

The worst endpoints after placement repair are the late-event count
(``late_step``), which sums the arriving row set's late events and the
landed events of a released row in one cycle. The table's read into the
plan registers and the row counts follow within a few picoseconds.

4 Not covered
=============

Routing, the ECO rounds, the hand-off views, the own checks on the routed
database and the sign-off run have not been run on this RTL. The mutant
check on commit ``8a613fd`` passed its thresholds with survivors in the
slot table's row merge, the fill's per-group priority and its closing of a
codeword that falls behind, which the bench does not yet catch (README,
"Known weaknesses").
