Run top-route-7
===============

The top of release 1.1, with a clock gate at each bank's clock pin and 12
gates over 1,362 flip-flops of the slices, bank controls, register file,
register port and frame control, from synthesis to GDS against the views of
partition-route-5. The layout comes from commit 894c9e5 (RTL) with the ECO
stage of 54ec701. The trials before it are in runs/gating-1.rst.

Changes
-------

- The gated nets are built first, so that the register tree is balanced
  against each gate's own insertion. No gated branch needed a pad.
- Each bank's gate moves to its bank's clock pin before the tree, and the
  bank group's tree enters at the gates' clock pins. One buffer at the root
  of the register tree (CORE_ROOT_DELAY) keeps the group's offset within
  reach, since its tree now holds a gate and a buffer more.
- The scan chains keep the flip-flops of one gate together (94 to 132 hold
  buffers, against 1,104 with the chains as before).
- The trees take the double-spacing rule at their roots only.
- The LMS engine stays ungated, and each slice's three groups share one gate.
- The ECO stage gave 14 sequencer inputs their port buffers back, which
  repair after the tree had taken away.

Figures
-------

=================================== ================== ==================
Figure                              top-route-6        top-route-7
=================================== ================== ==================
Cells after synthesis               24,907             25,079
Clock gates                         none               20
Die over routing capacity (route)   8.3%               9.4%
Router markers                      0                  0
Setup, router's timer, func SS      +28.8 ps after ECO +31.7 ps
Hold, router's timer, FF            +12.5 ps after ECO +12.1 ps
Hold cells after the tree           0.4%               0.2% of cell area
core_clk skew over both levels (SS) 38.7 ps (tree)     75.9 ps (route)
Bank group offset (route, SS)       -98.1 ps (tree)    -112.9 to -115.0 ps
                                                       against all registers
Power at the workload (sign-off)    89.3 mW            53.7 mW
=================================== ================== ==================

The bank group came out 13 to 15 ps earlier than its plan after routing:
the route stage's tuning on global routes reached -110.6 ps where it had
started at -93.0 ps. It stays within the schedule's 20 ps. The sign-off
figures of this layout are in runs/signoff-placitas_xtc-4.txt.
