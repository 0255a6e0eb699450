Run partition-route-8
=====================

The partition of release 1.6: release 1.5's floorplan, grid, spare plan,
tree settings, repair margins and power recovery, on the RTL with the
reset-crossing mends of commit 04f1d55. In the partition the only change
of logic is the FIFO read side's reset, which now takes sts_pix_up through
one register (``read_up``), so that it enters and leaves reset in the
cycle that frame control sees the group's pix domain go down or up. The
figures come from the working sign-off run on this layout (``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` on commit 377caa5, SIGNOFF PASS, 27
checks); the release run from a clean clone is in runs/release-1.6.rst.

What the flow did
-----------------

Synthesis gave 15,494 cells, 19 more than release 1.5. The tree stage's
recovery moved 1,503 cells from LVT to RVT, downsized 565 and took out 35
repair buffers, and took 2,947 moves back (reports/recover_cts.txt); the
ECO stage moved 1,432 more to RVT. No pin was over a slew or load limit
before or after either step. The ECO stage found every scene within both
margins and repaired nothing.

Figures
-------

================================== ================= =================
Figure                             partition-route-7 partition-route-8
================================== ================= =================
Sign-off setup, func SS            +44.8 ps          +45.8 ps
Sign-off setup, worst (FF capture) +30.5 ps          +27.7 ps
Sign-off setup, shift SS           +110.3 ps         +106.6 ps
Sign-off hold, FF                  +10.4 ps          +11.1 ps
Router's timer, func FF (setup)    +30.9 ps          +28.3 ps
Router's timer, hold FF            +10.0 ps          +11.4 ps
Cells after synthesis              15,475            15,494
Cell area (sign-off)               2,827.6 um2       2,832.3 um2
Power, streaming workload          7.377 mW          7.402 mW (goal 7.42)
Static drop, worst rail            0.059%            0.09%
================================== ================= =================

The binding figure is still setup at FF on the ADC capture
(``u_adc_capture.sample_data[184]`` from ``adc_data[184]``), 2.8 ps lower
than in release 1.5; its cause was not traced, since no margin moved by 5
ps or more. The power stays 0.018 mW under its goal.

Sign-off
--------

.. code-block:: text

   PASS  slack        30 of 30 items passed, 60 s
   PASS  crossings    11 of 11 items passed, 62 s
   PASS  bench        16 of 16 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 334 s
   PASS  gatesim      24 of 24 items passed, 863 s
   PASS  mutants      2 of 2 items passed, 940 s
   SIGNOFF PASS xtc_partition: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The mutants check left one survivor, 108, the same as in release 1.5
(part_config's reset held inactive in the logic of request_pending).
