.. ===========================================================================
.. spec.rst : Raglan-EINJ design specification
.. ===========================================================================

===================================
Raglan-EINJ design specification
===================================

Raglan-EINJ is one slice of the tester's RS-FEC symbol-error injector. It sits
in line between the receive and transmit PMA gearboxes of one 400GBASE-R port
and carries sixteen 32-bit PCS lanes, 512 bits a cycle at 1.0 GHz, enough for
the port's 425 Gb/s. It locks each lane to its alignment markers, deskews the
lanes to whole words, puts them in PCS lane order and XORs programmed 10-bit
values into chosen RS(544,514) symbols. The behaviour at the ports and
registers is specified in the Raglan-EINJ interface specification. This
document gives the structure, the sizes and the margins behind it.

The block is one flat level, ``raglan_einj``, on ASAP7 with the metal stack
cut to M1 to M7. It holds 242,969 cells at four slots after synthesis
(section 11) and 13 SRAM macros.

1 Units
=======

The units are listed in data-flow order in Table 1. Each is one module in its
own file. Memories, clock gates and synchronizers sit behind wrappers.

.. table:: Table 1. Units

   ====================  ======  =====  ===============================================================
   unit                  copies  clock  function
   ====================  ======  =====  ===============================================================
   ``lane_lock``         16      core   input register, AM search at 32 offsets, lane number, lock
   ``deskew_pair``       8       core   one 128x64 register file for two lanes, window, read buffers
   ``deskew_ctrl``       1       core   alignment state, common read index, release, skew status
   ``lane_reorder``      1       core   16x16 crossbar of 32-bit lanes into PCS lane order
   ``codeword_tracker``  1       core   symbols that start in each released word, per way
   ``event_engine``      1       core   schedule, pattern banks, group map, slot table by word
   ``symbol_steer``      1       core   shift to bit offset, steer to lane, carry, XOR, output register
   ``reg_bank``          1       core   registers, table access, core side of the request handshake
   ``ring_node``         1       ring   frame receive and forward, ring side of the handshake
   ====================  ======  =====  ===============================================================

The wrappers are listed in Table 2.

.. table:: Table 2. Wrappers

   ================  ==========================================================================
   wrapper           contents
   ================  ==========================================================================
   ``deskew_ram``    ``fakeregfile_128x64``, read and write clocks both on ``core_clk``
   ``pattern_ram``   ``fakeram_256x64``, single port
   ``schedule_ram``  ``fakeram7_256x32``, single port
   ``clock_gate``    ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``
   ``sync_bit``      two-flop synchronizer
   ``reset_sync``    asynchronous assertion, synchronized release, bypassed by ``test_mode``
   ================  ==========================================================================

2 Pipeline and latency
======================

The lane data path has eight registers from the west pins to the east pins,
as Table 3 lists. A word presented in cycle c is held in stage k during cycle
c + k and at the east pins in cycle c + 8. The interface specification allows
9 cycles, so one cycle stays in reserve. The data path never shifts bits. A
lane keeps its received framing, and its AM offset is used only to place
events. No bit of the last-arriving lane waits for a later word, so the
latency does not depend on the offsets and is the same after every relock.

.. table:: Table 3. Pipeline

   =====  ==========================================================  ====================
   stage  register                                                    unit
   =====  ==========================================================  ====================
   1      input register at the west pins                             ``lane_lock``
   2      raw word, valid and AM flag                                 ``lane_lock``
   3      newest word of the recent-word window, row packing          ``deskew_pair``
   4      deskewed word from the window or a read buffer              ``deskew_pair``
   5      reordered lane, slot choice for this word                   ``lane_reorder``, ``event_engine``
   6      events placed at lane and bit offset, data delayed          ``symbol_steer``
   7      data XOR events and carry                                   ``symbol_steer``
   8      output register at the east pins                            ``symbol_steer``
   =====  ==========================================================  ====================

The release decision for word r is taken in the cycle in which the last
lane's word r is in stage 2 and registered with it into stage 3, so stage 4
loads word r one cycle later from every lane. The event engine is told one
cycle ahead (``s3_release``) and registers the slot choice for word r with
stage 5.

3 Clocks, resets, gating and scan
=================================

``core_clk`` clocks every core flop and all 13 macros. ``ring_clk`` clocks
``ring_node`` and the ring-side synchronizers only. The two clocks are
asynchronous, and every crossing is bounded by set_max_delay 1.0 ns.

Each reset pin feeds a ``reset_sync`` in its own domain and one in the other
domain, four in all. A synchronizer asserts its output at once and releases
it on the second edge of its clock. In the core domain the synchronized reset
is distributed through two registered stages as ``core_rst`` (active high,
synchronous), because no ASAP7 scan flop has an asynchronous reset. The ring
domain uses one stage. The request handshake is held in reset on both sides
while the ring reset is asserted. While the core reset is asserted no request
is raised, and an open request is answered without being performed
(section 8).

The minimum reset length follows from the request handshake. Assertion is
asynchronous, so every flop of a domain is reset within three edges of its
clock. The binding condition is that in a ring reset the core side must stay
in reset until the ring side's request toggle has been cleared and
synchronized back, which takes three ``ring_clk`` edges (30 ns, allowing one
late capture), 1 ns of crossing and two core cycles, less the four core
cycles in which the core side releases, about 29 ns. A core reset needs less,
because the last request raised before the ring side sees it reaches the core
side within one ``ring_clk`` edge, 1 ns and two core cycles. Each reset must therefore be held for at least
50 ns with both clocks running, which leaves about 21 ns of margin.

Six registers of the request path have no reset: ``perform_code``,
``response_rdata`` and ``response_status`` in ``reg_bank``, and
``reply_active``, ``reply_data`` and ``reply_code`` in ``ring_node``. None
is needed, because every one is written before any output can depend on it.
``perform_code`` is loaded in the cycle before the one in which it is copied
into ``response_status``. The response words are loaded in the cycle in which
the response toggle flips, and the ring side reads them only for a frame
whose own request has seen that flip. The reply registers are loaded when
byte 3 of every forwarded frame leaves and are used only for its bytes 4 to
7. The four-state reset check holds every output known through 400 idle
core cycles after both resets and then through eleven ring frames (reads,
writes, a pattern row written and read back, a bad address, a refusal and
frames that pass unchanged), each of which must leave with its expected
bytes. Forcing ``response_status`` unknown after the first frame makes it
fail.

Clock gates with a test enable sit on each lane lock's search logic, each
deskew pair's window and row buffers (six a pair), the event engine's slot
table and the register bank. Where gated flops have a reset, the enable is the
unit's activity ORed with the reset, so they see edges during reset. The
window, row-buffer and stage data have no reset and their gates no reset
term. The test enable is ``scan_en``.

Every flop is a scan flop except the flops inside the four reset
synchronizers, which need an asynchronous reset and are bypassed by
``test_mode``. Scan is inserted after synthesis: 16 chains, 15 on
``core_clk`` and one on ``ring_clk``, stitched by placement. Each
``scan_out`` is gated by ``test_mode``, so it is constant in functional mode.

4 Lane lock
===========

Each lane lock registers its lane at the west pins (stage 1) and again in
stage 2. Stage 1 and the stage 2 valid bit run on the free clock. The rest of
the unit advances once per valid word on a gated clock, so every count is in
valid words. The search compares the 56 marker bits at each of the 32 bit
offsets of a word. A marker that starts at offset o of word n ends in word
n + 2, so the search works on a three-word window (stage 1, stage 2 and one
older word). The 48 common bits cannot match at two offsets less than 32
apart, so at most one offset hits, and the offset and UP0 are gathered by OR
trees into a single UP0 decoder. The result is registered and used one valid
word later, so a candidate loads the word counter with AM_PERIOD - 3. The
counter reloads AM_PERIOD at each predicted AM word, sampling the register as
that word passes stage 1, and the stage 2 AM flag marks the predicted word in
step with its data. A failed confirmation restarts the search with the word
after the one checked.

The stage 2 outputs of lane l are its word, valid bit and AM flag. Its lock
bit, lane number (from UP0) and AM offset are held until the lock is lost.

5 Deskew
========

Each ``deskew_pair`` serves lanes 2k and 2k + 1 with one 128x64 register
file. A row holds two consecutive words of one lane. Rows 0 to 63 belong to
lane 2k and rows 64 to 127 to lane 2k + 1, so each lane buffers 128 words.
Each lane keeps a window of its five newest words (stage 3 and four older),
which is the least that covers the register file's write and read delay. A
completed row waits at most one cycle for its write slot and is written
straight from window positions 0 and 1 or 1 and 2, so no separate held row
is needed. Lane 2k writes in even cycles and reads in odd cycles, lane 2k + 1
the other way round. Rows are read in order into two row buffers (even and
odd rows), at most two rows ahead of the row of the next release. A released
word at lead L comes from window position L - 1 if L is 5 or less and from a
row buffer otherwise.

A lane's lead counts its words that have passed stage 2 less the release
decisions taken. A lead of 125 words stops the release and is a skew error,
so 124 words (124 ns at one word a cycle, 149 ns at the lane rate) is the
specified skew, above the 120 ns that the port needs. Rows already copied to
a row buffer are free, so the register file would be overwritten only at a
lead of about 131 words.

``deskew_ctrl`` holds the alignment state and the common read index r. Word
r is released when every lane holds it. Each pair reports whether its lanes
hold word r at stage 2 or earlier, the control ANDs the sixteen flags,
suppresses the release if an error occurs in that cycle, and registers the
result as the release decision. The AM flag of the released word is the AND
of the lanes' AM flags for it. A word that is an AM word on only some lanes
is not released: SKEW is set and the block returns to aligning. The lane map
is built in ``deskew_ctrl`` while unlocked, by scanning one lane a cycle, and
is frozen at alignment. A lane number is stable for at least AM_PERIOD
cycles before its lane locks, so the scan is always complete in time.

Every lane starts at the same marker generation. Each lane counts its valid
words after its last AM word in a 7-bit counter that stops at 124 and is held
at zero while the lane is unlocked, so the count starts three words after the
marker that locked the lane and never runs ahead of it. A lane is quiet while
its count is 124 and its stage 2 word is not an AM word. While aligning,
``deskew_ctrl`` arms the start in the cycle after all sixteen lanes are quiet,
and each lane then takes its next AM word as word 0. With at most 124 words of
skew, a lane that is 124 words past an AM word that another lane has not yet
received would lead by 125, so when all lanes are quiet their last AM words
belong to one generation. Generations are at least AM_PERIOD - 124 = 131 words
apart on every lane, so all lanes are quiet for at least 5 words before the
next generation's first AM word, also when a lane has just locked. A skew
error and every exit from aligning clear the arm.

6 Lane reorder
==============

``lane_reorder`` is a 16x16 crossbar of 32-bit lanes. East lane n takes the
west lane whose lane number is n. The select comes registered from the lane
map in ``deskew_ctrl``, so only the 16-to-1 data multiplexers are on the
stage 4 to stage 5 path. In the unlocked state the crossbar passes lane l to
lane l. Stage 5 data is zero on lanes whose valid bit is low.

7 Event path
============

7.1 Codeword tracker
--------------------

All lanes share one AM-relative word count after alignment. For every
released word the tracker gives the lane symbols that start in it, which is
the same list on every lane. Because a symbol is 10 bits and a word 32, three
or four symbols start in each word. With the first at offset f (0 to 9), the
others follow at f + 10, f + 20 and, when f is 0 or 1, f + 30. The tracker
keeps the next symbol number and its offset and steps them by the count, so
no division is needed. Symbol 34W - 1 is followed by symbol 0 of the next
group, so one word can hold the end of codeword g of a way and the start of
codeword g + 1. The tracker therefore gives each way up to two symbol ranges
with their group, restarting at group 0 on every AM word.

An event of way w at position p is on PCS lane W x (p mod (16/W)) + w at lane
symbol s = p div (16/W), which at W = 2 and W = 4 is bit selection only. Its
bit offset in its AM-relative word is its symbol's offset plus the lane's AM
offset, 0 to 62, so the symbol ends at most at bit 71 and reaches two words
beyond its own.

7.2 Event engine
----------------

The engine follows the schedule for every way, reads row sets from the four
pattern banks and writes their events into a slot table. The table has 128
rows of NUM_SLOTS slots. A group takes one row for every released word that it
touches, in order, so a word that holds the end of group g and the start of
g + 1 has two rows. A row keeps the first NUM_SLOTS events due in its word in
ascending way and stream order, and a count of every event due in it. An
arriving event of way w goes behind the row's events of ways up to w, and an
event pushed past the last slot is only counted. The count has
ceil(log2(42 x NUM_SLOTS + 1)) bits (8 at 4 slots, 9 at 8 and 12), enough for
every event that the 42 row sets of one group at the load bound can bring to
a word, and saturates beyond it. Only NUM_SLOTS events of a
word can be applied, so the table holds no more, and it reaches far enough
ahead for the load bound of the interface specification (section 3.3) at
every slot count, 128 rows being about three four-way groups. The bound was
simulated at 4, 8 and 12 slots (the late_bound run), as were AM periods that
cut a group to less than one word (the cut_group run) and the fill time that
the start rule leaves at the bound (the first_group run).

A group map gives each codeword tag its first row, its number of rows and its
start offset, three groups ahead of the tracker. Group g + 1 starts 340W bits
after group g, or at the next AM word when that comes first. The map then
ends group g before the AM word, and when the AM word cuts g short it marks
the next group's first row as one that receives no events. A group's first
row is set when the map reaches it and its number of rows one step later, and
the group is marked as mapped only then, because nothing may read a group
whose length is still that of the group held before in its tag. Each lane
loads AM_PERIOD into its word counter at its expected marker, and the engine
keeps the value loaded. The map takes that value as each AM word is released,
so the lanes and the map use one spacing for every AM period, whenever
AM_PERIOD is written. The map's word sum has 21 bits, so the last whole group
of a period of up to 2^20 - 1 words still reaches the AM word. An event's row is its
group's first row plus its word within the group, which is the group's start
offset plus ten times its lane symbol, divided by 32. Its slot holds the XOR
value, the PCS lane and the index of its symbol among the word's symbol
starts.

The pattern-bank address, enable and write data are registered beside each
bank, so a row set chosen in cycle x is at the bank ports in x + 1, leaves
the banks in x + 2 and is registered as the arriving row set for x + 3. The
fill reads for the way whose next event falls in the earliest row, and reads
a group only once it is mapped and all of its rows are held, so no event
falls beyond the table. Both figures are registered per group a cycle ahead.
An arriving event's row is worked out in x + 3, and the row set is registered
in order of row, each row's events in stream order, so that a row takes its
events as one run even from a pattern that does not ascend. The event is
merged into its row in x + 4. An event of a row released by then is late.

For the word in stage 3 the engine reads the word's row, and the next group's
first row when the word holds that group's start. In stage 4 it ranks both
rows' events in way order, registers the first NUM_SLOTS as slots with
stage 5 and counts the rest as over-slot events. Released rows are cleared.
While stopping, the row of a group later than the stopping group is not read.
The next schedule entry of each way is read before the word in which its
codeword starts.

The fill policy, the late-event rule and the start and stop rules are those
of the interface specification, section 3.

7.3 Symbol steering
-------------------

A slot holds a PCS lane, the index (0 to 3) of its symbol among the word's
symbol starts and a 10-bit XOR value, and the word carries the offset (0 to
9) of its first symbol start. Stage 6 registers for each lane a 40-bit field,
the XOR of its slots' values placed at bit 10 times the symbol index, with the
word offset. Stage 7 shifts the field by the word offset plus the lane's AM
offset into 72 bits, XORs bits 31 to 0 and bits 31 to 0 of the lane's carry
into the data, and updates the carry. The carry, 40 bits a lane, takes bits
71 to 32 of the shifted field XORed with its own bits 39 to 32 moved down by
32, so it holds the tail of every symbol for the next two released words.
Slots on one lane are combined by XOR, so two events on the same symbol both
take effect. The carry moves only with a released word and is cleared when
the block is not aligned. Stage 8 registers the result at the east pins, and a
lane's data is forced to zero where its valid bit is low.

8 Register ring and crossing
============================

``ring_node`` delays every byte by 12 ``ring_clk`` cycles. It recognizes a
frame as eight consecutive valid bytes followed by an idle cycle, which it
has seen by cycle 8 of the frame. A frame that is not eight bytes long is not
forwarded. A frame for this node raises a request in cycle 9, in which the
request toggle flips and the address, data and write flag are held.

``reg_bank`` sees the toggle through a two-flop synchronizer, performs the
access, holds the read data and status and flips the acknowledge toggle,
which returns through a two-flop synchronizer. At 1.0 GHz the core side takes
under 10 ns including a table read, and the acknowledge is seen in ring
cycle 11. Byte 3 of the frame leaves in cycle 15 and needs the answer in
cycle 14, so 3 cycles remain.

The toggles are synchronized signals, and the held request and response
words are qualified by them. Both sides of the handshake are held in reset
while the ring reset is asserted, so the toggles restart equal and an open
request is dropped on both sides. A core reset leaves the toggles running.
``ring_node`` raises no request while it sees either reset, and in reset the
seen and response toggles of ``reg_bank`` follow the request toggle. A
request that the core side takes then, or has taken without answering, is
answered with the dropped code, which the node sends as IN_RESET. A perform
cycle that sees the core reset cancels its table access as the reset cancels
a register write, and an answer given before the reset stands. A frame
therefore gets IN_RESET only when nothing changed. After either reset the
toggles restart equal, and no held word is performed twice or performed from
reset values.

9 Memories
==========

The 13 macros are the kit's, as Table 4 lists. Their pins are all on the left
edge on M4. The kit gives them a typical view only, so every slow and fast
figure that involves a macro is an estimate.

.. table:: Table 4. Macros

   ==============  ======================  =============  =============================================
   instances       kit macro               size (um)      use
   ==============  ======================  =============  =============================================
   8               ``fakeregfile_128x64``  8.36 x 33.60   deskew, lanes 2k and 2k + 1
   4               ``fakeram_256x64``      16.72 x 42.00  pattern banks
   1               ``fakeram7_256x32``     8.36 x 42.00   schedule table
   ==============  ======================  =============  =============================================

The kit's register-file model has other ports than its abstract, and the
fakeram models OR new data into the old, so each macro has a behavioural
model of its own in ``rtl/models``. Reads are synchronous. The address is
sampled at a rising edge and the data is valid after it. A read of a row in
the cycle in which it is written returns the old contents.

10 Unit boundaries
==================

The signals that cross between the front end (lane lock, deskew and reorder),
the event path and the register bank are fixed in Table 5. ``core_rst`` is
the distributed synchronous reset. Every unit with a clock gate also takes
``scan_en``.

.. table:: Table 5. Boundary signals

   ======================  =====  =============  ==========================================================
   signal                  width  from           meaning
   ======================  =====  =============  ==========================================================
   ``s5_data``             512    reorder        stage 5 data, PCS lane order when aligned
   ``s5_valid``            16     reorder        stage 5 valid per lane
   ``s5_aligned``          1      reorder        the stage 5 word was released while aligned
   ``s3_release``          1      deskew_ctrl    stage 4 loads a released word at the end of this cycle
   ``s3_am``               1      deskew_ctrl    that word is an AM word
   ``aligned``             1      deskew_ctrl    aligned state
   ``aligning``            1      deskew_ctrl    aligning state
   ``pcs_am_offset``       80     deskew_ctrl    AM offset of the lane carrying PCS lane n at 5n+4..5n
   ``lane_locked``         16     lane_lock      per west lane
   ``lane_number``         64     lane_lock      per west lane, 4 bits
   ``lane_am_offset``      80     lane_lock      per west lane, 5 bits
   ``skew_error``          1      deskew_ctrl    one-cycle pulse
   ``lane_id_error``       1      deskew_ctrl    one-cycle pulse
   ``max_lead``            8      deskew_ctrl    greatest lead since ``max_lead_clear``
   ``max_lead_clear``      1      reg_bank       pulse
   ``am_period``           20     reg_bank       AM spacing in words
   ``inject_enable``       1      reg_bank       CTRL.ENABLE
   ``four_way``            1      reg_bank       CTRL.FOUR_WAY
   ``sched_start``         32     reg_bank       SCHED_START
   ``table_request``       1      reg_bank       pulse, only while injection is idle
   ``table_write``         1      reg_bank       write, else read
   ``table_select``        3      reg_bank       0 to 3 pattern bank, 4 schedule
   ``table_row``           8      reg_bank       row
   ``table_wdata``         64     reg_bank       row data (schedule uses 31:0)
   ``table_done``          1      event_engine   pulse, read data valid
   ``table_rdata``         64     event_engine   row data
   ``inject_active``       1      event_engine   STATUS.ACTIVE
   ``inject_busy``         1      event_engine   enabled or stopping
   ``count_applied``       32     event_engine   APPLIED
   ``count_over_slots``    32     event_engine   OVER_SLOTS
   ``count_late``          32     event_engine   LATE
   ``count_clear``         3      reg_bank       pulses for APPLIED, OVER_SLOTS, LATE
   ======================  =====  =============  ==========================================================

11 Size and slot count
======================

The slot count NUM_SLOTS sets most of the event path's area and may be 4, 8
or 12. It was chosen at the first synthesis of the full RTL, where the cell
counts of Table 6 were measured (ORFS synthesis at the slow corner, before
scan insertion and repair). The plan's estimate of 48,000 instances is not
reached at any slot count, because the AM search, the deskew buffers and the
reorder crossbar alone take about 55,000 ASAP7 cells. Four slots come nearest
and are used. A codeword then takes up to 42 errors at two-way interleave,
well above the 15 symbols that RS(544,514) corrects.

.. table:: Table 6. Cells at the first synthesis

   ====================  ======  ==============  ==============
   unit                  copies  8 slots         4 slots
   ====================  ======  ==============  ==============
   ``lane_lock``         16      21,344          21,344
   ``deskew_pair``       8       22,954          23,054
   ``deskew_ctrl``       1       2,011           2,018
   ``lane_reorder``      1       9,083           9,083
   ``codeword_tracker``  1       336             311
   ``event_engine``      1       32,670          19,295
   ``symbol_steer``      1       33,721          23,298
   ``reg_bank``          1       1,357           1,371
   ``ring_node``         1       632             634
   total                         124,161         100,461
   ====================  ======  ==============  ==============

The event path was then reworked for deeper queues and registered bank
ports. The frozen RTL synthesized to the counts of Table 7 at 4 slots, with
per-way event queues of 128 entries in all.

.. table:: Table 7. Cells of the frozen RTL at 4 slots

   ====================  ======  ==============
   unit                  copies  cells
   ====================  ======  ==============
   ``lane_lock``         16      21,344
   ``deskew_pair``       8       23,048
   ``deskew_ctrl``       1       2,010
   ``lane_reorder``      1       9,083
   ``codeword_tracker``  1       587
   ``event_engine``      1       57,543
   ``symbol_steer``      1       26,775
   ``reg_bank``          1       1,371
   ``ring_node``         1       632
   total                         142,446
   ====================  ======  ==============

The per-way queues were then replaced by the slot table of section 7.2, so
that no event is late within the load bound of the interface specification
(section 3.3). The current RTL synthesizes to 242,969 cells at 4 slots, of
which the event engine takes 159,789, most of them in 128 table rows (run
r18). The outline stays that of section 12, so the floorplan utilization is
66.9% against the 46% at which the outline was sized.

The plan's 48,000 instances were corrected to 142,500 instances at four
slots at the freeze. The size limits that follow from it are given in Table 8. The
outline of section 12 is sized from the netlist of Table 7.

.. table:: Table 8. Size limits

   ============  ========================  =============================================
   limit         value                     basis
   ============  ========================  =============================================
   cell count    at most 285,000           twice the 142,500 instances at four slots
   die area      53,000 to 53,100 um2      the outline of section 12, 206.064 x 257.580 um
   ============  ========================  =============================================

Both are the specification's limits and are checked at sign-off.

12 Floorplan
============

The outline is a rectangle 1.25 times as tall as it is wide, sized for 46%
utilization (cells at their scan size, taps and macros over the core) from
the synthesis of Table 7 and fixed at RTL freeze. The die is 206.064 by
257.580 um (53,078 um2) and the core 201.744 by 253.260 um, 2.16 um inside it.
The block is arranged in vertical bands that follow the data flow from west to
east:

- A west strip of 20 um holds the input registers and lane lock, in lane
  order.
- The deskew column holds two stacks of four register files facing a channel
  of 30 um, which holds the deskew logic. The west stack is mirrored with its
  pins east and the east stack unmirrored with its pins west. Row r from the
  north holds pairs 2r and 2r + 1, which carry lanes 4r to 4r + 3, and is
  centred on those lanes' pins, so the rows are about 22 um apart.
- A centre band holds the reorder crossbar, the tracker and event engine, the
  pattern banks as facing pairs on the north edge (banks 0 and 1, with the
  schedule table) and the south edge (banks 2 and 3), and ``reg_bank`` and
  ``ring_node`` near the north pins.
- An east band of 20 um holds the symbol steering and output registers.

Macros are placed on the track grid in R0 or MY only, with a 2 um halo. Lane
pins use M4 and M6, with each lane's 33 pins together and lane 0 at the
north end of both edges. The ring pins are on the north edge and the clock,
reset and test pins on the south edge, near their middles.

The power grid has M1 and M2 rails on every row, vertical M5 straps (with
pairs every 1.08 um over the macros, whose M4 supply rails they join),
horizontal M6 straps taking at most a sixth of the M6 tracks and vertical M7
straps taking at most a quarter of the M7 tracks, with nothing above M7. The
block is fed at points on its M7 straps, one for each rail every 25 um in
both directions with VSS offset by 12.5 um. The points are listed in
``signoff/raglan_einj.feed.toml``.

13 Timing budget
================

At the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of setup
uncertainty, a stage has about 850 ps for logic and wire after the flop's
clock-to-output and setup time. A lane port has 0.52 ns inside the block
after its 0.45 ns external budget and the uncertainty, so the input and
output registers sit within about 20 um of their pins. The reorder crossbar
selects 32 bits from 16 lanes across the full height in one stage, and the
steering spreads NUM_SLOTS events over the full height in one stage. The
macros have a typical view only and carry a 10% derate at every corner.
