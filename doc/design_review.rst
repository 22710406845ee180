.. ===========================================================================
.. design_review.rst : faults found in the plan and their tests
.. ===========================================================================

=========================
Raglan-EINJ design review
=========================

The plan was reviewed against the requirements before design work started.
The reviewers worked concrete cases through it and reported only faults they
could show. A second reading of the plan added three cases (R-10 to R-12).
Every row below held for the plan as written. The fix is now part of the
interface and design specifications, and the last column names the bench run
or flow run that covers it.

1 Findings
==========

The findings and their coverage are listed in Table 1.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - Bit-aligning the data path makes the last lane wait for its next raw word when its AM is at bit 17, so latency is 9 or 10 cycles and differs from offset 0 (8 cycles).
     - serious
     - The data keeps its received word framing. The AM offset only moves events, and a carry covers symbols that cross raw words.
     - bench ``relock``
   * - R-2
     - Per-way slot shares drop bursts that fit the pooled slots (two-way, positions 208 to 215 in one word; four-way, 104 to 111; 541 to 543 and 0 to 1).
     - serious
     - Slots are pooled over the ways: any NUM_SLOTS due events of a word are applied.
     - bench ``interleave``
   * - R-3
     - One word holds the end of codeword g and the start of g + 1 of the same way (two-way, group 2 starts at bit 16 of word 42).
     - serious
     - The tracker gives up to two symbol ranges per way with their group, and the next schedule entry is read before that word.
     - bench ``interleave``
   * - R-4
     - A one-sided reset breaks the toggle handshake: a core reset replays the held write, and a ring reset makes the core act on reset values.
     - serious
     - No request is raised while either reset is asserted. The ring reset holds both sides of the handshake, so the toggles restart equal. In a core reset the core domain answers an open request that it has not performed as dropped, and the frame gets IN_RESET.
     - bench ``core_reset``, ``ring_reset``
   * - R-5
     - Static IR drop of 3% is out of reach with M7 feed points every 50 um (3.7 to 5.2% estimated).
     - serious
     - Feed points every 25 um per rail on M7, stated as a requirement on the chip's bump map.
     - ``signoff`` power and ir
   * - R-6
     - Dropped events still use bank reads, so in-share events after a burst arrive late (two-way, a 16-symbol burst then one error per word).
     - moderate
     - A slot table is filled ahead, one row for each word and group, and a row keeps only the first NUM_SLOTS events due in its word and counts the rest. OVER_SLOTS and LATE are separate counters, and a load bound rules out late events (interface specification, section 3.3).
     - bench ``interleave``, ``late_bound``
   * - R-7
     - A synchronous reset behind activity clock gates does not reach gated flops during a reset with idle lanes.
     - moderate
     - The distributed reset is ORed into every enable of a gate whose flops have a reset.
     - bench ``core_reset``, four-state reset run
   * - R-8
     - Carry, queues and slots survive loss of lock or a disable, so bits land in pass-through data or after a relock.
     - moderate
     - They are cleared on loss of alignment, a disable finishes the group first (R-12), and a carry applies only to the next word released while aligned.
     - bench ``stop``
   * - R-9
     - A 20 um deskew channel cannot hold about 320 flops per lane.
     - moderate
     - The channel is 30 um wide, and the window and stage 4 select may sit east of the right stack.
     - placement density map
   * - R-10
     - Different AM offsets put events out of queue order and beyond a 9-bit carry (two-way, offset 31 on lane 0 and 0 on lane 2, positions 8 and 9).
     - serious
     - The due word, queue order and slot limit are counted in AM-relative words. Offsets run from 0 to 62 and a 40-bit carry per lane reaches two words ahead.
     - bench ``offsets``
   * - R-11
     - Ring frames have no boundary, so a ring reset in mid-frame at one node makes the next node complete a false write.
     - serious
     - A frame is eight consecutive valid bytes followed by an idle cycle. Other runs are discarded, and after a reset a frame starts only after valid was seen low.
     - bench ``registers``, ``ring_reset``
   * - R-12
     - A disable clears a placed symbol's carry and cuts a codeword's pattern short, depending on when the ring write arrives.
     - moderate
     - A disable takes effect after the current codeword group and its carries. BUSY is shown and table access is refused until then.
     - bench ``stop``

2 Checked and found sound
=========================

The reviewers recomputed these budgets and found no fault: the outline
arithmetic (148 by 185 um at 46%), the fit of the deskew stacks in the height,
the lane pin tracks, the east-west track count over the stacks, the reorder
crossbar delay (about 450 of 800 ps), the deskew depth at 120 ns, the bank row
width at 4, 8 and 12 slots, and the request round trip against the frame
length. The outline arithmetic has since been replaced by the first
synthesis (design specification, sections 11 and 12).

3 Slot table review
===================

The slot table that replaced the per-way event queues (design
specification, section 7.2) changed the architecture of the event engine,
so it was reviewed in the same way as the plan. Cases were worked through
the RTL in bench runs at 4, 8 and 12 slots, and only faults shown in
simulation are listed. The findings are listed in Table 2. Every one is
mended, and its runs pass (``make check-late-bound`` and ``make
check-review``).

.. list-table:: Table 2. Slot table findings
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - An AM word cuts a group to less than one word, inside the word in which the group before it ends (four-way, AM_PERIOD 383, group 9 is bits 16 to 31 of word 382). The release walk looks for that group's last word and stays a row or more behind from the next period on.
     - serious
     - The walk passes over a group whose only row is released with the pair of the word before it.
     - bench ``cut_group`` (in ``table_rows``), ``review_cut``
   * - S-2
     - Group 0 of a run at the load bound (four-way, 40 of 42 reads) is late when the enable is seen 32 to 38 words before the AM word at which the run starts.
     - serious
     - The start rule waits for 64 released words (interface specification, section 3.4).
     - bench ``first_group`` (in ``late_bound``)
   * - S-3
     - ENABLE cleared and set again while BUSY: Table 7 counted the restart's words from the end of the stop with the old figure, and the reference model counted them from the write.
     - minor
     - Table 7 counts the 64 words as if the enable were seen in the cycle after the release that ends the stop, and the model follows it.
     - bench ``first_group`` (in ``late_bound``), ``review_busy_restart``
   * - S-4
     - Two events on one symbol with another word's event between them (four-way, way 0's pattern at positions 5, 300, 5). The row takes the set's events in order, so the event of another row lands in the row of position 5 with its own lane and symbol, and the second event on position 5 is lost. APPLIED counts all three.
     - moderate
     - The arriving row set is registered in order of word, each word's events in stream order, so a row's events form one run.
     - bench ``review_repeat_gap``
   * - S-5
     - A row's count saturates at 127, so OVER_SLOTS undercounts when more than 127 events fall due in one word (140 events at position 5 of one way, within the load bound): 1,599 against 1,768 over 13 codewords at 4 slots.
     - minor
     - The count has ceil(log2(42 x NUM_SLOTS + 1)) bits, enough for the 42 row sets of a group at the load bound.
     - bench ``review_repeat_count``
   * - S-6
     - AM_PERIOD of 1,048,561 to 1,048,575. The group map's 20-bit word sum wraps at the period's last whole group, the AM cut is missed, and released words after the first injected period are wrong.
     - moderate
     - The sum has 21 bits.
     - bench ``review_long_period``
   * - S-7
     - An AM_PERIOD write that lands between the lanes taking the spacing at their marker and the group map taking it at the AM word's release (two cycles with aligned lanes). The map has the new spacing for a period in which the lanes keep the old one, and with a period that is not a multiple of 85 the events fall in the wrong rows until the run stops (383 to 340, four-way: 162 east words wrong).
     - moderate
     - Each lane flags the cycle in which it takes AM_PERIOD at its marker, and the event engine keeps the value taken for the group map. A write between a leading and a lagging lane's marker splits the lanes between the two spacings, which gives an AM word on some lanes only, so SKEW is set and the block aligns again (interface specification, section 2.3). The reference model follows that split.
     - bench ``am_period_window``
   * - S-8
     - A group read before the map has written its length. The map set a group's first row when it reached the group and its length one step later, and the length had no reset, so the fill judged the group by the length held before in its tag (21 or 22 words after a two-way run, a cut group's, or the power-up value). Four-way with lanes valid one cycle in eight after a two-way run: way 0's group 4 was read when the walk reached row 86, its event due in word 212 (row 214) went into row 86, whose 7 index bits are the same, and was applied in word 85.
     - serious
     - A group is marked as mapped once its length is written, and the fill reads only mapped groups. The map's lengths are reset with it.
     - bench ``group_length``

These cases were run and found sound: stops at and next to the words that
hold two groups and at the AM word, at both interleaves; the cut groups of
AM_PERIOD 256, 276, 277, 297, 340 and 383 (``review_cut``) and of the
periods of ``cut_group``; and a restart after realignment with ENABLE still
set (``first_group``). These were read in the RTL and not run: the 9-bit
row numbers and their wrap, an event whose row is released in the cycle in
which it lands, the stage-4 merge of two rows, and blocked and straddled
rows. The load bound of section 3.3 was not proved, and no formal check was
run.
