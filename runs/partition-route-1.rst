Run partition-route-1
=====================

The first pass of the partition from the placed netlist (TAPS = 7, 13,472
cells after synthesis) through the clock trees, global routing and detailed
routing. The clock tree stage and global routing met their aims. Detailed
routing did not converge and ended with 383 markers, so the run stopped
there.

Figures
-------

Timing is from the router's own timer at SS and FF, in both modes, with the
wires of each stage (estimated after the tree, global routes, then extracted
after detailed routing).

=================================== =============================
Figure                              Value
=================================== =============================
Setup WNS after the tree            +28.2 ps, TNS 0
Hold after the tree                 +10.0 ps, 417 hold buffers (1.4% of area)
core_clk insertion at SS            115 to 138 ps, spread 2 ps
pix_clk insertion at SS             130 to 159 ps; capture registers 162 to 190 ps
Global route overflow               0
Router markers after 64 iterations  383
Setup WNS, extracted                +30.7 ps, TNS 0
Hold, extracted                     +8.7 ps
Cell area, cells                    2,478 um2, 14,872 cells (taps and fill aside)
=================================== =============================

Cause
-----

Every marker stood on the north or the south edge of the die:

.. code-block:: text

   Violations left: 175 Short on M5, 57 Metal Spacing on M5, 55 Lef58EolKeepOut on M5,
     38 Min Area on M4, 36 Lef58EolKeepOut on M4, 17 Lef58SpacingEndOfLine on M4, ...
     21 at ( 3.00 0.00 ) - ( 3.55 0.08 ): more nets than tracks
     15 at ( 41.02 65.78 ) - ( 41.57 65.88 ): pins or wires hemmed in by obstructions or supply wires

The north and south pins are on M5 at the die edge, and the grid's M5 straps
were extended to the die boundary, so about a quarter of those pins lay on or
against a strap. adc_data[8], for example, sat at x = 3.072 to 3.096 um inside
the VSS strap from 3.000 to 3.216 um, and adc_data[9] touched its edge. No
amount of routing could clear these, because both shapes are fixed.

Fix
---

The M5 straps now stop at the core edge. Every M6 strap lies inside the core
(the lowest at y = 1.45 um, the highest ending at 64.6 um), so each still
meets the M5 straps, and the static drop estimate at placement is unchanged
at 0.63% and 0.62%. The pins keep their places and now have the 1.08 um
margin to leave the edge on M4 and M5.

========================== ============== ==============
Figure                     Before         After
========================== ============== ==============
Router markers             383            0
Setup WNS, extracted       +30.7 ps       +24.9 ps
Hold, extracted            +8.7 ps        +8.3 ps
========================== ============== ==============

The run after the fix is partition-route-2. The change to the grid belongs
to the floorplan stage, so it shows in the placement's pictures and database
from that run on.
