Placitas-XTC sizing
===================

The specification plans about 25,000 cells for each partition and 14,000 for
the top at TAPS = 7. We synthesized both levels at TAPS = 5, 7 and 9 to see
how the size follows the taps and which setting lands nearest the plan. Each
run read a copy of the package with TAPS changed and the same functional
constraints, with RVT and LVT cells at the SS corner (``make sizing``).

Cell counts
-----------

Cells are standard cells, buffers and ties included. The top count leaves
out the eight banks and the four partitions, which it holds as a black box.
Area is the standard cell area alone. Slack is the worst core_clk setup slack
of the netlist, timed with ideal clocks.

========= ===== ======= ======= ============ ===============
Level     TAPS  Cells   Flops   Area (um2)   Worst slack
========= ===== ======= ======= ============ ===============
partition 5     11,833  3,235   1,864        -59 ps
partition 7     13,472  3,481   2,092        -64 ps
partition 9     14,962  3,730   2,311        -65 ps
top       5     19,939  3,583   2,756        -347 ps
top       7     26,704  4,495   3,672        -269 ps
top       9     32,500  5,407   4,521        -257 ps
========= ===== ======= ======= ============ ===============

TAPS = 9 comes nearest to 25,000 cells for a partition, and still falls 40%
short of it. TAPS = 5 comes nearest to 14,000 at the top, and still lies 42%
over it. At the planned TAPS = 7 the four partitions and the top hold 80,592
cells together, against 114,000 in the plan. The estimate was high for the
partition and low for the top.

The shares below come from a run at TAPS = 7 that kept the hierarchy, which
gives somewhat more cells than the flat netlist (14,922 against 13,472 for
the partition).

========= ========== ======= ===================
Level     Module     Cells   Share of the level
========= ========== ======= ===================
partition unmixer    4,328   29%
partition set_fifo   3,689   25%
partition window     1,864   12%
partition integrator 1,550   10%
top       lms_engine 14,722  55%
top       lms_slice  6,695   25% (four copies)
top       bank_ctrl  2,441   9% (four copies)
========= ========== ======= ===================

The LMS engine is what makes the top grow past its estimate. It forms the
2H step products of an update side by side, each from four partial sums of
radix-4 digit rows.

Threshold voltage
-----------------

Synthesis uses RVT and LVT only, and SLVT is left to later repair. LVT takes
8 to 20% of the cells in the runs above. A trial run with SLVT allowed as
well chose SLVT for 5.6% of the partition's cells and 7.6% of the top's,
which is well inside the 28% limit, but the layout scripts read RVT and LVT
alone.

Timing at the first synthesis
-----------------------------

At TAPS = 7 the partition misses core_clk by about 7% and the top by about
30%. The worst paths, by start and end register, are these.

========= =========================== ===================================== ===========
Level     From                        To                                    Worst slack
========= =========================== ===================================== ===========
partition ``u_unmixer.row``           ``u_unmixer.parts_low``               -64 ps
partition ``u_window.pixels``         ``u_unmixer.parts_low``               -60 ps
partition ``u_unmixer.row``           ``u_unmixer.parts_high``              -42 ps
top       ``u_sliceN.s1_forward``     ``u_sliceN.result``                   -269 ps
top       ``u_bank_ctrlN.read_sel``   ``u_sliceN.result``                   -219 ps
top       ``u_lms_engine.s1_err``     ``u_lms_engine.s2_hh`` and ``s2_lh``  -194 ps
top       ``u_lms_engine.s4_pair``    ``u_lms_engine.lms_q``                -146 ps
top       ``u_lms_engine.s1_digits``  ``u_lms_engine.s2_*``                 -105 ps
========= =========================== ===================================== ===========

In the slice, the forward select fans out to every bit of the row (82 loads
behind one buffer) ahead of the subtract, the saturation and the parity, and
the bank select of bank_ctrl comes in on the same path. In the engine, the
stage after the offer is taken adds four digit rows for each partial sum in
one cycle, and the last stage picks the dither by pair and adds it before
lms_q.

The pix_clk paths meet. The ADC capture has 0.7 ps to spare under ideal
clocks, and the capture insertion of at least 100 ps adds to that in the
layout.

Chosen setting
--------------

TAPS is set to 9, which brings the partitions nearest their estimate. The
engine was then rebuilt to form the steps of an update on two multipliers
shared over the four cycles between takes, since it issues at most one row
in four cycles. Synthesis of the committed RTL at TAPS = 9:

========= ======= ======= ============ =========================
Level     Cells   Flops   Area (um2)   Engine cells (hierarchy)
========= ======= ======= ============ =========================
partition 14,785  3,652   2,297
top       24,737  4,640   3,416        11,181 (19,718 before)
========= ======= ======= ============ =========================

The four partitions and the top then hold about 83,900 cells together
against 114,000 planned. We correct the planned size to 15,000 cells for a
partition and 25,000 for the top: the partition's estimate counted more
logic than sixteen beams need, and the top's left out the two offer queues
of each partition (1,264 flops) and the slices' read-modify-write rows. No
function was added or removed to move the counts. The top's count stays
under the sign-off ceiling of 28,000 cells, while the ceiling of 50,000 for
a partition is far from binding.
