Release 1.3
===========

Release 1.3 of Placitas-XTC is commit 0e558fd. It is release 1.2 with the
functional ECO that counts a set FIFO overflow as a lost frame
(runs/eco-2.rst). Its layouts and sign-off were built and judged from a clean
clone of that commit (``git clone``, ``build/`` an empty folder), placed
beside the folder that holds the locked limits, on this machine, with:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release THREADS=8
   make eco-bench12
   make handoff THREADS=4
   make handoff-check THREADS=4

``make signoff`` built release 1.2 from its own RTL and scripts, applied the
ECO to its routed partition, signed off both ECO configurations with the
release bars and ran the project's own checks on the ECO'd layouts. The
commits after 0e558fd change only documents and run records. Release 1.2
stays commit e8a87d8 (runs/release-1.2.rst).

Verdicts
--------

============================== =========================================== ==================
Step                           Verdict                                     Time (UTC)
============================== =========================================== ==================
start                          -                                           05:25:43
partition ECO, --release       SIGNOFF PASS xtc_partition_eco, 29 passed,  05:43:32
                               lock and record compared
top ECO, --release             SIGNOFF PASS placitas_xtc_eco, 31 passed,   06:42:06
                               lock, levels and record compared
own checks                     partition 8, top 3, flat 6 checks PASS;     06:54:19
                               scan shift 4 and 19 chains; four-state 2
                               of 2 on the patched RTL
``make signoff`` as a whole    exit 0, 88 min 36 s                         06:54:19
``make eco-bench12``           release 1.2's RTL fails realign on the      06:06:02, beside
                               overflow checks, the other 11 runs pass     the top's run
``make handoff``               exit 0, 75 s; constraints and abstract      06:57:51
                               checks PASS
``make handoff-check``         exit 0, 106 s; all 8 figures equal          06:59:37
                               sign-off
============================== =========================================== ==================

The lock check found both locked limits files unchanged at each level. The
record check compared 20 figures at each level with runs/signoff.csv and
passed. The [frozen] tables held (7 and 24 items) and every goal was met:
at the partition 10 cells added (goal 18), 5 removed (5), none resized or
moved, 31 nets rerouted (44); at the top all five ECO figures are zero. The
levels check read the partition's release run, on the same GDS and RTL.

The final DEFs of both levels are byte-identical to those of the working
build: release 1.2's partition and top (md5 c435fc23 and 47780892) and the
ECO'd partition (6105ed8b), and the ECO'd top is release 1.2's top DEF.

``make eco-bench12`` gave, from the clean clone, the failing lines of
runs/eco-2.rst unchanged (bench 19 of 20 items, realign failing on the
overflow pixels, pairing, frames lost and late passes).

Figures against the README
--------------------------

=============================== ================== ==========================
Figure                          README (runs)      Release run
=============================== ================== ==========================
Throughput, window              62.5 Mpixel/s      62.5 (both levels)
Throughput, whole run           58.5 Mpixel/s      58.53
Partition setup, worst corner   +30.2 ps           +30.2 ps (setup_slack_ns)
Partition hold                  +10.0 ps           +10.0 ps
Partition power                 7.47 mW            7.4652 mW
Top setup, worst corner         +33.4 ps           +33.4 ps
Top hold                        +11.9 ps           +11.9 ps
Top power                       90.8 mW            90.798 mW
Cells after synthesis           15,475 / 25,079    15,475 / 25,079
Flat timing                     +38.2 / +11.0 ps   +38.2 / +11.0 ps (func)
Chain 0 of each partition       1,729              1,729 (scan shift)
=============================== ================== ==========================

Read-back of the hand-off views of the ECO'd design against the release
run's sign-off report:

.. code-block:: text

   mode   corner check   read-back   sign-off    diff  result (ps)
   func   FF     hold        11.92      11.92   -0.00  pass
   func   FF     setup       41.41      41.41   -0.00  pass
   func   SS     hold        37.20      37.20   -0.00  pass
   func   SS     setup       33.44      33.44   +0.00  pass
   shift  FF     hold        11.92      11.92   -0.00  pass
   shift  FF     setup      466.22     466.22   -0.00  pass
   shift  SS     hold        37.20      37.20   -0.00  pass
   shift  SS     setup      422.41     422.41   +0.00  pass
   PASS read-back: all 8 figures within 2.0 ps of sign-off

Times
-----

The twelve bench runs took 35.9 s together in the sign-off bench, inside its
40 s (runs/eco-2.rst). Every gate-level run passed inside its time-out at
both levels (gatesim, 24 of 24 items each). CI on a fresh clone of 3fb000a
with an empty HOME passed 8 of 8 steps in 10 min 11 s, of which the bench,
coverage and mutants on the patched RTL took 490 s.

Not checked
-----------

- The merged GDS files of the clone and the working build were not compared
  byte for byte; sign-off's drc, lvs and levels checks read the clone's.
- The read-back covers SS and FF only. No chip-level timer has read the
  hand-off constraints.
- The drop rests on the assumed bump map of doc/integration.rst.

Excerpt
-------

The top's release run (verdict lines, notes left out):

.. code-block:: text

   signoff run signoff/placitas_xtc_eco.toml --release -j 4
   signoff 1.6d: placitas_xtc_eco (block, asap7); logs in build/signoff/placitas_xtc_eco
   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 48 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 95 s
   PASS  design       14 of 14 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  frozen       24 of 24 items passed, 200 s
   PASS  placement    4 of 4 items passed, 209 s
   PASS  grid         7 of 7 items passed, 336 s
   PASS  lvs          7 of 7 items passed, 382 s
   PASS  coverage     6 of 6 items passed, 394 s
   PASS  parasitics   3 of 3 items passed, 513 s
   PASS  electrical   13 of 13 items passed, 513 s
   PASS  slack        36 of 36 items passed, 514 s
   PASS  corners      11 of 11 items passed, 514 s
   PASS  rtl          6 of 6 items passed, 591 s
   PASS  bench        20 of 20 items passed, 736 s
   PASS  power        8 of 8 items passed, 944 s
   PASS  macros       11 of 11 items passed, 997 s
   PASS  constrained  19 of 19 items passed, 1045 s
   PASS  clocks       16 of 16 items passed, 1045 s
   PASS  exceptions   3 of 3 items passed, 1045 s
   PASS  sdc          25 of 25 items passed, 1046 s
   PASS  ir           2 of 2 items passed, 1219 s
   PASS  crossings    9 of 9 items passed, 1247 s
   PASS  routing      5 of 5 items passed, 1323 s
   PASS  gatesim      24 of 24 items passed, 1808 s
   PASS  drc          3 of 3 items passed, 2407 s
   PASS  mutants      2 of 2 items passed, 2506 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_window_from_ns=1.0994e+05 bench_window_to_ns=1.1301e+05 bench_beam_mpixel_per_s=62.5 bench_run_beam_mpixel_per_s=58.53 bench_older_write_ns=2099.5 synth_cells=25079 die_area_um2=62926 core_area_um2=61817 cell_area_um2=5543.1 wire_length_um=9.2416e+05 power_mw=90.798 period_ns=0.8889 setup_slack_ns=0.033435 hold_slack_ns=0.011924 timed_endpoints=24760 exceptions=16 excepted_endpoints=668 max_delays_ns=33.667
   SIGNOFF PASS placitas_xtc_eco: 31 passed; not applicable: antenna, rebuilt, faults
