Clock gating trials
===================

Release 1.1 puts 12 clock gates into the partition and 48 into the top
(specification, "Clock gating"). These trials decided how the layout takes
them. Each ran to the clock tree stage, and the last two to global and
detailed routing.

Gated trees at the top
----------------------

A first trial gated only the slices' step buffers (four gates of 120
flip-flops) and ran the top's tree stage as release 1.0 has it.

===================================================== ========== ===========
Tree call                                             core_clk   slew at a
                                                      skew, ps   register, ps
===================================================== ========== ===========
core_clk and reg_clk listed, gated nets left out      204        782
gated nets listed with core_clk, one call             163        68
gated nets built first, then core_clk and reg_clk     43         61
===================================================== ========== ===========

Left out, a gated net gets no tree at all. Listed in the same call, each
gated net gets a tree of its own (110 to 138 ps) but the tree above takes
the gate's clock pin as a plain sink, so the gated registers come 110 to
140 ps late. Built first, the gated trees are there when core_clk is built,
and the tree builder balances core_clk against each gate's own insertion.
The flow now builds every gated net first. The partition calls the tree
builder without a list of nets, and that call already balances the gates:
its twelve gated branches came within 5.4 ps of their clock's mean.

The banks' gates
----------------

With the top's full gated RTL the bank group could not reach its offset of
-100 ps: each bank now has a gate and a buffer in front of its clock pin,
and no clock net brought the group early enough. The placer had put the
banks' gates 37 to 62 um from their banks, near the bank control registers
that drive their enables, since clock nets do not pull in placement. Every
gate now moves to the middle of the pins that it clocks before the tree.
The group's tree then took 110 ps against 96 ps in release 1.0, still too
long, and a buffer at the root of the register tree (CORE_ROOT_DELAY) took
the group to -100.0 ps.

Scan chains
-----------

The chains had been stitched along one snake over the die. With gates,
neighbours on a chain belong to different gated branches, and the shift
mode's hold repair put 1,104 buffers on the scan inputs (758 of them in the
LMS engine). The chains now keep the flip-flops behind one gate together,
in the order in which the snake first meets them: 94 hold buffers, 0.1% of
the cell area. The scan wiring (half-perimeter 45,177 um against 48,400 um)
did not grow.

Routing at the top
------------------

The first full top layout with gates reached global routing without
overflow, but with 14.4% of the die over the router's capacity against 8.3%
for release 1.0, and detailed routing left 634 markers, nearly all in the
channels between the bank pairs and beside the banks' upper half (x 80 to
100 um and 220 to 260 um, y 160 to 180 um) on M5 and M6. The gated trees had
doubled the clock nets (273 to 578, half-perimeter 7,161 to 16,620 um), and
201 of them (8,989 um) carried the double-spacing rule of the tree's upper
half. The top's trees now take the rule at their roots only (12.6%), but
detailed routing still ended at 120 markers, and routing the marker nets
again made it worse (378).

The same flow, placement and tree settings on other RTL separated the
causes, judged at the route stage's first global routing, after the tree,
on the top with the gated partition's views:

=========================================================== ===============
Top RTL                                                     Die over 100%
=========================================================== ===============
release 1.0 (no gate)                                       8.4%
release 1.1, every gate                                     12.6%
release 1.1, slices', bank controls' and banks' gates open  11.3%
release 1.1, the LMS engine's gates open                    9.4%
release 1.1, one gate for the engine, one for each slice    11.9%
release 1.1, engine ungated, one gate for each slice        9.4%
=========================================================== ===============

A gate held open is removed in synthesis, so those rows have no tree behind
it. The engine's registers stand along the whole north band, and any gated
tree for them, one or seven, runs the length of the band beside the
register tree. Lower placement density did not help (11.6% at 0.40, 12.3%
at 0.35, both with every gate). The engine is therefore left ungated in
release 1.1 (specification, "Clock gating"), and each slice's three groups
share one gate.

Routing in the partition
------------------------

In the partition one gcell edge in the unmixer's adder tree came out at 21
tracks against 20 of adjusted capacity and stopped the flow before detailed
routing. The same layout then routed with no marker, so a few edges up to
two tracks over are now left to detailed routing, whose markers still stop
the flow.

Unclocked registers in the own timing check
-------------------------------------------

The own timing check counts the registers whose active clock edge does not
reach them. A first count asked for neither edge, and missed the gated
registers, since a gate whose test enable is held at 1 still passes the
falling edge. On the signed-off partition (partition-route-5) in the shift
mode at SS:

====================================================  ==============  =======
Constraints as read                                   Unclocked       Verdict
====================================================  ==============  =======
scan_en held at 1 at the port (CHECK_SCAN_CASE=port)  2,006 of 3,652  FAIL
the scan flops' enables held, scan_en free            0 of 3,652      PASS
====================================================  ==============  =======

The 2,006 are exactly the partition's gated flip-flops. The functional mode
counts 0 of 3,652.
