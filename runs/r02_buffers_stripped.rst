.. ===========================================================================
.. r02_buffers_stripped.rst : synthesis buffers removed before placement
.. ===========================================================================

===========================================
r02: synthesis buffers removed at floorplan
===========================================

The floorplan stage now removes the buffers that synthesis inserted, and
repair_design rebuilds them after placement. The RTL had meanwhile changed
in the front end. The cell area fell by 11% to 14,812 um2 and the outline to
193.1 by 241.4 um.

::

   worst setup slack core_clk  -1172.0 ps  at u_event_engine/u_queue/mark_due[17]$_DFF_P_/D
   setup: worst -1172.0 ps, total -1471917.1 ps; hold: worst 11.1 ps

The worst path moved into the event queue's due marking, from
``u_deskew_ctrl/s3_release`` through eighteen buffers in series. Read
together with the deskew paths, the limit is high-fanout control registers
that repair_design can only chain (``s3_release``, ``read_index``,
``core_rst``, ``four_way``). The cure is in the RTL: local copies of these
registers and a release loop that does not cross the deskew column twice in
one cycle.
