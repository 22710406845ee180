.. ===========================================================================
.. integration.rst : hand-off views and what the chip must provide
.. ===========================================================================

===============================
Raglan-EINJ integration notes
===============================

Raglan-EINJ is delivered as a hardened block for the tester ASIC, which
carries eight copies, one per 400GBASE-R port. Each copy sits between the
receive and transmit PMA gearboxes of its port and joins the tester's
register ring. The ports and registers are specified in the Raglan-EINJ
interface specification, and the structure in the Raglan-EINJ design
specification.

The figures in these notes are those of the r14 and r15 layouts, whose RTL
has per-way event queues. The slot table that replaces them (design
specification, section 7.2) changes the event engine's size, power and
clock loads, and its layout is not yet signed off, so the power, clock and
scan figures below are to be taken again from that layout. The ports, pins,
modes and constraints do not change.

1 Hand-off views
================

``make handoff`` builds the views from the routed database and writes them
to ``build/handoff/``. It runs every earlier stage of the flow that is out of
date, from the RTL on. The views are listed in Table 1.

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
Each output has one clock-to-output arc, the late one, so a hold check at
the chip on the east lanes must allow for outputs that arrive earlier than
their arcs. On the r14 layout at FF, with the functional constraints and
their 5% OCV, each lane output's early arrival lies up to 50.3 ps before
its late one (``out_data[289]``), as printed by ``make output-spread``
(``scripts/output_spread.tcl``).

The lane-port arcs of the r14 views are summarised in Table 2, as printed by
``scripts/liberty_arcs.py`` on ``build/handoff/raglan_einj_ss.lib`` and
``build/handoff/raglan_einj_ff.lib``. Each constraint is the larger of its
rise and fall values, and each clock-to-output delay is read at the 4 fF
load of the functional SDC. All arcs refer to the ``core_clk`` pin, so they
contain the clock insertion delay of section 5.

.. table:: Table 2. Lane-port arcs of the block Liberty (r14, ps)

   ===============  ================  ==================  ==================
   ports            arc               SS                  FF
   ===============  ================  ==================  ==================
   ``in_data``      setup             -175.4 to -48.3     -165.2 to -107.9
   ``in_data``      hold              164.8 to 266.8      154.0 to 202.7
   ``in_valid``     setup             -262.8 to -183.8    -178.6 to -146.7
   ``in_valid``     hold              240.1 to 315.3      174.9 to 207.1
   ``out_data``     clock-to-output   531.5 to 618.1      323.3 to 364.3
   ``out_valid``    clock-to-output   533.8 to 580.9      324.1 to 346.4
   ===============  ================  ==================  ==================

The constraint views are self-contained and source no other file. They are
written by ``flow/handoff_sdc.tcl`` from the routed database and the mode's
SDC, with the register that each port delay refers to resolved at the slow
corner and given by its clock pin's name.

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
reads each SPEF without a warning, with every loaded net annotated. Each
hand-off SDC is read on the same netlist without a warning and names no other
file. Each block Liberty reads without a warning and has setup and hold arcs
at every lane input and a clock-to-output arc at every lane output, all from
``core_clk``.

The slow corner is SS, 0.63 V and 100 C. The SRAM macros have a typical view
only, so their timing at both corners is an estimate.

2 Metal stack and routing over the block
========================================

The block uses M1 to M7 and has no shape above M7. The chip must route
nothing over the block on any layer from M1 to M7, and the abstract blocks
all of them over the whole outline. The chip has no M8 or M9 on this part,
and the block's signals and power grid share M1 to M7 over its whole area,
so no layer has room for wires that cross it. Chip wiring goes around the
block and reaches the lane pins on M4 and M6 at the west and east edges.

3 Power feed
============

The block's supply pins are its M7 straps. The chip must feed each rail on
these straps through its redistribution connections, at points every 25 um
in both directions, with each VSS point offset from the VDD points by
12.5 um in x and in y. That is 80 points per rail. The points are listed in
``signoff/raglan_einj.feed.toml``, and sign-off uses them as the supply
sources.

The static IR-drop budget of 3% per rail is spent entirely inside the
block, from the feed points to the cells. The chip must therefore deliver
the nominal supply at every feed point. With the workload's power, sign-off
reads a drop of 2.64% on VSS (18.5 mV) and 2.44% on VDD (17.1 mV) on the
r14 layout, at the west deskew register files.

4 Power
=======

Power is given in Table 3 for the functional mode at the typical corner,
with each figure's layout named in its source column. The workload figure
is sign-off's, from the bench's sustained run with the activity of a
simulation without cell delays, so glitch power is not included. The idle
figure is written by ``make idle-power`` (``scripts/idle_power.tcl``) with
both clocks running and every other input held, so that only the clock
tree, the clock pins and leakage draw power.

.. table:: Table 3. Power

   ========  ============================================================  ========  ===============
   state     activity                                                      power     source
   ========  ============================================================  ========  ===============
   workload  every lane at full rate, two-way injection on every codeword  158.6 mW  r14 sign-off
   idle      clocks running, no lane data, no ring frames, injection off   82.6 mW   r14 idle-power
   ========  ============================================================  ========  ===============

Of the workload figure, 100.4 mW is the 13 macros and 1.8 mW is leakage. The
macros have no power model of their own. Their workload share is the
specification's estimate (3 mW for each 128x64 register file, 4 mW for each
256x64 pattern bank and 2 mW for the 256x32 schedule table) added to what
the kit's stub Liberty gives. At idle they draw only what the stub Liberty
gives for a running clock (58.2 mW), because the specification gives no
idle estimate. Every power figure is therefore an estimate.

5 Clocks
========

The clocks are given in Table 4. They are asynchronous to each other. In
the shift mode both run at 100 MHz.

.. table:: Table 4. Clocks

   ============  =============  ==============================================================
   clock         frequency      drives
   ============  =============  ==============================================================
   ``core_clk``  1.0 GHz        the lanes, the event path, the registers and all 13 macros
   ``ring_clk``  100 MHz        ``ring_node`` and its synchronizers
   ============  =============  ==============================================================

The insertion delay from each clock pin to the register clock pins is given
in Table 5. It is measured on the r14 layout with extracted parasitics in
the functional mode (``build/flow/reports/6_final_func.txt``). The Liberty
views carry the same tree as minimum and maximum clock-tree-path arcs on
each clock pin.

.. table:: Table 5. Clock insertion delay (r14)

   ============  ======  ====================  ========  ========
   clock         corner  range (ps)            mean      spread
   ============  ======  ====================  ========  ========
   ``core_clk``  SS      391.8 to 475.0        415.3     83.1
   ``core_clk``  FF      241.7 to 292.6        261.9     51.0
   ``ring_clk``  SS      90.2 to 102.5         96.1      12.2
   ``ring_clk``  FF      53.8 to 66.3          59.9      12.5
   ============  ======  ====================  ========  ========

The worst hold slack inside the block is +0.6 ps at FF in both modes (r14
sign-off), after the 8 ps hold uncertainty of the specification. The r14
layout is not signed off, because setup at SS misses by 10.9 ps on three
internal paths. The block was timed with every input, the clock pins
included, driven by a BUFx2 cell. Flat timing at the chip, with the block's
netlist and SPEF read into the chip's, can read internal hold a few
picoseconds worse than the block alone, so a chip whose clock driver is
weaker than that cell must check the block's internal hold in flat timing.

6 Resets
========

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in each clock domain. Each must be held low for at
least 50 ns with both clocks running, which is derived in the design
specification, section 3. No request crosses to the core domain during
either reset, and the ring reset also holds the ring-to-core request
handshake on both sides. What each reset does alone is given in Table 6.

.. table:: Table 6. Resets

   ==============  ==============================================================================
   reset           alone
   ==============  ==============================================================================
   ``core_rst_n``  The lanes stop with ``out_valid`` low, every lane loses lock, the registers
                   and counters return to their reset values. Frames for this slice get the
                   IN_RESET status and change nothing. The ring keeps forwarding.
   ``ring_rst_n``  The ring output stops within two ``ring_clk`` cycles and arriving bytes are
                   lost. An open request is dropped unless the core domain has taken it. The
                   lanes, lock, alignment, injection and registers are not affected.
   ==============  ==============================================================================

The cases at the edges of a reset are specified in the interface
specification, section 4.3.

7 Port budgets
==============

The budgets outside the block are given in Table 7. They count from the mean
clock arrival at the block's port registers. Every input is assumed to be
driven by a ``BUFx2_ASAP7_75t_L`` and every output to drive 4 fF.

.. table:: Table 7. Port budgets

   =============================================  =====  ============  ==============  ===========
   ports                                          edge   clock         outside budget  mode
   =============================================  =====  ============  ==============  ===========
   ``in_data``, ``in_valid``                      west   ``core_clk``  450 ps input    func
   ``out_data``, ``out_valid``                    east   ``core_clk``  450 ps output   func
   ``ring_in_data``, ``ring_in_valid``            north  ``ring_clk``  4.0 ns input    func, shift
   ``ring_out_data``, ``ring_out_valid``          north  ``ring_clk``  4.0 ns output   func, shift
   ``scan_in[14:0]``, ``scan_en``, ``test_mode``  south  ``core_clk``  4.0 ns input    shift
   ``scan_out[14:0]``                             south  ``core_clk``  4.0 ns output   shift
   ``scan_in[15]``                                south  ``ring_clk``  4.0 ns input    shift
   ``scan_out[15]``                               south  ``ring_clk``  4.0 ns output   shift
   =============================================  =====  ============  ==============  ===========

In the shift mode the lane ports are timed at 4.0 ns as well. The resets
and ``ring_node_id`` have no budget outside the block. Inside it their paths
are bounded to 1.0 ns, as are the crossings between the clocks.

Each lane's 33 pins lie together, with lane 0 at the north end of both lane
edges and lane 15 at the south end, so every lane leaves at the height at
which it enters. The input and output registers sit next to their pins. In
the functional mode ``scan_en`` and ``test_mode`` are tied low and
``ring_node_id`` is a static strap.

8 Scan
======

The block has 16 scan chains, which shift while ``scan_en`` is high and
``test_mode`` is high. Both clocks run at 100 MHz in the shift mode.
The tester must change ``scan_en`` only while ``ring_clk`` is stopped, at
least 10 ns from any rising edge of ``ring_clk``, because ``scan_en`` is a
``core_clk`` input and also drives the scan enables of the ``ring_clk`` chain.
``test_mode`` bypasses the four reset synchronizers, whose flops are the
only ones outside the chains, and enables the ``scan_out`` ports, which are
held low while it is low. The chains are stitched in placement order, so
their lengths follow the layout. Table 8 gives them for the r14 layout.

.. table:: Table 8. Scan chains (r14)

   ==========  ==================  ==================  ============  ========
   chains      input               output              clock         flops
   ==========  ==================  ==================  ============  ========
   0 to 13     ``scan_in[n]``      ``scan_out[n]``     ``core_clk``  1,145
   14          ``scan_in[14]``     ``scan_out[14]``    ``core_clk``  1,144
   15          ``scan_in[15]``     ``scan_out[15]``    ``ring_clk``  178
   ==========  ==================  ==================  ============  ========

The ASAP7 scan flop has an inverting output only. A bit shifted in therefore
appears at ``scan_out[n]`` after as many shifts as the chain has flops,
inverted when that number is odd.

9 Register ring
===============

The eight slices form one daisy chain. ``ring_out_data`` and
``ring_out_valid`` of each slice drive ``ring_in_data`` and
``ring_in_valid`` of the next. The first slice takes the ring from the rest
of the tester and the last slice returns it. Every slice takes the same ``ring_clk``, because the hop between two
slices is a synchronous path, which the chip closes on the Liberty views of
both. ``ring_node_id`` gives each slice its own number from 0 to 7 and must
be stable while ``ring_rst_n`` is deasserted. A slice acts only on frames
whose node field equals its number and forwards every frame 12 ``ring_clk``
cycles after it arrived, so the eight slices add 96 ring cycles to the trip
around the ring. The frame format is given in the interface specification,
section 4.1.
