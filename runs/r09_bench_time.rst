.. ===========================================================================
.. r09_bench_time.rst : bench run time, its cuts and restored checks
.. ===========================================================================

=====================================
r09: bench run time and its sign-off
=====================================

The ten bench runs took 68 s together in the r08 sign-off, against the 40 s
that the function rules ask for, because gate simulation and the mutants
repeat them. A profile of the workload run put 88% of the time in the
evaluation of the RTL, so the time follows the core cycles simulated, at
85 to 115 us a cycle. The cycles went to register-ring frames: 3,830 frames
in all, most of them one at a time, at about 21 ring cycles (210 core
cycles) each, although the node takes a frame every nine ring cycles.

Cause and fix
=============

Read-backs, table reads, counter reads and table loads now queue their
frames back to back and wait for the last, so each frame costs nine ring
cycles. A frame's status and data are still checked against the model when
it leaves. Where the bench waited on nothing but the ring, the data path
is paused (the lane-map and dense-pattern loads, the ring-reset
read-backs), which also makes each cycle cheaper.

Four cuts remove checks that repeat others, and each keeps a run that still
covers the point:

- After a reset swept over an access, every register that an access can
  write (8) is read back at every point, and all 18 registers at the
  cycles that open each phase of the access (3, 9, 11, 15 and 19). No
  access can write a read-only register.
- The four-way dense pattern of the lane map covers the first 68 lane
  symbols of a codeword, which holds every bit offset of a symbol in a word
  many times over.
- The races sweeps span eight cycles either side of the transition that
  they look for (-6 and -5), and still fail if they do not cross it or go
  back.
- ``stop_injection`` waits for the stop to end, plus 16 cycles, instead of
  300 cycles.

Results
=======

Each run is listed in Table 1, measured one after another on the same
machine with the r08 bench binary (before) and the new one (after), both
built with the sign-off's Verilator options.

.. table:: Table 1. Bench runs before and after

   ============  ==============  ==============  ============  ============
   run           cycles before   cycles after    s before      s after
   ============  ==============  ==============  ============  ============
   workload      13,803          10,943          1.16          1.19
   skew          13,623          12,263          1.49          1.18
   relock        125,113         85,293          10.93         7.94
   interleave    52,373          42,213          4.27          3.26
   offsets       31,703          32,783          2.11          2.49
   stop          36,363          34,843          3.63          2.92
   core_reset    215,473         96,593          19.60         8.03
   ring_reset    178,623         74,153          13.95         5.69
   registers     48,073          27,623          4.14          2.93
   races         45,323          27,043          4.27          2.42
   total         760,470         443,750         65.6          38.1
   ============  ==============  ==============  ============  ============

The offsets run grew by its new case of events due in a cutting AM word,
and registers gained the pattern-bank row check. The machine was shared,
so a run's time moved by up to 30% between repeats. The sign-off run on
this bench (``--only lock,design,bench,coverage,mutants``) gave the lines
below and no longer notes that the runs are over 40 s. The mutant draw is
the same as in r08. Every mutant caught then is still caught, and the
pattern-bank enable mutant (94), a survivor in r08, is now caught by
``registers``. Coverage is unchanged.

::

   PASS  bench        14 of 14 items passed, 514 s
   PASS  coverage     3 of 3 items passed, 533 s
   PASS  mutants      2 of 2 items passed, 788 s
           note: survivor 13 (all): rtl/codeword_tracker.sv:63: bit 0 of a constant inverted in 'offset[2] <= 4'd1'
   lines     99.724 % (at least 90), 1444 of 1448 covered
   branches  99.399 % (at least 90), 496 of 499 covered
   all       96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control   100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

What is open
============

The total is close to the 40 s guideline, and a busy machine can take it
over. The remaining time is mostly the reset sweeps (two runs of 40 points)
and the 32 lane-map rounds of ``relock``, which each need a lock, an
alignment and an injection start of about 850 words.

Checks restored
===============

Four of the cuts above lost checks, which the function rules do not allow,
so they are undone in ``tb/raglan_einj_tb.sv``:

- Every point of both reset sweeps reads back all 18 registers again, as
  the reset test of the design review asks. The 18 reads go out in one
  burst, nine ring cycles apart.
- The four-way dense pattern of ``relock`` covers the whole codeword
  (136 lane symbols) again.
- The races sweeps span -24 to 8 (APPLIED) and -16 to 8 (ERRORS) again,
  with 70 events counted before each point. Their cycles outside the
  transition were not shown to add no check, so the span is restored.
- ``stop_injection`` waits a fixed 300 cycles again. The output words of
  those cycles are compared with the model, so the shorter wait dropped
  compared words after each stop.

The burst frames, the paused data path for table loads and the lane-map
writes made while the lanes lock are kept.

Table 2 gives the runs of the restored bench, all of which pass. They were
measured one after another on a loaded machine, where the workload run
took 3.89 s against 1.19 s in Table 1, so the seconds are not comparable
with Table 1. The cycles are.

.. table:: Table 2. Restored bench runs

   ============  ==============  ============
   run           cycles          s (loaded)
   ============  ==============  ============
   workload      10,943          3.89
   skew          12,263          4.08
   relock        97,813          29.70
   interleave    44,243          14.29
   offsets       34,943          9.92
   stop          35,093          10.92
   core_reset    120,303         37.82
   ring_reset    101,153         29.09
   registers     27,623          7.77
   races         43,233          12.61
   total         527,610         160.1
   ============  ==============  ============

Bench time in the three versions is summarised in Table 3. The restored
figure is scaled from the cut version by its cycles (527,610 against
443,750), because no run on an idle machine was made.

.. table:: Table 3. Bench time

   =====================  ============
   version                s
   =====================  ============
   before (r08 bench)     65.6
   cut                    38.1
   restored               45.3 (estimated), 160.1 measured on a loaded machine
   =====================  ============

Misses and open items
=====================

- The restored bench takes about 45 s, over the 40 s that the function
  rules ask for.
- The sign-off run (``--only lock,design,bench,coverage,mutants``) was not
  repeated on the restored bench, so its mutant and coverage figures are
  not confirmed. It is expected to catch at least as many mutants as the
  cut bench, since only checks were added back, but that is unchecked.
- The ring reset sweep still pauses the lanes during its read-back, as in
  the cut version. Whether that loses a data-path check was not reviewed.

Mutant 25 after the restore
===========================

The sign-off mutants check on the restored bench (default seed) reported a
survivor that r08 and the cut bench had caught in ``relock``:

::

   survivor 25 (all): rtl/deskew_pair.sv:288: bit 14 of 'window[k]' stuck at 0,
   in the logic of gen_pair[1].u_deskew_pair.lane[1].stage4_next

In the mutated netlist the read is ``window[3]`` of west lane 3, so only
words that lane 3 releases at lead 4 lose bit 14. On the cut bench the
only lane-map round that reached it was round 8, in which lane 3 is set
four words ahead of the last lane (lane 11 on the east side, xor 00004000).
The rounds set the leads in words, but each lane drops one word in every six
at a random place, so the lead in the cycle of a release moves by a word
around the set value. The restored stop wait and table load most likely
change how far each lane's idle-word stream has run when the rounds begin,
and round 8 no longer puts lane 3 at lead 4 in a release cycle.

``relock`` now ends with three short lane-map rounds in which every lane
but the last one leads by three, four or five words, each lane taking each
lead once. Words released from the deep window positions are then checked
on every lane, whatever the idle words do. The first 32 rounds are
unchanged.

With mutant 25 applied (the sign-off's mutated bench of this version),
``relock`` passes all 32 original rounds and fails in the second short
round, in which lane 3 leads by three words:

::

   [relock] 99573: model: aligned, lead 7 words
   BENCH FAIL: [relock] core cycle 99609, ring cycle 9960: released word 24
     (last lane presented at cycle 99601, latency 8): lane 4 881d3509,
     expected 881d7509 (xor 00004000);
   BENCH FAIL: [relock] stopped after 12 errors

Without the mutant every run passes. The three rounds add 4,170 cycles to
``relock`` (97,813 to 101,983), about 0.35 s at the 12 us/s that the run
reached in the sign-off, or under 1% of the bench. The sign-off run on this
version (``--only design,bench,coverage,mutants``, default seed, same draw)
still reports 41 s for all runs, over the 40 s guideline as before. Mutant
25 is caught by ``relock``, and only mutant 13, which the tracker proof
shows to be unobservable, survives.

::

   PASS  design       14 of 14 items passed, 29 s
   PASS  bench        14 of 14 items passed, 560 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 600 s
   PASS  mutants      2 of 2 items passed, 917 s
           note: survivor 13 (all): rtl/codeword_tracker.sv:63: bit 0 of a constant inverted in 'offset[2] <= 4'd1'
   lines     99.724 % (at least 90), 1444 of 1448 covered
   branches  99.399 % (at least 90), 496 of 499 covered
   all       96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control   100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Gate simulation was not repeated on this version, and the lock group was
left out of the run. Only lane 3 at lead 4 was checked against a mutant.
The other lanes are expected to see the deep window in the same rounds but
have no mutant drawn there.
