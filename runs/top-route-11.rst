Run top-route-11
================

The top of release 1.6: release 1.5's floorplan, guides, grid, skew
schedule, spare plan, tree settings, repair margins and power recovery,
with the partition of partition-route-8, on the RTL with the
reset-crossing mends of commit 04f1d55. At the top the register file's
dark-offset fields and the register port's held request and read data lose
their resets, the register port's acknowledge is held until cfg_req falls,
and the copy's wait also covers a shadow write held at the slice. The
figures come from the working sign-off run on this layout (``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` on commit 377caa5, SIGNOFF PASS, 29
checks, and the own checks in runs/checks-placitas_xtc-8.txt); the release
run from a clean clone is in runs/release-1.6.rst.

What the flow did
-----------------

Synthesis gave 25,107 cells, 37 more than release 1.5. Global routing at
the route stage read 8.9% of the die over capacity (9.4% in release 1.5),
with no overflow after routing and no router marker. The tree stage's
recovery moved 3,626 cells up in threshold voltage and downsized 4,385,
taking 15,258 moves back; the ECO stage moved 7,133 more
(reports/recover_cts.txt, reports/recover_eco.txt). The ECO stage routed 62
nets again, with no marker, and put the bank group at -102.5 ps in the
router's timer against the plan's -100 ps.

Figures
-------

================================== ====================== ======================
Figure                             top-route-10           top-route-11
================================== ====================== ======================
Sign-off setup, func SS            +29.9 ps               +27.9 ps
Sign-off setup, shift SS           +302.4 ps              +410.1 ps
Sign-off hold, FF                  +11.1 ps               +12.1 ps
Flat timing, setup and hold        +29.9 ps, +11.1 ps     +30.0 ps, +11.1 ps
Router's timer, setup and hold     +28.1 ps, +12.1 ps     +28.1 ps, +13.1 ps
core_clk over both levels (flat)   334.3 to 371.9 ps,     320.0 to 355.1 ps,
                                   37.6 ps skew           35.2 ps skew
Bank group against the mean (flat) -102.7 to -104.3 ps    -100.7 to -99.3 ps
Cells after synthesis              25,070                 25,107
Cell area (sign-off)               5,663.1 um2            5,602.1 um2
SLVT share                         8.59%                  9.87%
Hold buffers                       0.12% of cell area     0.10% of cell area
Power, streaming workload          87.33 mW               86.81 mW (goal 89.3)
Static drop, VDD and VSS           1.25%, 0.71%           1.28%, 0.71%
Die over routing capacity          9.4%                   8.9%
================================== ====================== ======================

No margin moved by 5 ps or more in the functional mode. The shift mode's
setup gained 107.7 ps; it is not binding, and its cause was not traced.
The worst functional setup path in sign-off runs from partition 3's
set_sof through frame control to bank control 3's row address (+27.9 ps);
the flat worst setup runs from the core reset register to the pixel output
(+30.0 ps).

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 660 s
   PASS  bench        20 of 20 items passed, 714 s
   PASS  coverage     6 of 6 items passed, 794 s
   PASS  crossings    9 of 9 items passed, 64 s
   PASS  gatesim      24 of 24 items passed, 1772 s
   PASS  mutants      2 of 2 items passed, 2627 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS placitas_xtc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The mutants check caught every draw at the top (48 caught, 2 hung, 4 shown
equivalent); release 1.5's survivors 12 and 96 are other mutants in this
draw, which moves with the RTL's text, and both are caught.
