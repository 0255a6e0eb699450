Release 1.4
===========

Release 1.4 of Placitas-XTC is commit 22da33a. It is a new base of both
levels: the overflow fix of release 1.3 is in the RTL, the model and the
bench, and both levels are laid out again with spare cells
(runs/partition-route-6.rst, runs/top-route-9.rst, runs/spares-1.rst). Its
layouts and sign-off were built and judged from a clean clone of commit
07691e0 (``git clone``, ``build/`` an empty folder), placed beside the
folder that holds the locked limits, on this machine, with
``make signoff SIGNOFF_FLAGS=--release THREADS=8``. It built both levels
from the RTL to GDS, ran the floorplan check's spare rules on both final
layouts, signed off the partition and the top with the release bars and ran
the project's own checks.

The first read-back of the views in the working build failed on the top's
tied-off spares (``58 unclocked registers in mode func``). Commit 67fc89f
ships both spare lists with the views and lets the read-back leave out the
listed cells. The clone was then moved to 22da33a, and
``make handoff THREADS=4`` and ``make handoff-check THREADS=4`` ran there on
the same build. Between 07691e0 and 22da33a, ``git diff --stat`` lists
Makefile (the hand-off's file list and its two copy rules),
flow/checks/handoff.tcl, doc/integration.rst, runs/runs.csv,
runs/spares-1.rst and the two pictures: nothing that ``make signoff`` reads.

Verdicts
--------

============================== =========================================== ==================
Step                           Verdict                                     Time (UTC)
============================== =========================================== ==================
start                          -                                           09:49:29
final spare check, partition   400 cells in 25 groups, placed 400, final   09:51:03
                               400, farthest 11.42 um
partition, --release           SIGNOFF PASS xtc_partition, 28 passed,      10:05:48
                               lock and record compared
final spare check, top         951 cells in 58 groups, placed 951, final   10:17:12
                               951, farthest 28.51 um (39.53 beside the
                               partitions), 55.48 um from a gate
top, --release                 SIGNOFF PASS placitas_xtc, 30 passed,       11:05:58
                               lock, levels and record compared
own checks                     partition 8, top 3, flat 6 checks PASS;     11:18:22
                               scan shift 4 and 19 chains with 25 and 158
                               spare flops left out; four-state 2 of 2
``make signoff`` as a whole    exit 0, 88 min 53 s                         11:18:22
``make handoff``               exit 0, 77 s; constraints plain, abstract   11:21:24
                               closed on M1 to M7
``make handoff-check``         PASS, all 8 figures within 0.01 ps of       11:23:17
                               sign-off; 58 spares left out
============================== =========================================== ==================

The final DEFs of the clone are byte-identical to those of the working
build from which partition-route-6 and top-route-9 were recorded, so the
figures of those records and of runs/checks-placitas_xtc-6.txt hold for the
release. The sign-off excerpts are runs/signoff-xtc_partition-6.txt and
runs/signoff-placitas_xtc-6.txt.

Second run, from a clean clone of 22da33a
-----------------------------------------

The same commands ran once more from a clean clone of the release commit
itself, beside the locked limits, so that no step rests on 07691e0:
``make signoff SIGNOFF_FLAGS=--release THREADS=8``, then
``make handoff THREADS=4`` and ``make handoff-check THREADS=4``.

============================== =========================================== ==================
Step                           Verdict                                     Time (UTC)
============================== =========================================== ==================
start                          -                                           11:35:07
final spare check, partition   placed 400, final 400                       11:36:36
partition, --release           SIGNOFF PASS xtc_partition, 28 passed,      11:52:06
                               lock and record compared
final spare check, top         placed 951, final 951                       12:04:37
top, --release                 SIGNOFF PASS placitas_xtc, 30 passed,       12:53:29
                               lock, levels and record compared
own checks                     partition 8, top 3, flat 6 checks PASS;     13:05:18
                               scan shift 4 and 19 chains; four-state 2
                               of 2
``make signoff`` as a whole    exit 0, 90 min 11 s                         13:05:18
``make handoff``               exit 0                                      13:06:34
``make handoff-check``         PASS, all 8 figures within 0.01 ps of       13:08:33
                               sign-off; 58 spares left out
============================== =========================================== ==================

The final DEFs equal those of the first run and of the working build, byte
for byte.

Interface against release 1.3
-----------------------------

Release 1.3's views come from a clean clone of 0e558fd built the same way
(runs/release-1.3.rst). Comment lines (the writer's version stamp) are left
out of the LEF comparison, and the generator's line that names the source
DEF and its checksum out of the pin tables:

.. code-block:: text

   diff <(grep -v '^#' REL13/xtc_partition.lef) <(grep -v '^#' build/handoff/xtc_partition.lef)
   diff <(grep -v '^#' REL13/placitas_xtc.lef) <(grep -v '^#' build/handoff/placitas_xtc.lef)
   python3 flow/pin_order.py REL13_PARTITION_DEF --output p13.rst; python3 flow/pin_order.py build/xtc_partition/final.def --output p14.rst
   python3 flow/pin_order.py REL13_TOP_DEF --output t13.rst; python3 flow/pin_order.py build/placitas_xtc/final.def --output t14.rst

========================================== ========== ==================
Compared with release 1.3                  Lines      Lines that differ
========================================== ========== ==================
xtc_partition.lef (pins, OBS, VDD and VSS) 6,767      0
placitas_xtc.lef (pins, OBS, VDD and VSS)  8,757      0
Partition pin-order tables                 142        0
Top pin-order tables                       88         0
========================================== ========== ==================

The timing views change with the new layouts (doc/integration.rst, "Spare
cells").

CI
--

``bash .ci/run`` on fresh clones, outside the folder of the locked limits
(the lock check is not applicable there), with an empty HOME:

- 298816f (the release's sources with run records added), with
  ``THREADS=4 SIGNOFF_CORES=3 NUM_CORES=4`` beside the release run: 8
  passed, 0 failed in 743 s.
- 286f114 (after the hand-off changes and this record's first form), with
  the defaults on an idle machine: 8 passed, 0 failed in 543 s (9 min 3 s).
  The placement gate read ``place gate: passed, 25 pins of 400 spare cells
  left out``.

Not run here
------------

No spare was used, so the metal-only ECO that the spares are for was not
exercised. The faults check has no project fault listed.
