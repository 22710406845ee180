.. ===========================================================================
.. r18_group_map_repairs.rst : layout of the mended slot table RTL
.. ===========================================================================

==========================================
r18: layout of the mended slot table RTL
==========================================

Run r18 lays out the RTL of commit ``ff80795`` from an empty build
(``/var/cache/raglan-einj/b18`` on the build machine), with the flow of r17
unchanged, on six threads up to global route and twelve for detailed
routing. Beside it, variant r18b added crossbar padding and
routability-driven placement, and variant r18c feeds the macro clock
buffers from one tree level higher. This record gives what each reached.

1 The RTL
=========

The RTL mends five faults of r17's slot table, listed in the design review
(section 3, S-4 to S-8). The fill read a group before the map had written
its length (S-8), a row took the events of a pattern that does not ascend
out of order (S-4), a row count saturated at 127 (S-5), the map's word sum
wrapped at AM periods near 2^20 (S-6), and the map took AM_PERIOD at a
different time from the lanes (S-7). Their runs, with those of the
earlier findings, are listed in Table 1. "Before" is the RTL of commit
``d4244b8`` with the same testbench.

.. table:: Table 1. Runs of the mended findings, 4 slots

   ====================  ==========================================  =============================
   run                   before                                      after
   ====================  ==========================================  =============================
   group_length          fails at 4, 8 and 12 slots, 35 errors each:  passes at 4, 8 and 12 slots
                         AM-relative word 85 carries the event due
                         in word 212
   review_repeat_gap     released word 511, lane 0 6acb6c52           passes
                         against 6acb6c4c
   review_repeat_count   OVER_SLOTS 1599 against 1768                 passes
   review_long_period    word 2097146, lane 0 5e1791eb against        passes
                         5f8f91eb
   am_period_window      162 east words wrong after a write in the    passes, 36 trials, two of
                         two cycles between marker and release        them split skewed lanes
   ====================  ==========================================  =============================

On commit ``7185aef``, ``make check-late-bound`` passed late_bound,
cut_group, first_group and group_length at 4, 8 and 12 slots, and ``make
check-review`` passed all six of its runs. On commit ``8a73b36``, with
row_order added, ``make check-late-bound`` passed all 15 of its runs. The function
checks of sign-off (lock, design, bench, coverage, mutants) passed on the
RTL of ``ff80795`` with the testbench before group_length and row_order:
bench 16 of 16 items, lines 99.6%, branches 99.3%, mutants 28 of 30 and
control 19 of 20. The sample left survivor 10 (``table_row.sv`` line 55,
the stored-way condition stuck at 0 in row 63 for one slot), which the
third part of row_order (two-way, way 0 alone, clusters of NUM_SLOTS + 1
events on one lane symbol) now catches. On commit ``0fbbff3`` the same
checks passed with mutants 29 of 30 and control 19 of 20 (survivors 13
and 96), lines 99.6%, branches 99.3% and 33.3 s of simulation.

Synthesis gave 242,969 cells (event engine 159,789), against 250,860 for
r17, because the row merge no longer needs the offset of the first
matching event.

2 Stages
========

The stage figures are listed in Table 2, at SS in the functional mode
unless marked.

.. table:: Table 2. Figures by stage

   ==================  ==========  ================================================================
   stage               wall time   result
   ==================  ==========  ================================================================
   synthesis           9 min       242,969 cells, 23,498 flops
   floorplan           3 min       held outline 206.064 x 257.580 um, utilization 66.9%
   global placement    2,099 s     worst slack -530 ps, then -196 ps after the second
                                   timing-driven pass (estimated wires, ideal clocks)
   detail placement    675 s       after repair worst slack +7.5 ps
   clock tree          714 s       core_clk 522.2 to 580.4 ps at SS (spread 58.2 ps, r17
                                   114.5), 328.0 to 377.3 ps at FF; 244,427 cells, 71.7%
   repair (func)       3,401 s     setup repair to -2.9 ps with 42 endpoints left; hold repair
                                   of 8,374 endpoints with 395 hold buffers; the stage report
                                   then reads setup -131.8 ps (TNS -1.53 ns) and hold -0.6 ps
                                   at FF; 254,735 cells, 73.7%
   repair (shift)      503 s       140 hold buffers for 266 endpoints
   global route        2,811 s     no overflow (44.96% of the resources); setup -254.3 ps
                                   before repair, -2.9 ps after the setup repair, then
                                   -952.9 ps (TNS -31.8 ns) and hold -10.4 ps at FF in the
                                   stage report; 256,681 cells, 74.4%
   ==================  ==========  ================================================================

3 The south-west corner
=======================

The worst path at global route runs from a deskew window register of pair
7 through three hold buffers to its register file's write data:

::

   Fanout  Cap   Slew    Delay   Time   Description
        3  43.1  1019.3  481.7   1152.7 ^ gen_pair[7].u_deskew_pair/hold56475/Y (HB4xp67_ASAP7_75t_R)
        1  39.3   597.1  652.8   1805.5 v gen_pair[7].u_deskew_pair/_3834_/Y (NAND2x1_ASAP7_75t_R)
                                -952.9   slack (VIOLATED)

The hold buffer was placed by the functional repair at x 41.7 um, beside
the NAND gate it drives at x 31.3 um. Each later legalization pushed the
gate west, to 24.6 um after the shift repair and 17.5 um after global
route, so the weak delay cell ended up driving 43 fF. The gate lies in the
south-west corner, where pair 7's deskew logic, lanes 14 and 15 of the
lane lock and the south-edge pins meet, and where r17's detailed router
left 76 of its 456 violations after eight iterations. The corner is
packed beyond what the repairs can add without moving cells away. The
cell area in 20 um bins of the core, measured on the databases by
``scripts/density_bins.tcl``, shows where the repairs went (Table 3).

.. table:: Table 3. Densest 20 um bins, share of the free area

   ===========================  ============  ============
   bin (x, y in um)             placement     global route
   ===========================  ============  ============
   40 to 60, 60 to 80           73.9%         89.2%
   40 to 60, 0 to 20            72.5%         87.9%
   20 to 40, 60 to 80           below 72.3%   86.7%
   20 to 40, 180 to 200         75.3%         86.0%
   180 to 200, 80 to 100        77.1%         80.7%
   mean of 143 bins             58.1%         62.2%
   ===========================  ============  ============

The west bins took 12 to 15 points of repair cells while the mean rose by
four.

The write-data hold buffers come from the register files' clock. At FF
after the clock tree, pair 7's register file was clocked at 391.7 ps,
behind its own clock buffer, which drives 53.5 fF and 28.4 ps of wire,
while the window registers that write it were clocked at 319.8 ps and the
core registers at 342 ps on average. With the register file's 50 ps hold
time, its write data then missed hold by up to 43.5 ps before repair, and
the repair put delay cells on the window outputs, which also feed stage 4.

4 Variants
==========

Variant r18b padded the 7,520 crossbar cells by two sites on each side and
made global placement routability-driven as well. Placement took 2,518 s
and ended at +10.1 ps after detail placement. After the functional repair
setup read -170.4 ps, and global route used 45.66% of the resources
without overflow but started its repair from -922.9 ps, on deskew paths
through gates with 300 to 540 ps of wire delay. It was stopped during the
repair, since it was no better than r18 on either count.

Variant r18c feeds each macro clock buffer from the net one level above
the nearest leaf buffer (commit ``9c9c9b4``), to bring the register files' clock level with the
registers around them, and starts from r18's placed database. The register
spread stays as it was (58.2 and 63.6 ps at SS), and the hold that the
macro inputs need at FF before repair falls to a quarter, as Table 4 lists.

.. table:: Table 4. Hold at the macro inputs at FF after the clock tree

   =========================  ===========  ===========
   figure                     r18          r18c
   =========================  ===========  ===========
   inputs failing hold        842 of 1490  636 of 1490
   worst slack                -47.3 ps     -28.4 ps
   sum of negative slack      -21.5 ns     -5.5 ns
   core_clk spread at SS      58.2 ps      63.6 ps
   =========================  ===========  ===========

Its functional repair then inserted 512 hold buffers for 8,238 endpoints
and ended at setup -48.8 ps (TNS -0.52 ns) and hold 0.0 ps at FF, against
r18's -131.8 ps (TNS -1.53 ns), at the same 73.7% utilization. The change
is kept in ``flow/cts.tcl`` for the next run. r18c was not carried past
that stage.


Variant r18d added one site of padding on each side of the 43,461 cells of
the lane lock, the deskew pairs and deskew control (``set_placement_padding
-instances``) before global and detail placement, with r18c's clock tree.
The placed database came out as r18's: the same repair figures after
detail placement (worst slack +10.1 ps) and the same densest 20 um bins
within half a point (west bins 73.7 to 75.5%), because the global placer
does not take instance padding.

Variant r18e lowered the global placer's target density from 0.75 (the
standard cells' share plus 12 points) to 0.68 (plus 5). The placer
refused it:

::

   [WARNING GPL-0302] Target density 0.6764 is too low for the available free area.
   Automatically adjusting to uniform density 0.7500.

r18 itself had asked for 0.7464 and got the same warning, so every run of
this RTL places at the lowest uniform density that the placer accepts,
and the bins after global placement are those of r18 to the tenth of a
point. With its pin-density allowance the placer counts 31,996 um2 of
cells, three quarters of the free area, so the outline leaves no room for
the repairs to come from the density target. It must come from fewer
cells, or from an outline that the specification does not allow (53,000
to 53,100 um2). r18e was stopped in detail placement.

5 Not covered
=============

Detailed routing of r18 was started on the global-route database with
twelve threads, to see how the router converges at 74.4% utilization. It
left 144,289 violations after its first iteration (r17: 147,606) and
116,442 at 30% of the second, and was then killed by signal 9 after
2,299 s with 32.9 GB resident, while r18c's repair, r18d's placement and
sign-off's function checks ran beside it on the 47 GB machine. Detailed
routing at this size must run alone. The ECO rounds, the hand-off views,
the own checks on the layout and the sign-off run were not reached, and
r18 is not signed off.
