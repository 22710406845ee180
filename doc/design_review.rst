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

.. table:: Table 1. Review findings

   ====  ===========================================================================  ========  =================================================================================  ===========================
   id    failing case                                                                 severity  fix                                                                                covered by
   ====  ===========================================================================  ========  =================================================================================  ===========================
   R-1   Bit-aligning the data path makes the last lane wait for its next raw word     serious   Data keeps the received word framing; the AM offset only moves events, and a       bench ``relock``
         when its AM is at bit 17, so latency is 9 or 10 cycles and differs from                carry covers symbols that cross raw words
         offset 0 (8 cycles)
   R-2   Per-way slot shares drop bursts that fit the pooled slots (W=2, positions     serious   Slots pooled over the ways: any NUM_SLOTS due events of a word are applied         bench ``interleave``
         208..215 in one word; W=4, positions 104..111; 541..543 and 0..1)
   R-3   One word holds the end of codeword g and the start of g+1 of the same way     serious   Tracker gives up to two symbol ranges per way with their group; the next           bench ``interleave``
         (W=2, group 2 starts at bit 16 of word 42)                                             schedule entry is read before that word
   R-4   A one-sided reset breaks the toggle handshake: a core reset replays the       serious   Both sides held in reset while either reset is asserted; toggles restart equal;    bench ``resets``
         held write, a ring reset makes the core act on reset values                            an open request is dropped on both sides
   R-5   Static IR of 3% is out of reach with M7 feed points every 50 um (3.7 to       serious   Feed points every 25 um per rail on M7, stated as a requirement on the bump map    ``signoff`` power and ir
         5.2% estimated)
   R-6   Dropped events still use bank reads, so in-share events after a burst         moderate  Per-way queues filled ahead, deep enough for one word's worst case; separate       bench ``interleave``
         arrive late (W=2, 16-symbol burst then one error per word)                             OVER_SLOTS and LATE counters; the loss rule is specified
   R-7   Synchronous reset behind activity clock gates does not reach gated flops      moderate  The distributed reset is ORed into every clock-gate enable                         bench ``resets``, four-state
         during a reset with idle lanes                                                                                                                                            reset run
   R-8   Carry, queues and slots survive loss of lock or a disable, so bits land in     moderate  Cleared on loss of alignment; a disable finishes the group first (R-12); a       bench ``lockloss``
         pass-through data or after a relock                                                    carry applies only to the next word released while aligned
   R-9   A 20 um deskew channel cannot hold about 320 flops per lane                   moderate  Channel of about 30 um; window and stage 4 select may sit east of the right stack  placement density map
   R-10  Different AM offsets put events out of queue order and beyond a 9-bit         serious   Due word, queue order and slot limit counted in AM-relative words; offsets 0..62;  bench ``offsets``
         carry (W=2, offset 31 on lane 0, 0 on lane 2, positions 8 and 9)                       a 40-bit carry per lane reaching two words ahead
   R-11  Ring frames have no boundary, so a ring reset mid-frame at one node makes      serious   A frame is eight consecutive valid bytes followed by an idle cycle; other runs     bench ``ring``
         the next node complete a false write                                                   are discarded; after reset a frame starts only after valid was seen low
   R-12  A disable clears a placed symbol's carry and cuts a codeword's pattern         moderate  A disable takes effect after the current codeword group and its carries;         bench ``lockloss``
         short, depending on when the ring write arrives                                        BUSY is shown and table access refused until then
   ====  ===========================================================================  ========  =================================================================================  ===========================

2 Checked and found sound
=========================

The reviewers recomputed these budgets and found no fault: the outline
arithmetic (148 by 185 um at 46%), the fit of the deskew stacks in the height,
the lane pin tracks, the east-west track count over the stacks, the reorder
crossbar delay (about 450 of 800 ps), the deskew depth at 120 ns, the bank row
width at 4, 8 and 12 slots, and the request round trip against the frame
length.
