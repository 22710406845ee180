.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

===============================
Raglan-EINJ integration notes
===============================

Raglan-EINJ is delivered as a hardened block for the tester ASIC, which
carries eight copies, one per 400GBASE-R port. These notes give what the chip
must provide around each copy. Ports and registers are specified in the
Raglan-EINJ interface specification.

1 Views
=======

The hand-off views are built by ``make handoff`` from the routed database and
are listed in Table 1.

.. table:: Table 1. Hand-off views

   ==========================  ================================================
   view                        file
   ==========================  ================================================
   layout                      ``handoff/raglan_einj.gds``, ``handoff/raglan_einj.def``
   abstract                    ``handoff/raglan_einj.lef``
   timing                      ``handoff/raglan_einj_ss.lib``, ``handoff/raglan_einj_ff.lib``
   netlist                     ``handoff/raglan_einj.v`` (scan inserted)
   parasitics                  ``handoff/raglan_einj_ss.spef``, ``handoff/raglan_einj_ff.spef``
   constraints                 ``handoff/raglan_einj_func.sdc``, ``handoff/raglan_einj_shift.sdc``
   pin order                   ``handoff/raglan_einj_pin_order.tcl``
   ==========================  ================================================

The timing views are written in one session per corner, because with several
corners loaded the fast view takes the slow clock-to-output delays. They are
written from the functional constraints without ``set_driving_cell``, because
the timing model counts the clock port's driving cell into every arc. The
chip's own driver and wire to each pin are therefore timed at the chip.

The pin order view is written by ``flow/pin_order.tcl`` from the routed
database. It holds one ``place_pin`` command for each signal port, with its
layer, centre and size, which OpenROAD's pin placer reads (for example as the
``IO_CONSTRAINTS`` file of OpenROAD-flow-scripts). A comment on each line
gives the edge and the order along it, counted from the north end of the west
and east edges and from the west end of the north and south edges.

The views are checked by ``make check-views``. The layer check finds nothing
above M7 in the stream, the abstract or the DEF. A fresh OpenROAD session
reads the abstract and the DEF over the seven-metal technology LEF and the
kit's cell LEFs without a warning, and every DEF port has a pin in the
abstract. The abstract's pins equal the netlist's ports. A fresh ``sta``
session links the netlist with the kit's SS Liberty and the macros' views and
reads each SPEF without a warning, with every loaded net annotated. Each block
Liberty reads without a warning and has setup and hold arcs at every lane
input and a clock-to-output arc at every lane output, all from ``core_clk``.

2 Metal stack
=============

The block uses M1 to M7 only and has no shape above M7. Its power pins are the
M7 straps. The chip's M8 and M9 are removed on this part, so the chip feeds
the block through its bump and redistribution connections straight onto the
block's M7 straps.

3 Power feed
============

The static IR-drop budget of 3% per rail belongs entirely to this level. It
holds only if each rail is fed on the block's M7 straps at points no more
than 25 um apart in both directions, with the VSS points offset from the VDD
points by 12.5 um. The chip's bump map must provide these points. The points
used for sign-off are listed in ``signoff/feed_points.toml``.

4 Clocks and resets
===================

``core_clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to each
other. Each reset is asserted asynchronously and must be held low for at least
50 ns with both clocks running. In functional mode ``scan_en`` and
``test_mode`` are tied low and ``ring_node_id`` is a static strap.

5 Port timing
=============

The lane inputs are budgeted 450 ps outside the block and the lane outputs
450 ps, counted from the mean clock arrival at the port registers. The ring
ports are budgeted 4.0 ns in and out of the 10 ns ring period. The input and
output registers sit next to their pins, in lane order, so the chip's lane
routing from the gearboxes should keep each lane's 33 pins together at the
block edge.
