.. ===========================================================================
.. r11_clean_run.rst : full run from a clean checkout and its sign-off
.. ===========================================================================

=====================================================
r11: full run from a clean checkout and its sign-off
=====================================================

Run r11 built the frozen RTL from synthesis to the routed GDS and the
hand-off views with ``make signoff THREADS=12 SIGNOFF_ARGS="--record
--release"`` in a clean clone of commit ``44f8338``, with ``build/`` linked
to an empty folder. It is the first full run with the 0.64 um M7 straps of
commit ``a4424df`` and the first with the tree fix of section 1. Every
layout stage and own check ended, in 2 h 37 min, and the sign-off command
then stopped at once with ``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``, since a release run may
not write the record. Two runs were then started by hand on that build,
side by side, each from its own clean clone of ``44f8338``:

* the sign-off run, ``signoff run signoff/raglan_einj.toml -j 6 --record
  --out build/signoff/plain``, which took 5,203 s and wrote
  ``runs/signoff.csv``;
* a release run, ``signoff run signoff/raglan_einj.toml -j 8 --release
  --out build/signoff/release``, stopped by hand after 72 minutes, once its
  slack check had failed on the same endpoint as the sign-off run (section
  4), since an open item fails a release.

1 Clock slew at one register
============================

r10 failed the clocks check at one pin, 63.8 ps at TT against 60 ps, at
``gen_pair[7].u_deskew_pair/landing_parity``. In r10's database that
register hangs on ``clknet_5_0__leaf_core_clk_regs``, a trunk net of the
register tree whose 14 loads are 11 tree buffers, one macro clock buffer,
the register and the net's own driver, with its loads spread from x = 3.6
to 119 um. The register therefore saw the trunk's slew. The macro clock
buffer was on the same net because ``flow/cts.tcl`` took any buffer net
that reaches a register to be a leaf.

``flow/cts.tcl`` now puts a leaf buffer (``BUFx12f``) beside every
register that sits on a net feeding two or more tree buffers, right after
the tree is built. On r10's placed database the same stage found exactly
that net, and the macro clock buffer moved to a real leaf. The tree
figures of the stage are compared in Table 1.

.. table:: Table 1. Tree stage on r10's placement, before and after

   ====================  ==================  ==================
   figure                r10                 with the fix (r11)
   ====================  ==================  ==================
   core_clk spread, SS   71.5 ps             69.8 ps
   core_clk spread, FF   65.2 ps             48.6 ps
   hold WNS, SS          -459.3 ps           -441.9 ps
   setup WNS, SS         -190.6 ps           -190.6 ps
   ====================  ==================  ==================

2 Stages
========

Global placement gave the same placement as r10 (the balancing pass of the
tree stage found the free registers at 380.4 ps in both), since the grid
change does not reach the placer. The stage figures are listed in Table 2,
at SS in the functional mode for setup and at FF for hold. Each time is the
stage's wall time on twelve threads.

.. table:: Table 2. Figures by stage

   ==================  ===========  ===========  ===========  ===========  ==============
   stage               WNS (SS)     TNS (SS)     hold (FF)    cells        time
   ==================  ===========  ===========  ===========  ===========  ==============
   global placement    -            -            -            -            706 s
   tree                -190.6 ps    -29.8 ns     -303.1 ps    140,029      256 s
   tree repair (func)  -3.2 ps      -0.005 ns    +2.1 ps      147,063      477 s
   global route        +0.4 ps      0            +7.7 ps      147,903      494 s
   detailed route      +10.5 ps     0            -16.2 ps     147,903      1,890 s
   ECO 1 (func)        +10.7 ps     0            +7.4 ps      148,707      414 + 1,318 s
   ECO 2 (shift)       -            -            +3.0 ps      148,707      267 + 13 s
   ECO 3 (close)       +10.7 ps     0            +7.4 ps      148,710      344 + 619 s
   ==================  ===========  ===========  ===========  ===========  ==============

The ECO rows give the figures read on the next extraction. The shift row
is the shift mode's hold. Routing found no setup miss, so no round repaired
setup. The first round buffered 2 nets for slew and 802 for hold. Its own
estimate read +8.0 ps at FF and the next extraction +7.4 ps, within the 5 ps
that the project accepts (r10: 6.8 ps apart). The closing round buffered 4
nets for slew and found no hold miss.

The first round's ECO route stopped with ``DRT-1231`` (``.../lane[0].
buffer[0].row[60]/SE`` without an access point), as in r07. The retry with
the named cell's and its row neighbours' nets released routed with 0
violations and cost 649 s. The cause is still not found.

3 Own checks
============

``make`` ran the project's own checks on the routed layout, and all passed:
scan shift (16 of 16 chains, 1,202 cycles), layers (nothing above M7 in the
GDS, LEF and DEF), straps (M6 15.5%, M7 19.4%), SLVT (1.3% of 148,710
cells), utilization (45.6% at the floorplan against 46%, 47.1% placed,
50.0% routed), reset state, and the view checks (LEF and DEF read, both
SPEFs annotated, both Liberty views with arcs at every lane port, both SDCs
read, 1,115 LEF pins equal to the ports).

4 Sign-off
==========

The sign-off run ended ``SIGNOFF FAIL raglan_einj (not signed off): 27
passed; failed: slack``, with frozen, antenna, rebuilt, levels, faults and
record not applicable. Both r10 misses are closed: DRC passes (0 markers
outside the 17 rules that stock blocks break too, 110 of 546 windows), and
the worst clock-pin slew is 38.8 ps at TT, against 63.8 ps in r10. The
verdicts and figures are listed in Table 3.

.. table:: Table 3. Sign-off verdicts of r11

   ===========  ======  ==================================================
   check        result  figures and notes
   ===========  ======  ==================================================
   lock         PASS
   size         PASS    128,928 logic cells of the 285,000 planned
   structure    PASS
   design       PASS
   equiv        PASS
   bench        PASS    512 Gb/s, latency 8 cycles, 10,943 cycles
   coverage     PASS    lines 99.7%, branches 99.4%
   gatesim      PASS
   mutants      PASS    29 of 30 and 20 of 20; survivor 13, the tracker
                        constant that ``make prove-tracker`` shows to be
                        unobservable
   placement    PASS
   crossings    PASS
   rtl          PASS
   grid         PASS
   drc          PASS    0 markers judged
   lvs          PASS
   power        PASS    158.2 mW at TT on the workload, 100.4 mW of it
                        the macros
   ir           PASS    VSS 2.63% (18.4 mV), VDD 2.42% (17.0 mV)
   electrical   PASS    worst slew 290 ps at SS against 320 ps
   parasitics   PASS
   slack        FAIL    hold -1.4 ps at FF in the shift mode, scan_in[0]
                        to ``gen_lane[15].u_lane_lock/s1_data[25]`` SI,
                        1 of 35,520 endpoints
   corners      PASS
   exceptions   PASS
   constrained  PASS
   clocks       PASS    clock slew 38.8 ps at TT; port skew 23.2 ps
   sdc          PASS
   macros       PASS
   routing      PASS    1,023,472 um of wire, 0 violations
   goals        PASS    512 Gb/s, 8 cycles, die 53,078 um2
   record       N/A     16 figures written to ``runs/signoff.csv``
   ===========  ======  ==================================================

The worst slacks by mode and corner are given in Table 4.

.. table:: Table 4. Worst slack by mode and corner in r11's sign-off (ps)

   =====  ======  ======  ======  ======  ======  ======
   mode   SS su   SS ho   TT su   TT ho   FF su   FF ho
   =====  ======  ======  ======  ======  ======  ======
   func   +10.7   +18.7   +255.4  +12.6   +334.4  +7.4
   shift  +501.2  +18.7   +652.5  +12.6   +734.7  -1.4
   =====  ======  ======  ======  ======  ======  ======

5 The hold miss
===============

The project's final timing had read the shift mode's hold at FF as +2.8 ps
with both corners loaded, and a session with the FF views alone read the
same endpoint at +2.7 ps. The data path is the same to the picosecond in
both tools (1.0, 41.8, 18.1 and 8.7 ps through ``hold28266`` and
``input20173``), and the capture clock arrives at 270.6 ps in both. The
difference is the port reference. Both tools refer the input delay to the
register nearest the mean clock arrival (``at_mean_arrival``), each on its
own extraction. Sign-off took ``u_event_engine/u_select/plan_remain[2][1]``
with an early arrival of 212.9 ps, and the flow a register at 216.9 ps, so
sign-off read 4.0 ps less slack. The functional mode read +7.4 ps in both.

The ECO rounds repair hold only where the flow sees a miss, so nothing
repaired the scan input. Commit ``a0aaac9`` adds a last round,
``flow/eco_hold.tcl``, that loads the FF views alone in the shift mode, and
commit ``b803d1a`` makes it repair hold to 10 ps wherever the worst slack is
under a 5 ps guard for that difference (the first version, which acted on
misses alone, found none). The round and the sign-off run that followed are
recorded in ``r12_release.rst``.

6 Not checked
=============

The release run was stopped before its other checks reported, so the
release bars were not judged on r11. CI was not run on ``44f8338``; its
changes since ``457669e`` (last CI pass) are in the tree stage and the
pending list, which CI's flow part, ending at placement, does not reach.
