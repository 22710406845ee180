.. ===========================================================================
.. r06_placement_repair.rst : placement-stage repair and two ECO rounds
.. ===========================================================================

==================================================
r06: placement-stage repair and two ECO rounds
==================================================

This run took the reworked event path (queues of 16 and 32 per way, bank
ports registered beside the banks, RTL of commit ``84d4223``) from synthesis
to the final database. Two flow changes were tried in it. The detailed
placement stage now runs ``repair_timing -setup`` on ideal clocks after
``repair_design``, and the routed ECO runs a functional round and then a
shift-mode hold round, each on its own extraction. Eight threads were used.

.. table:: Table 1. Figures by stage

   ==============  ===========  ===========  ===========  =============
   stage           WNS (SS)     TNS (SS)     hold (FF)    cells
   ==============  ===========  ===========  ===========  =============
   placement       -8.7 ps      -0.05 ns     +11.1 ps     111,791
   after repair    +0.9 ps      0            -16.9 ps     -
   global route    -3.1 ps      -0.006 ns    +7.9 ps      -
   before ECO      -27.3 ps     -0.08 ns     -4.6 ps      -
   final           -24.0 ps     -0.06 ns     -19.8 ps     122,086
   ==============  ===========  ===========  ===========  =============

Placement-stage repair brought the placed slack from -830.2 ps (TNS
-903 ns, 2,648 failing endpoints) to -8.7 ps within the 149 s of the
detailed placement stage, mostly by swapping 675 cells to a faster
threshold flavour. Global
routing found no overflow (M2 44%, M3 40%, M6 6%, M7 3%) and detailed
routing ended with no violation.

The final hold misses were new after the functional ECO round, which had
reported +8.0 ps at the end of its own hold repair::

   u_reg_bank/am_period[19]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)  246.37  226.57  -19.81 (VIOLATED)
   u_event_engine/u_queue/entry_value[0][214]$_DFFE_PP_/SI        249.42  233.73  -15.69 (VIOLATED)

Each is a scan link from a register on the free tree into one behind a clock
gate, where the capture clock arrives about 40 ps later. The round had first
inserted 107 slew buffers on 57 nets with a 10% margin, after which OpenSTA
warned that it had no parasitics for the new nets (EST-0027) and timed them
on wire-load estimates, so its hold repair missed by up to 28 ps. The shift
round does not see these links, because OpenSTA passes no clock edge through
a clock gate whose test enable is held at 1.

The ECO now keeps a slew and capacitance margin of 3% and a hold margin of
20 ps in the functional round and 15 ps in the shift round. The run's own
checks and the sign-off run were not made on it, since the event-path RTL
changed again (r07) while it was routing.
