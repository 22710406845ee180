.. ===========================================================================
.. r01_first_synthesis.rst : first synthesis and placement of the full RTL
.. ===========================================================================

=====================================
r01: first synthesis of the full RTL
=====================================

The full RTL at NUM_SLOTS 8 was synthesized by ORFS at the slow corner
(hierarchical, every module kept) and placed by the project's stages. It gave
124,161 cells and 15,220 flops, against a plan of 48,000 cells and 12,000
flops. The per-unit counts are in the design specification, section 11. Cell
area was 16,688 um2 at scan size, so the outline at 46% came to 201.7 by
252.2 um.

::

   area: cells 16687.8 um2 (15212 flops at scan size), macros 5407.2 um2, taps 371.5 um2
   die: 201.744 x 252.180 um (height/width 1.250), core 197.424 x 247.860 um, utilization 45.9%
   worst setup slack core_clk  -1156.2 ps  at u_event_engine/g_pattern[2].u_pattern/u_macro/addr_in[4]
   setup: worst -1156.2 ps, total -1303507.9 ps; hold: worst 11.1 ps

The worst path started at ``u_reg_bank/four_way``, a static configuration
register, and ran through a chain of fifteen buffers that synthesis had
built to reach the event queues, then through the queue, slot choice and
fill logic to a pattern-bank address pin. Failing endpoints were in the
event engine (2,184), symbol steering (1,741), deskew pairs (241) and deskew
control (18).

Two decisions followed: synthesis buffers are stripped before placement so
that repair builds the trees (r02), and the slot count is taken down to the
value nearest the planned cell count (r03).
