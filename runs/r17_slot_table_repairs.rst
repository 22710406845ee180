.. ===========================================================================
.. r17_slot_table_repairs.rst : layout of the slot table with its repairs
.. ===========================================================================

==============================================
r17: layout of the slot table with its repairs
==============================================

Run r17 lays out the slot table RTL of commit ``1198e98`` from an empty
build (``/var/cache/raglan-einj/b17`` on the build machine) with
``make -k all THREADS=12``. The RTL repairs two faults of r16's RTL, and
the flow leaves the hold of D and macro data pins out of the shift repair
rounds (commit ``2d18ad9`` on the run's branch, ``435f77e`` on main).

1 The repairs
=============

An AM period whose length is not a multiple of 85 words ends with a cut
group. When that group is shorter than a word and starts inside the word
in which the group before it ends (four-way AM_PERIOD 383: group 9 is bits
16 to 31 of word 382), the release walk released both rows of that word,
entered the cut group at its second word and never found its last one. It
kept the cut group's tag for 64 words and stayed a row or more behind, so
from the next period on each word took an earlier word's row. The walk now
passes over a group whose only row goes out with such a pair.

Group 0 of a run takes up to 42 row-set reads at the load bound, at one
read a cycle, and its first events are due in word 0. The start rule gave
the fill 32 released words, so with the enable seen 32 to 38 words before
the AM word, group 0's events were late. The rule is now 64 words
(interface specification, section 3.4), and a re-enable while BUSY counts
them as if the enable were seen after the release that ends the stop
(Table 7).

The bench runs ``cut_group`` and ``first_group`` show both. Their figures
on the RTL before and after the repairs are listed in Table 1 (4 slots,
RTL of ``03e0f66`` with the model's start figure set to 32 for "before").

.. table:: Table 1. The repairs' runs

   ===================  =============================================  ==================================
   run                  before                                         after
   ===================  =============================================  ==================================
   cut_group            fails at all six short cut periods, from       passes at 4, 8 and 12 slots
                        word 43 of the second period (383, four-way:
                        APPLIED 608 / OVER_SLOTS 1460 against 580 /
                        1520)
   first_group          four-way LATE 24, 20, 12, 8 with the enable    passes at 4, 8 and 12 slots, LATE 0
                        seen 32 to 35 words before the AM word; 0      at every offset from 64 to 72 words
                        from 36
   ===================  =============================================  ==================================

At 8 slots the four-way LATE was 48 to 12 from 32 to 38 words, and at 12
slots 36 and 20 at 32 and 33 words, with group 0's word 7 wrong at the
pins. ``make check-late-bound`` on commit ``9783792`` passed late_bound,
cut_group and first_group at 4, 8 and 12 slots (13 min 6 s with 3 jobs,
beside the flow).

2 Shift repair
==============

In r16 the shift repair after the clock tree put three hold buffers
(HB4xp67, about 110 ps each at SS) on a deskew stage-4 D path, because the
shift SDC's 10 ns period showed the resizer no setup cost, and global
routing then timed that path at -236.9 ps. D and macro data pins see the
same clocks and delays in both modes, so the shift rounds now leave their
hold to the functional rounds (``leave_functional_hold`` in
``flow/corners.tcl``). In r17's shift repair 24,824 pins were left out, and
it inserted 116 hold buffers for 186 endpoints (r16: 319).

3 Stages
========

Every stage ran from an empty build with ``make -k all THREADS=12`` on the
run's branch (``r17``, commits ``1198e98`` and ``2d18ad9``), beside the
bench work on three cores and a CI run on six. The figures so far are
listed in Table 2, at SS in the functional mode unless marked.

.. table:: Table 2. Figures by stage

   ==================  ==========  ================================================================
   stage               wall time   result
   ==================  ==========  ================================================================
   synthesis           9 min       250,860 cells (event engine 168,065), 23,334 flops
   floorplan           15 s        held outline 206.064 x 257.580 um, utilization 66.9%
   global placement    2,384 s     worst slack -510 ps, then -156 ps after the second
                                   timing-driven pass (estimated wires, ideal clocks)
   detail placement    572 s       after repair WNS -2.5 ps, 97 endpoints
   clock tree          521 s       core_clk insertion 449.6 to 564.2 ps at SS (spread
                                   114.5 ps), 282.1 to 350.6 ps at FF; setup -224.7 ps and
                                   hold -542.4 ps before repair; 254,723 cells, 72.9%
   repair (func)       2,702 s     setup repair to -2.0 ps (``plan_entry``); hold repair of
                                   7,684 endpoints to +2.0 ps at FF; the stage report then
                                   reads setup -111.4 ps (TNS -9.57 ns, 271 endpoints, all
                                   but 38 in the deskew pairs and ``deskew_ctrl``)
   repair (shift)      474 s       116 hold buffers for 186 endpoints; 24,824 functional pins
                                   left to the func rounds
   global route        2,421 s     no overflow (44.66% of the resources); setup -238.2 ps
                                   before repair, +4.5 ps after the setup repair, -80.8 ps
                                   (TNS -0.42 ns) and hold -4.6 ps at FF in the stage report
   detailed route      stopped     147,606 violations after the first iteration, 6,129 after the
                                   fourth, 303 after the 13th and 268 after the 14th, when the
                                   run was stopped with the session (2 h 40 min); iterations
                                   had grown to about 25 minutes
   ==================  ==========  ================================================================

The deskew endpoints that fail after the functional repair share their
last gates with paths from registers on the window clock gates, which
arrive early at FF (275.5 ps on ``gen_pair[0]`` lane 1's window, against
368.7 ps at the register file's ``wclk``). The hold repair puts its delay
cells on those shared gates, next to the register file's write data pins,
and the deskew counters' setup paths through them (``word_count`` to
``wdata_in``) then miss. At global route the worst path is one of them: an
AO21x1 drives 23 fF to ``wdata_in[17]`` with a 358 ps slew behind two hold
buffers.

The router's violations after its 8th iteration were mostly end-of-line
keep-outs, corner spacing and shorts on M2 and M3. Of 456, 143 lay in one
20 um square of the reorder crossbar (x 140 to 160 um, y 120 to 140 um) and
76 in the south-west corner (lane 15's lane lock), the rest spread over the
west quarter. r15's router, with 140,279 synthesized cells at 49.7% routed
utilization, ended at 0 after 14 iterations from 57,348; r17 runs at about
75%.

4 Not covered
=============

The routed database, the ECO rounds, the hand-off views, the own checks on
the layout and the sign-off run were not reached. The next run can start
from ``5_1_grt.odb`` in the same build, which ``make`` finds up to date on
main, so detailed routing starts again from its first iteration.
