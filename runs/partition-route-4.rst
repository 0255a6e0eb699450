Run partition-route-4
=====================

The partition after the ADC capture fix of review case C6, from synthesis to
GDS and views, built at commit 1042299. The RTL of the partition is
unchanged since partition-route-3.

Changes
-------

- The constraints take the pix_clk duty cycle of 45% to 55% as uncertainty
  between the two edges of pix_clk, 100 ps more for setup and for hold in
  func, 500 ps in shift (doc/constraints.rst, ADC capture).
- A chain of five BUFx2 cells at the root of the pix_clk tree delays the
  whole tree, so the falling-edge capture registers reach at least 210 ps of
  insertion at SS inside the partition and the tree keeps its spread. Four
  buffers left the capture's setup at FF at +17.6 ps in the flow's timer,
  five give +22.8 ps.
- The capture registers' own clock buffers are BUFx6f instead of BUFx4. With
  BUFx4, 72 of their clock pins had 61.2 ps of slew at TT, over the 60 ps
  limit.
- The outline stays at the one fixed at RTL freeze (1231 sites by 247 rows,
  68.634 x 68.850 um). The netlist shifted by the new constraints had sized
  the core one site wider, 68.742 um, which broke the outline goal
  (4,732.9 um2 against at most 4,726 um2).
- Repair after the tree aims at 23 ps of setup and 10 ps of hold, and the ECO
  stage after routing checks the same margins (runs/correlation-1.rst).

Figures
-------

=================================== ================== ==================
Figure                              partition-route-3  partition-route-4
=================================== ================== ==================
Cells after synthesis               14,785             14,925
Setup, router's timer, func SS      +23.2 ps           +31.1 ps
Setup, router's timer, func FF      not read           +22.8 ps (ADC)
Hold, router's timer, FF            +9.6 ps            +10.0 ps
ECO stage                           none               2 hold buffers,
                                                       9 cells resized
core_clk insertion (SS)             115 to 119 ps      96.3 to 122.4 ps
pix_clk rising registers (SS)       112 to 150 ps      207.3 to 250.3 ps
ADC capture registers (SS)          146.6 ps least     247.1 to 293.7 ps
ADC capture registers (FF)          not read           127.9 to 153.3 ps
Hold cells                          0.93%              0.8% of cell area
=================================== ================== ==================

The capture's setup binds at FF, not at SS. The ADC window counts from the
pin and does not shrink at FF, while the capture insertion does, to about
half. The sign-off figures of this layout are in
runs/signoff-xtc_partition-3.txt.
