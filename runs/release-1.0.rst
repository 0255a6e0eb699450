Release 1.0
===========

Release 1.0 of Placitas-XTC is commit d314939. It was built and judged from a
clean checkout of that commit (``git clone``, then ``build/`` linked to an
empty folder), on this machine, with:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release THREADS=8
   make handoff THREADS=4

``make signoff`` builds both levels from the RTL to GDS and views, runs the
sign-off command on the partition and then on the top, each with
``--release`` (nothing may be open), and then the project's own checks.
``make handoff`` then writes the hand-off folder from the final layouts.
Later commits change documents and run records only (``git diff --stat
d314939`` lists no file under rtl/, tb/, constraints/, flow/, tools/,
signoff/ or designs/, and no Makefile).

Verdicts
--------

============================== =========================================== ==================
Step                           Verdict                                     Time (UTC)
============================== =========================================== ==================
start                          -                                           12:31:38
partition, --release           SIGNOFF PASS xtc_partition, 28 passed       about 12:50
top, --release                 SIGNOFF PASS placitas_xtc, 30 passed        about 13:48
own checks                     partition 8, top 3, flat 6 checks PASS;     13:50:59
                               scan shift 4 and 19 chains; four-state 2
                               of 2
``make signoff`` as a whole    exit 0, 79 min 21 s                         13:50:59
``make handoff``               exit 0, 1 min 12 s; constraints and         13:52:11
                               abstract checks PASS
============================== =========================================== ==================

The hand-off folder holds placitas_xtc.gds (the partitions merged in),
placitas_xtc.lef (VDD and VSS present, M1 to M7 closed), Liberty of both
modes at SS, TT and FF, placitas_xtc.v, the SPEF of SS, TT and FF, the plain
SDC of func and shift, and the partition's LEF and Liberty that the netlist
needs.

The final DEF of each level is byte-identical to the one of the working
build that runs/signoff-xtc_partition-3.txt and
runs/signoff-placitas_xtc-3.txt judged, so every figure of the README's table
holds for the release.

Figures against the README
--------------------------

=============================== ================== ==========================
Figure                          README (runs)      Release run
=============================== ================== ==========================
Partition setup, worst corner   +22.2 ps           +22.2 ps (setup_slack_ns)
Partition hold                  +9.7 ps            +9.7 ps
Partition power                 5.46 mW            5.4625 mW
Top setup, worst corner         +33.1 ps           +33.1 ps
Top hold                        +12.2 ps           +12.2 ps
Top power                       89.3 mW            89.279 mW
Top cell area                   5,500.8 um2        5,500.8 um2
Cells after synthesis           14,925 / 24,907    14,925 / 24,907
Outline                         4,725.5 / 62,926   4,725.5 / 62,926 um2
Flat timing                     +36.0 / +10.2 ps   +36.0 / +10.2 ps (func)
=============================== ================== ==========================

The sign-off command's record check compares the main figures with
runs/signoff.csv and passed at both levels (17 of 17 items each).

Excerpt
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 10 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    6 of 6 items passed, 21 s
   PASS  parasitics   3 of 3 items passed, 56 s
   PASS  electrical   13 of 13 items passed, 57 s
   PASS  slack        30 of 30 items passed, 58 s
   PASS  corners      11 of 11 items passed, 58 s
   PASS  lvs          7 of 7 items passed, 70 s
   PASS  equiv        5 of 5 items passed, 77 s
   PASS  crossings    11 of 11 items passed, 93 s
   PASS  routing      5 of 5 items passed, 150 s
   PASS  grid         7 of 7 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 178 s
   PASS  rtl          5 of 5 items passed, 178 s
   PASS  clocks       16 of 16 items passed, 193 s
   PASS  exceptions   3 of 3 items passed, 193 s
   PASS  constrained  19 of 19 items passed, 193 s
   PASS  sdc          21 of 21 items passed, 194 s
   PASS  bench        16 of 16 items passed, 240 s
   PASS  power        4 of 4 items passed, 407 s
   PASS  drc          3 of 3 items passed, 545 s
   PASS  ir           2 of 2 items passed, 551 s
   PASS  gatesim      24 of 24 items passed, 706 s
   PASS  mutants      2 of 2 items passed, 760 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_beam_mpixel_per_s=62.5 bench_older_write_ns=2099.5 synth_cells=14925 die_area_um2=4725.5 core_area_um2=4433.2 cell_area_um2=2773.6 wire_length_um=84158 power_mw=5.4625 period_ns=0.8889 
   SIGNOFF PASS xtc_partition: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    6 of 6 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 55 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    9 of 9 items passed, 121 s
   PASS  bench        20 of 20 items passed, 210 s
   PASS  placement    4 of 4 items passed, 215 s
   PASS  lvs          7 of 7 items passed, 294 s
   PASS  grid         7 of 7 items passed, 360 s
   PASS  coverage     6 of 6 items passed, 423 s
   PASS  parasitics   3 of 3 items passed, 509 s
   PASS  electrical   13 of 13 items passed, 509 s
   PASS  slack        36 of 36 items passed, 509 s
   PASS  corners      11 of 11 items passed, 509 s
   PASS  power        8 of 8 items passed, 559 s
   PASS  rtl          6 of 6 items passed, 708 s
   PASS  macros       11 of 11 items passed, 948 s
   PASS  routing      5 of 5 items passed, 1080 s
   PASS  ir           2 of 2 items passed, 1084 s
   PASS  constrained  19 of 19 items passed, 1098 s
   PASS  clocks       16 of 16 items passed, 1099 s
   PASS  exceptions   3 of 3 items passed, 1099 s
   PASS  sdc          25 of 25 items passed, 1099 s
   PASS  gatesim      24 of 24 items passed, 1354 s
   PASS  drc          3 of 3 items passed, 2072 s
   PASS  mutants      2 of 2 items passed, 2113 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_beam_mpixel_per_s=62.5 bench_older_write_ns=2099.5 synth_cells=24907 die_area_um2=62926 core_area_um2=61817 cell_area_um2=5500.8 wire_length_um=9.0663e+05 power_mw=89.279 period_ns=0.88
   SIGNOFF PASS placitas_xtc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS hold buffers, 0.81% of the cell area
   PASS SLVT share, 0.00% of the cells
   PASS utilization
   PASS clock insertion and skew
   PASS  partition func  SS     setup        0.0        0.0         63.6
   PASS  partition func  FF     hold         0.0        0.0          9.7
   PASS  partition shift SS     setup        0.0        0.0        145.6
   PASS  partition shift FF     hold         0.0        0.0          9.7
   PASS partition: 8 checks
   PASS hold buffers, 0.40% of the cell area
   PASS SLVT share, 20.70% of the cells
   PASS channels
   PASS top: 3 checks
   PASS clock insertion and skew
   PASS skew schedule
   PASS  flat      func  SS     setup        0.0        0.0         36.0
   PASS  flat      func  FF     hold         0.0        0.0         10.2
   PASS  flat      shift SS     setup        0.0        0.0        183.8
   PASS  flat      shift FF     hold         0.0        0.0         10.2
   PASS flat: 6 checks
   PASS constraints: no path, helper or variable in placitas_xtc.func.sdc placitas_xtc.shift.sdc
   PASS abstract: placitas_xtc 316.656 x 198.72 um, VDD and VSS present, M1 M2 M3 M4 M5 M6 M7 closed
