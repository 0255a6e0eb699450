Release 1.6
===========

Release 1.6 of Placitas-XTC mends five defects of release 1.5's RTL at the
crossings where a reset or a swap met an access in flight
(runs/bench-r16.rst), with both levels laid out again on release 1.5's
flow (runs/partition-route-8.rst, runs/top-route-11.rst). Its layouts and
sign-off are built and judged from a clean clone (``git clone``,
``build/`` an empty folder), placed beside the folder that holds the
locked limits, on this machine, with ``make signoff SIGNOFF_FLAGS=--release
THREADS=8``. That builds both levels from the RTL to GDS, runs the
floorplan check's spare rules on both final layouts, signs off the
partition and the top with the release bars and runs the project's own
checks.

Release run, from a clean clone of a428ed9
------------------------------------------

============================== =========================================== ==================
Step                           Verdict                                     Time (UTC)
============================== =========================================== ==================
start                          -                                           05:14:42
final spare check, partition   placed 400, final 400, farthest 11.37 um    05:17:04
partition, --release           SIGNOFF PASS xtc_partition, 28 passed,      05:34:59
                               lock and record compared
final spare check, top         placed 951, final 951, farthest 28.46 um    05:49:54
                               (38.88 um beside the partitions), 55.51
                               um from a gate
top, --release                 SIGNOFF PASS placitas_xtc, 30 passed,       06:45:33
                               lock, levels, goals and record compared
own checks                     partition 8, top 3, flat 6 checks PASS      06:59:36
                               (flat +30.0 ps setup, +11.1 ps hold);
                               scan shift 4 and 19 chains with 25 and 158
                               spare flops left out; four-state 2 of 2
``make signoff`` as a whole    exit 0, 104 min 54 s                        06:59:36
``make handoff THREADS=8``     exit 0; constraints plain, abstract closed  07:00:55
                               on M1 to M7
``make handoff-check``         PASS, all 8 figures within 2.0 ps of        07:03:04
                               sign-off; FF hold read back 0.54 ps over
                               sign-off's, the other 7 equal
============================== =========================================== ==================

Both final DEFs of the clone are byte-identical to those of the working
build from which partition-route-8 and top-route-11 were recorded. The
sign-off excerpts of that working run are runs/signoff-xtc_partition-8.txt
and runs/signoff-placitas_xtc-8.txt, and its own checks'
runs/checks-placitas_xtc-8.txt. The goals check passed on power_mw at both
levels: 7.402 mW against 7.42 mW and 86.81 mW against 89.3 mW. The
partition's mutant survivor is 108, as in release 1.5; the top has none in
this draw.

In the clone ``make clock-insertion``, ``make spare-tables`` and ``make
record-pictures`` then made the integration notes' clock insertion table,
the top's spare table (the most used NAND2 master is now LVT and the most
used AO22 and XNOR2 masters RVT, so the spares' masters follow) and the
layout pictures under runs/.

The sign-off command's bench read 45 s in the working run's partition
check and 46 and 53 s in the two CI runs, with other checks beside it, over
the command's guide of 40 s for all runs together; the command notes it and
the check passes. On a quiet machine the twelve runs took 33 to 37 s one
after another.

Interface against release 1.5
-----------------------------

Release 1.5's partition views and top abstract were rebuilt on this
machine from a clean clone of b4485f6 (``make views-partition
build/handoff/placitas_xtc.lef``). Comment lines are left out of the LEF
comparison, and the generator's line that names the source DEF and its
checksum out of the pin tables:

.. code-block:: text

   diff <(grep -v '^#' REL15/xtc_partition.lef) <(grep -v '^#' build/xtc_partition/views/xtc_partition.lef)
   diff <(grep -v '^#' REL15/placitas_xtc.lef) <(grep -v '^#' build/handoff/placitas_xtc.lef)
   python3 flow/pin_order.py REL15_DEF --output a.rst; python3 flow/pin_order.py build/LEVEL/final.def --output b.rst

========================================== ========== ==================
Compared with release 1.5                  Lines      Lines that differ
========================================== ========== ==================
xtc_partition.lef (pins, OBS, VDD and VSS) 6,767      0
placitas_xtc.lef (pins, OBS, VDD and VSS)  8,757      0
Partition pin-order tables                 142        0
Top pin-order tables                       88         0
========================================== ========== ==================

CI
--

``bash .ci/run`` on a fresh clone of a428ed9, outside the folder of the
locked limits, with an empty HOME and ``THREADS=4``, beside the release
run: 8 passed, 0 failed, with 719 s in its steps. The same on a fresh
clone of efa3479, alone: 8 passed, 0 failed, with 705 s in its steps.
