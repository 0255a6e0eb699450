Release 1.2
===========

Release 1.2 of Placitas-XTC is commit e8a87d8. Its layouts and sign-off were
built and judged from a clean clone of that commit (``git clone``,
``build/`` an empty folder), placed beside the folder that holds the
locked limits, on this machine, with:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release THREADS=8
   make handoff THREADS=4
   make handoff-check THREADS=4

The commits after e8a87d8 change only documents and run records: ``git diff
--stat e8a87d8`` lists no file under rtl/, tb/, tests/, constraints/,
tools/, flow/, signoff/ or designs/, and no Makefile. Release 1.1 stays
commit 7f02c77 (runs/release-1.1.rst) and release 1.0 commit d314939
(runs/release-1.0.rst).

Verdicts
--------

============================== =========================================== ==================
Step                           Verdict                                     Time (UTC)
============================== =========================================== ==================
start                          -                                           01:33:34
partition, --release           SIGNOFF PASS xtc_partition, 28 passed,      01:48:35
                               lock compared
top, --release                 SIGNOFF PASS placitas_xtc, 30 passed, lock  02:38:35
                               and levels compared
own checks                     partition 8, top 3, flat 6 checks PASS;     02:50:46
                               scan shift 4 and 19 chains; four-state 2
                               of 2
``make signoff`` as a whole    exit 0, 77 min 12 s                         02:50:46
``make handoff``               exit 0, 69 s; constraints and abstract      02:51:55
                               checks PASS
``make handoff-check``         exit 0, 104 s; all 8 figures equal          02:53:39
                               sign-off; no unclocked register and every
                               scan flop in its mode, in both modes
============================== =========================================== ==================

The lock check passed at both levels: the locked limits were found and
compared, which release 1.1's clone could not do. The record check compared
20 figures at each level with runs/signoff.csv and passed. The final DEFs of
both levels are byte-identical to the working layouts of partition-route-5
and top-route-8 (md5 c435fc23 and 47780892).

Read-back of the hand-off views against the release run's sign-off report,
with the shift constraints read as written:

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

   Scan flops with SE not at 1, mode shift: 0 of 4690
   Unclocked registers, mode shift: 0 of 4706

Figures against the README
--------------------------

=============================== ================== ==========================
Figure                          README (runs)      Release run
=============================== ================== ==========================
Throughput, window              62.5 Mpixel/s      62.5 (both levels)
Throughput, whole run           58.5 Mpixel/s      58.53
Partition setup, worst corner   +30.2 ps           +30.2 ps (setup_slack_ns)
Partition hold                  +10.0 ps           +10.0 ps
Partition power                 7.46 mW            7.4642 mW
Partition drop                  0.062%             0.0623%
Top setup, worst corner         +33.4 ps           +33.4 ps
Top hold                        +11.9 ps           +11.9 ps
Top power                       90.8 mW            90.794 mW
Top drop                        1.42%              1.4219%
Top cell area                   5,543.1 um2        5,543.1 um2
Cells after synthesis           14,868 / 25,079    14,868 / 25,079
Flat timing                     +38.2 / +11.0 ps   +38.2 / +11.0 ps (func)
Flat skew, bank group           36.2 ps, -103.7    36.2 ps, -103.7 to
                                to -105.9 ps       -105.9 ps
=============================== ================== ==========================

The own checks' record is runs/checks-placitas_xtc-4.txt.

Times
-----

The twelve bench runs took 31.9 s together in the sign-off bench (25.8 s
before the workload changed, runs/bench-4.rst), inside its 40 s. Every
gate-level run passed inside its time-out at both levels (gatesim, 24 of 24
items each). CI on a fresh clone of 9da8475 with an empty HOME passed 8 of
8 steps in 8 min 28 s, of which the bench, coverage and mutants took
397 s.

Not checked
-----------

- The read-back covers SS and FF only; TT views were written but not read
  back. No chip-level timer has read the hand-off constraints.
- The drop rests on the assumed bump map of doc/integration.rst.

Excerpt
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 10 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    6 of 6 items passed, 14 s
   PASS  grid         7 of 7 items passed, 17 s
   PASS  design       14 of 14 items passed, 30 s
   PASS  crossings    11 of 11 items passed, 45 s
   PASS  equiv        5 of 5 items passed, 46 s
   PASS  parasitics   3 of 3 items passed, 47 s
   PASS  electrical   13 of 13 items passed, 48 s
   PASS  slack        30 of 30 items passed, 48 s
   PASS  corners      11 of 11 items passed, 51 s
   PASS  lvs          7 of 7 items passed, 58 s
   PASS  clocks       16 of 16 items passed, 181 s
   PASS  constrained  19 of 19 items passed, 181 s
   PASS  exceptions   3 of 3 items passed, 181 s
   PASS  sdc          21 of 21 items passed, 182 s
   PASS  routing      5 of 5 items passed, 224 s
   PASS  rtl          5 of 5 items passed, 301 s
   PASS  bench        16 of 16 items passed, 306 s
   PASS  coverage     3 of 3 items passed, 488 s
   PASS  power        4 of 4 items passed, 562 s
   PASS  drc          3 of 3 items passed, 574 s
   PASS  ir           2 of 2 items passed, 632 s
   PASS  gatesim      24 of 24 items passed, 739 s
   PASS  mutants      2 of 2 items passed, 819 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_window_from_ns=1.0994e+05 bench_window_to_ns=1.1301e+05 bench_beam_mpixel_per_s=62.5 bench_run_beam_mpixel_per_s=58.53 bench_older_write_ns=2099.5 synth_cells=14868 die_area_um2=4725.5 
   SIGNOFF PASS xtc_partition: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  design       14 of 14 items passed, 34 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 61 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  crossings    9 of 9 items passed, 91 s
   PASS  rtl          6 of 6 items passed, 207 s
   PASS  grid         7 of 7 items passed, 240 s
   PASS  lvs          7 of 7 items passed, 288 s
   PASS  parasitics   3 of 3 items passed, 343 s
   PASS  electrical   13 of 13 items passed, 343 s
   PASS  slack        36 of 36 items passed, 343 s
   PASS  corners      11 of 11 items passed, 343 s
   PASS  macros       11 of 11 items passed, 504 s
   PASS  coverage     6 of 6 items passed, 562 s
   PASS  power        8 of 8 items passed, 784 s
   PASS  bench        20 of 20 items passed, 819 s
   PASS  constrained  19 of 19 items passed, 876 s
   PASS  clocks       16 of 16 items passed, 876 s
   PASS  exceptions   3 of 3 items passed, 876 s
   PASS  sdc          25 of 25 items passed, 877 s
   PASS  ir           2 of 2 items passed, 1059 s
   PASS  routing      5 of 5 items passed, 1172 s
   PASS  gatesim      24 of 24 items passed, 1689 s
   PASS  drc          3 of 3 items passed, 2128 s
   PASS  mutants      2 of 2 items passed, 2218 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_window_from_ns=1.0994e+05 bench_window_to_ns=1.1301e+05 bench_beam_mpixel_per_s=62.5 bench_run_beam_mpixel_per_s=58.53 bench_older_write_ns=2099.5 synth_cells=25079 die_area_um2=62926 c
   SIGNOFF PASS placitas_xtc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
