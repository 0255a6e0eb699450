Run partition-route-5
=====================

The partition of release 1.1, with twelve clock gates over 2,006 of its
3,652 flip-flops (specification, "Clock gating"), from synthesis to GDS and
views. The layout comes from commit 2b1fb4b (RTL) with the route stage of
ce2a13e; later commits do not touch the partition.

Changes
-------

- The tree builder is called without a list of nets, as before, and
  balances each gated branch by its gate's own insertion. The twelve
  branches came within 5.4 ps of their clock's mean, so no pad was needed.
  Each gate drives a buffer (1 to 9 below each gate).
- Gates move to the middle of the pins that they clock before the tree, and
  the scan chains keep the flip-flops of one gate together.
- Each FIFO entry is a word of its own, since one array under four gated
  clocks read as a memory that the sign-off RTL comparison could not model.
- The route stage leaves a few gcell edges one or two tracks over the
  adjusted capacity to detailed routing (runs/gating-1.rst).

Figures
-------

=================================== ================== ==================
Figure                              partition-route-4  partition-route-5
=================================== ================== ==================
Cells after synthesis               14,925             14,868
Clock gates                         none               12
Setup, router's timer, func SS      +31.1 ps           +46.0 ps
Setup, router's timer, func FF      +22.8 ps (ADC)     +30.7 ps (ADC)
Hold, router's timer, FF            +10.0 ps           +10.9 ps after ECO
core_clk insertion (SS)             96.3 to 122.4 ps   126.0 to 159.3 ps
pix_clk rising registers (SS)       207.3 to 250.3 ps  245.8 to 296.2 ps
ADC capture registers (SS)          247.1 to 293.7 ps  279.7 to 333.1 ps
Hold cells after the tree           0.8% of cell area  0.9% of cell area
Router markers                      0                  0
Power at the workload (sign-off)    5.46 mW            3.09 mW
=================================== ================== ==================

Sign-off passed with 27 checks and the figures recorded
(runs/signoff-xtc_partition-4.txt): setup +56.0 ps at SS and +30.2 ps at
FF, hold +10.0 ps at FF, 3.09 mW against the goal of 3.95 mW, drop 0.061%.
