.. ===========================================================================
.. r03_four_slots.rst : slot count taken to four
.. ===========================================================================

=========================
r03: four slots per word
=========================

NUM_SLOTS was set to 4, the value of 4, 8 and 12 whose cell count comes
nearest the planned 48,000 instances. None comes near: the lane lock, deskew
and reorder alone take about 55,000 cells. Synthesis gave 100,461 cells and
13,853 flops, and the outline at 46% came to 184.0 by 230.0 um.

::

   area: cells 12848.2 um2 (13845 flops at scan size), macros 5407.2 um2, taps 347.6 um2
   die: 184.032 x 230.040 um (height/width 1.250), core 179.712 x 225.720 um, utilization 45.9%
   worst setup slack core_clk   -822.6 ps  at u_event_engine/g_pattern[2].u_pattern/u_macro/addr_in[7]
   setup: worst -822.6 ps, total -622455.0 ps; hold: worst 11.1 ps

The worst paths by unit were: pattern-bank address -823 ps (fill logic to
banks on the die's north and south edges, unregistered), event queue -579,
fill -604, deskew pair -496, deskew control -451, symbol steering -444, slot
choice -296, lane lock -37 and lane reorder -24 ps. The shift mode met with
+477 ps.

The bank address, enable and write data get a register stage at each bank,
the event engine takes local copies of its static configuration, and the
deskew release loop is split so that each pair sends flags for both outcomes
from registered state. Those RTL changes are the next run.
