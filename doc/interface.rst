.. ===========================================================================
.. interface.rst : ports, ring protocol and registers of raglan_einj
.. ===========================================================================

=====================================
Raglan-EINJ interface specification
=====================================

Raglan-EINJ is the RS-FEC symbol-error injector slice of a 400GBASE-R
conformance tester. Sixteen 32-bit lanes enter on the west edge, are locked to
their alignment markers, deskewed and put in PCS lane order, receive the
programmed 10-bit symbol errors and leave on the east edge eight core cycles
later. Configuration and table loads arrive over the tester's register ring.
This document gives everything that is seen at the ports and in the registers.
The internal structure is in the Raglan-EINJ design specification.

1 Ports
=======

The ports are listed in Table 1. Every lane port is timed on ``core_clk``.

.. table:: Table 1. Ports

   ==================  =====  ======  =========  ===============================================
   port                dir    width   clock      function
   ==================  =====  ======  =========  ===============================================
   ``core_clk``        in     1       -          core clock, 1.0 GHz
   ``core_rst_n``      in     1       async      core reset, active low
   ``in_data``         in     512     core_clk   lane l at bits 32l+31..32l, bit 32l received first
   ``in_valid``        in     16      core_clk   lane l word valid
   ``out_data``        out    512     core_clk   lane n at bits 32n+31..32n, zero when not valid
   ``out_valid``       out    16      core_clk   lane n word valid
   ``ring_clk``        in     1       -          ring clock, 100 MHz, asynchronous to core_clk
   ``ring_rst_n``      in     1       async      ring reset, active low
   ``ring_in_data``    in     8       ring_clk   ring byte in
   ``ring_in_valid``   in     1       ring_clk   ring byte in valid
   ``ring_out_data``   out    8       ring_clk   ring byte out, zero when not valid
   ``ring_out_valid``  out    1       ring_clk   ring byte out valid
   ``ring_node_id``    in     3       static     this slice's node number on the ring
   ``scan_en``         in     1       -          scan shift enable, low in functional mode
   ``test_mode``       in     1       -          test mode, low in functional mode
   ``scan_in``         in     16      -          scan chain inputs
   ``scan_out``        out    16      -          scan chain outputs, low while test_mode is low
   ==================  =====  ======  =========  ===============================================

``ring_node_id`` must be stable while ``ring_rst_n`` is deasserted. In
functional mode ``scan_en`` and ``test_mode`` are held low.

2 Lane data
===========

2.1 Pass-through, alignment and latency
---------------------------------------

Every lane word is sampled at the rising edge of ``core_clk`` that ends the
cycle in which it is presented. A passed-through word, and the last-arriving
lane's word when aligned, presented at the west pins in cycle c leaves at the
east pins in cycle c + 8. The latency is therefore 8 core cycles in every
state, whatever the AM offsets, and the same after every relock.

The block is in one of three states, which the STATUS register shows.

- Unlocked. At least one lane is not locked, or the locked lanes do not carry
  sixteen different PCS lane numbers. Each lane passes through unchanged:
  ``out_data`` lane l and ``out_valid[l]`` in cycle c + 8 equal ``in_data``
  lane l and ``in_valid[l]`` in cycle c (``out_data`` lane l is zero where
  ``in_valid[l]`` was low). No error is injected.
- Aligning. All sixteen lanes are locked with sixteen different lane numbers.
  Every ``out_valid`` bit is low. The lanes wait to start at one alignment
  marker (AM) generation (see 2.3).
- Aligned. Lane words are released in PCS lane order. East lane n carries the
  west lane whose AM holds PCS lane number n. All ``out_valid`` bits are equal.
  The first word released is the AM word of every lane.

A word that is not valid at the west pins is skipped, and the lane's bit
stream is the sequence of its valid words. Word r of every lane, counted from
its AM word (word 0), leaves the east pins 8 cycles after the last lane's word
r was presented. Other lanes' words wait in the deskew buffer. Lane framing is
kept. Each lane's 32-bit word leaves as it arrived, and the receiver removes
the residual skew of less than one word.

Words presented while the block is aligning are not delivered. When the
block enters the aligning state, the pass-through words still in the pipeline
leave normally. When alignment is lost, the words already released still
leave, but only those that had reached stage 7 carry their events (see 3.4),
and later words pass through unchanged. A change of state reaches the east
pins within 20 cycles of the word that decides it, which for a lock or an
unlock is the third valid lane word after the AM word.

2.2 Lane lock
-------------

Each west lane searches its bit stream for the 400GBASE-R alignment marker
(IEEE Std 802.3, Clause 119, Table 119-2). The marker is 120 bits, sent as
the octets CM0 CM1 CM2 UP0 CM3 CM4 CM5 UP1 UM0 UM1 UM2 UP2 UM3 UM4 UM5, each
octet least significant bit first. The lane compares the first 56 bits, which
are the common octets CM0 to CM5 (9A 4A 26 65 B5 D9 hexadecimal) and UP0. UP0
must be one of the sixteen values in Table 2. UP1, UP2 and UM0 to UM5 are not
compared, so their order does not matter to the block.

.. table:: Table 2. UP0 by PCS lane

   ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
   0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15
   ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
   B6    04    46    5A    E1    F2    3D    22    60    6B    FA    6C    18    14    D0    B4
   ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

A match at bit o (0 to 31) of a lane word is a candidate. The AM word is the
word that holds the first marker bit, and o is the lane's AM offset.

- Searching. The lane takes the first candidate in its stream and looks for
  a candidate exactly AM_PERIOD words later at the same offset with the same
  UP0. If it is there, the lane is locked. If not, the search starts again
  with the words that follow.
- Locked. At every expected AM word the lane checks for a candidate at its
  offset with its UP0. Three missing markers in a row unlock the lane, which
  then searches again. A marker seen elsewhere has no effect.

The lane number and AM offset are read in the LANE_ID and AM_OFFSET
registers. They are valid while the lane is locked.

2.3 Deskew
----------

While aligning, every lane starts numbering at the same marker generation.
Each lane counts its valid words after its last expected AM word, or after it
locked if it has had none since. When every lane has counted at least 124
words and none is at an expected AM word, each lane starts numbering at its
next expected AM word (word 0). With a skew of at most 124 words the lanes'
last expected AM words then belong to one generation, so every word 0 belongs
to the next. When every lane has received word 0, the block is aligned. A
lane's lead is the number of its words received but not yet released. The
buffer holds 124 words of lead for every lane, which is 124 ns of skew at one
word per cycle and more at the lane rate of 26.5625 Gb/s. If any lane's lead
reaches 125 words, or a released word is an expected AM word (found or not) on
some lanes but not on all, the SKEW error bit is set and the block returns to
aligning. AM_PERIOD must be at least 255 words, so that at a skew of 124 words
every lane has counted 124 words before the first AM word of the next
generation arrives.

The greatest lead of any lane since the last write to MAX_LEAD is held in
MAX_LEAD.

3 Error injection
=================

3.1 Codewords and symbols
-------------------------

With W-way interleave (W = 2 or 4, set by CTRL.FOUR_WAY), W RS(544,514)
codewords form a codeword group. Stream symbol k = W x p + w carries symbol
position p (0 to 543) of the codeword of way w (0 to W-1). Stream symbol k is
lane symbol k div 16 of PCS lane k mod 16. Because W divides 16, PCS lane n
carries only way n mod W, and position p of way w is on PCS lane
W x (p mod (16/W)) + w as lane symbol s = p div (16/W). A group is 340W bits
long on every lane.

Codeword group 0 starts at the first bit of each AM, and group g at
AM-relative lane bit 340W x g. The symbol s of a codeword in group g starts at
AM-relative lane bit b = 340W x g + 10s, and symbol bit i (0 to 9) is lane bit
b + i. The AM-relative word of the symbol is u = b div 32. On the lane's own
word framing the bit is at bit (b + i + o) of the released words counted from
the AM word, where o is the lane's AM offset. A symbol therefore touches up
to three released words, its AM-relative word u and words u + 1 and u + 2.
The group count restarts at every AM.

3.2 Events, patterns and schedule
---------------------------------

An event is 21 bits: position (bits 9:0), XOR value (bits 19:10) and LAST
(bit 20). Bit i of the XOR value is XORed into symbol bit i. A pattern is the
event list of one codeword, in strictly ascending position, and its last event
has LAST set. Positions 544 to 1023 are invalid. An event with an invalid
position ends the pattern, and neither it nor the events after it are applied
or counted. The tables keep their contents through a core reset.

The four pattern banks are read together as one row set of NUM_SLOTS events (4
in this build, read in CONFIG). Event e of a pattern that starts at row a lies
in row (a + e div NUM_SLOTS) mod 256, bank e mod 4, slot (e div 4) mod
(NUM_SLOTS/4), at bits 21 x slot + 20 to 21 x slot of the 64-bit bank row.
Unused bits are ignored.

The schedule table has 256 entries of 32 bits, as Table 3 lists. Each way
follows its own chain of entries, starting at its field of SCHED_START. An
entry applies its pattern to COUNT consecutive codewords of the way and then
passes to entry NEXT.

.. table:: Table 3. Schedule entry

   =======  ========  ===============================================================
   bits     field     meaning
   =======  ========  ===============================================================
   7:0      PATTERN   first row of the pattern
   8        NONE      the codewords of this entry receive no errors
   20:9     COUNT     number of codewords, 1 to 4095, or 0 to repeat the entry for ever
   23:21    -         reserved, ignored
   31:24    NEXT      entry that follows
   =======  ========  ===============================================================

3.3 Applying events
-------------------

Events are applied only while the block is aligned and injection is active. An
event is due in the released word that is its symbol's AM-relative word u. In
each released word the due events are taken in ascending way and, within a
way, in stream order (the end of codeword g before the start of codeword
g + 1, each in ascending position). The first NUM_SLOTS of them are applied
and the rest are dropped and counted in OVER_SLOTS. An applied event XORs its
value into its symbol's bits in words u, u + 1 and u + 2 of its lane. Every
applied event is counted in APPLIED.

The engine fills a slot table ahead from the banks. The table has one row
for each word and codeword group that the group touches, so a word that holds
the end of one group and the start of the next has two rows. A row keeps the
first NUM_SLOTS events due in its word, in ascending way and stream order, and
counts the rest. The table holds 128 rows in this build. The engine reads one
row set a core cycle, for the way whose next event falls in the earliest row,
lowest way first on a tie. A way reads only the codeword of the next word's
first symbol or one of the two after it, and only once every row of that
codeword's group lies less than 128 rows after the oldest row not yet
released. A row set carries the events of one pattern only, so the last row of
a pattern can carry fewer. An event that reaches the table after its word has
been released is late. It is discarded, never applied, and counted in LATE.

A pattern of n events takes ceil(n / NUM_SLOTS) reads, and two more cycles are
lost at its end. No event is late when, for every codeword group, these reads
and lost cycles, summed over the ways, are at most the number of whole words
in the group (21 at two-way, 42 at four-way). A single word can then hold as
many events of one way as its lanes can start (32 at two-way, 16 at four-way),
and the events over NUM_SLOTS are counted in OVER_SLOTS, not in LATE. Beyond
this load events can be late, and which of them are applied is not specified.
Beyond this load, an event discarded by a cut (section 5) can also be counted
in LATE, and OVER_SLOTS can count fewer events than were dropped, because each
table row counts at most 255 events at 4 slots and 511 at 8 and 12.

3.4 Starting and stopping
-------------------------

Setting CTRL.ENABLE while the block is aligned starts injection at the first
AM word released after at least 64 further words have been released, counted
from the cycle after the enable is seen in the core domain. The engine fills
its slot table in that time. If ENABLE is cleared before that AM word, nothing is
injected and BUSY clears at once. Codeword group 0 of that AM period then
receives the first events of every way's SCHED_START entry. STATUS.ACTIVE is
set from that word on.

Clearing CTRL.ENABLE stops injection at the end of the current codeword group,
which is the group of the first symbol that starts in the next word to be
processed. When that word is an AM word that cuts a group short, the cut
group is the last one, and group 0 of the new AM period receives no events.
The events of the last group are applied in full, with their carries
into the two words that follow it. STATUS.BUSY stays set until the second
word released after the group's last word, and the tables cannot be accessed
until then. STATUS.ACTIVE clears when the group's last word is released.
The last codeword group of a run is therefore complete and repeatable.

Loss of alignment or a core reset stops injection at once. The slot table,
placed events and carries are cleared, nothing is applied to a pass-through
word or after a relock, and the cleared events are counted nowhere. Whether an
event whose bits all fall into words cleared by the loss is counted in APPLIED
is not specified. If
CTRL.ENABLE is still set, injection starts again after the block is aligned
again, by the rule above.

4 Register ring
===============

4.1 Frames
----------

A frame is exactly eight bytes on eight consecutive ``ring_clk`` cycles with
``ring_in_valid`` high, followed by at least one cycle with it low. A run of
valid bytes of any other length is discarded by the node and not forwarded.
After a ring reset, a frame can start only after ``ring_in_valid`` has been
seen low. The bytes are listed in Table 4.

.. table:: Table 4. Frame bytes

   ====  ===============================================================
   byte  content
   ====  ===============================================================
   0     command (bits 7:4: 1 read, 2 write, others none), bit 3 ignored, node (bits 2:0)
   1     address bits 15:8
   2     address bits 7:0
   3     data bits 31:24
   4     data bits 23:16
   5     data bits 15:8
   6     data bits 7:0
   7     status
   ====  ===============================================================

Every frame leaves the node 12 ``ring_clk`` cycles after it arrived, byte for
byte, with the idle cycles between frames kept. A node acts on a read or a
write whose node field equals ``ring_node_id``. It replaces the status byte
and, for a read, bytes 3 to 6 with the register value. Every other frame
leaves unchanged. The status codes are given in Table 5.

.. table:: Table 5. Status codes

   ======  ===========  ==============================================================
   code    name         meaning
   ======  ===========  ==============================================================
   0x00    NONE         no node acted on the frame
   0x01    OK           the access was performed
   0x02    BAD_ADDRESS  no register at this address, nothing changed
   0x03    REFUSED      the access is not allowed in this state, nothing changed
   0x04    IN_RESET     the core domain is in reset, nothing changed
   0x05    TIMEOUT      the core domain did not answer in time (see 4.2)
   ======  ===========  ==============================================================

4.2 Access timing
-----------------

The node passes one request at a time to the core domain and waits for its
acknowledge. At the 1.0 GHz core clock the answer returns well within the
time before byte 3 leaves. If it has not returned by then, the frame leaves
with TIMEOUT and its data unchanged. The access is still performed when the
core answers, and frames for this node get TIMEOUT and are not performed
until it has. Frames are at
least nine ring cycles apart, so two frames back to back for the same node
are both performed, in order.

4.3 Resets
----------

Both resets are asserted asynchronously and released through a synchronizer.
Each must be held low for at least 50 ns, with both clocks running. Each is
also synchronized into the other domain. No request is raised while either
reset is asserted, and the ring-to-core request handshake is held in reset on
both sides while the ring reset is asserted.

- Core reset alone. The lanes stop (``out_valid`` low) until the reset is
  released, every lane loses lock, every register returns to its reset value
  and the counters clear. Frames for this node get IN_RESET and change
  nothing. The core domain answers a request within about 5 ns of the
  request being raised in ring cycle 9 of the frame, and a table read within
  about 7 ns. A request that it answers up to the second rising edge of
  ``core_clk`` after ``core_rst_n`` falls gets its own status, and a table
  write so answered is kept. An open request not answered by then is dropped,
  changes nothing and its frame gets IN_RESET.
- Ring reset alone. ``ring_out_valid`` falls within two ``ring_clk`` cycles
  of ``ring_rst_n`` falling, so a frame that is leaving may be cut short, and
  arriving bytes are lost. An open request is dropped on both sides and not
  performed, unless the core domain has already taken it, which it does
  within about 5 ns of the request being raised in ring cycle 9 of the frame.
  Such a request is performed once and its frame is lost. The lanes, lock,
  alignment, injection and registers are not affected.

After a core reset, a frame whose first byte arrives in the first
``ring_clk`` cycle after ``core_rst_n`` rises is acted on normally. Lane words
are taken from the fifth rising edge of ``core_clk`` after ``core_rst_n``
rises, and earlier words are dropped. After a
ring reset, the node takes bytes from the fourth rising edge of ``ring_clk``
after ``ring_rst_n`` rises (two synchronizer edges and one distribution
stage), and a frame whose first byte arrives in that cycle is acted on
normally. A frame that starts earlier, or is cut short by a ring reset at
this or another node, is discarded, because it is not eight consecutive
bytes.

5 Registers
===========

Registers are 32 bits wide and addressed by word. Reserved bits read as zero.
The registers are listed in Table 6.

.. table:: Table 6. Register map

   =================  ============  ======  ==========  =====================================================
   address            name          access  reset       fields
   =================  ============  ======  ==========  =====================================================
   0x0000             ID            RO      0x45494E4A  block identifier
   0x0001             CTRL          RW      0           0 ENABLE, 1 FOUR_WAY
   0x0002             STATUS        RO      0           0 ALIGNED, 1 ACTIVE, 2 BUSY, 3 ALIGNING
   0x0003             LOCK          RO      0           15:0 lane l locked
   0x0004             AM_PERIOD     RW      255         19:0 AM spacing in lane words, 255 or more, a multiple of 85
   0x0005             SCHED_START   RW      0           8 bits per way: way w at 8w+7..8w
   0x0006             ERRORS        W1C     0           0 SKEW, 1 LANE_ID (set when all lanes become locked with a lane number twice)
   0x0007             CONFIG        RO      NUM_SLOTS   7:0 NUM_SLOTS
   0x0008 - 0x0009    LANE_ID       RO      0           4 bits per lane: lane 8i+j at 4j+3..4j of word i
   0x000A - 0x000D    AM_OFFSET     RO      0           8 bits per lane: lane 4i+j at 8j+4..8j of word i
   0x000E             MAX_LEAD      RO      0           7:0 greatest lead since the last write, cleared by a write
   0x0010             APPLIED       RO      0           events applied, cleared by a write
   0x0011             OVER_SLOTS    RO      0           events dropped over NUM_SLOTS, cleared by a write
   0x0012             LATE          RO      0           events read too late, cleared by a write
   0x1000 - 0x17FF    PATTERN       RW      -           bank b, row r, half h at 0x1000 + 512b + 2r + h
   0x2000 - 0x20FF    SCHEDULE      RW      -           schedule entry at 0x2000 + entry
   =================  ============  ======  ==========  =====================================================

ALIGNING in STATUS is set while all lanes are locked with sixteen different
lane numbers and the block is not yet aligned. AM_PERIOD must be a multiple of
85 words, so that every AM starts a codeword group at both interleaves. With
another value, the AM word that cuts a group short receives no events. The
events of the cut group that fall at or after that AM word, and the events due
in it, are discarded and counted in no counter, and the cut group counts as
one codeword of every way's schedule entry. The AM word at which a run starts
receives its events. An event of the cut group that starts before the AM word
is applied in full. Events in a cut group can make events of the group after
it late. BAD_ADDRESS, REFUSED, IN_RESET and TIMEOUT frames leave with their
data bytes unchanged. BUSY is set while injection is enabled or stopping. The
counters saturate at 2^32 - 1. The ERRORS bits are set by the event and
cleared by writing one. LOCK, LANE_ID and AM_OFFSET refer to the west
(physical) lanes.

A PATTERN row is 64 bits. Writing half 0 stores the value in a staging
register. Writing half 1 writes the row, with the staging register as bits
31:0 and the written value as bits 63:32. Reading half h returns bits
32h+31..32h of the row. The staging register resets to zero.

6 Requests that meet
====================

Where two requests can meet on one register or resource, the outcome is fixed
as Table 7 lists.

.. table:: Table 7. Outcomes

   ========================================================  =================================================================
   case                                                      outcome
   ========================================================  =================================================================
   PATTERN or SCHEDULE access while ENABLE or BUSY is set     REFUSED, nothing changes, and a read returns its data bytes unchanged
   CTRL write changing FOUR_WAY while ENABLE or BUSY is set   REFUSED, nothing changes (ENABLE included)
   SCHED_START write while ENABLE or BUSY is set              REFUSED, nothing changes
   AM_PERIOD write with bits 19:0 below 255                   REFUSED, nothing changes
   write to ID, STATUS, LOCK, CONFIG, LANE_ID or AM_OFFSET    REFUSED, nothing changes
   counter or MAX_LEAD write in a cycle with an increment     the register clears and that cycle's increment is lost
   ERRORS write in a cycle in which an error is detected      the bit stays set
   ENABLE cleared and set again while BUSY                    the stop completes, then injection restarts by the rule of section 3.4, as if the enable were seen in the cycle after the release that ends the stop
   ring access during core reset                              IN_RESET, nothing changes
   ring access during ring reset                              the frame is lost
   two frames back to back for this node                      both performed in arrival order
   an event due in the same word as a carry on its lane       both are XORed in, on different bits
   two events on the same symbol (pattern not ascending)      both XORed in, each counted as applied
   alignment lost in the middle of a codeword                 slot table, placed events and carries cleared (section 3.4)
   AM_PERIOD changed while lanes are locked                   lanes use the new spacing from their next expected marker
   ========================================================  =================================================================
