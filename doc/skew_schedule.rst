Skew schedule
=============

The core_clk tree is balanced over the registers of both levels, the top's
own and those of the four partitions. A few groups of clock pins are clocked
apart from that balance on purpose. Each such group is a scheduled group, and
its offset is planned at SS against the mean arrival of the balanced core_clk
registers, with a negative offset for a group that is clocked early.

The plan is kept as a Tcl dictionary in ``flow/skew_schedule.tcl``, which the
layout scripts and the checks read. The table below shows the same plan.

Groups
------

====== ========================== ============ ================================== ======================
Group  Clock pins                 Offset at SS Reason                             Measured at SS
====== ========================== ============ ================================== ======================
banks  clk of the eight           -100 ps      the banks need 50 ps of hold at    -103.7 to -105.9 ps,
       fakeram_256x128 banks,                  every corner, and the bank reads   mean -104.8 ps, flat
       behind their clock gates                gain the same time                 on top-route-8
       in release 1.1                                                             (release 1.2); -117.3
                                                                                  to -119.5 ps on
                                                                                  top-route-7, -92.3
                                                                                  to -94.3 ps on top-
                                                                                  route-6 (run flat-2)
====== ========================== ============ ================================== ======================

Further groups would be added from placed timing, each with its reason.
None was needed: top-route-6 and top-route-7 meet setup and hold at sign-off
with the bank group alone. On top-route-7 the route stage's tuning on global
routes left the group 17 to 20 ps early, inside the 20 ps tolerance. Since
release 1.2 the layout flow takes the offset against the same reference as
the check, the mean of the balanced registers, sets the group's pads after
the tree and again on the extracted route in the ECO stage, and no longer
tunes on global routes (runs/correlation-2.rst). The flat check then reads
the group about 5 ps earlier than the flow, because sign-off's extraction
makes the registers' leaf wires slower than the flow's does. The measured
column comes from the check on the flat layout, with the name of the run
that gave it.

pix_clk
-------

The pix_clk trees have no scheduled group. Each partition delays its whole
tree by a chain of five buffers at the root, so that the falling-edge ADC
capture registers keep their setup at the early extreme of the pix_clk duty
cycle (doc/constraints.rst, ADC capture). The capture registers also get a
buffer of their own on each leaf, which clocks them a little after the rest
of their tree but inside its skew limit of 80 ps. Their insertion at SS must
be at least 230 ps over both levels, and no pix_clk register may exceed
350 ps. On top-route-6 the flat check reads 276.8 to 281.0 ps at the capture
registers and 234.6 to 281.0 ps over every pix_clk register, skew 46.1 ps,
at SS from the late arrivals (run flat-2). The flow's clock report reads
239.6 ps at the capture registers from the early arrivals.

How a group is measured
-----------------------

We time the final netlists of both levels flat at SS, with propagated clocks
and the extracted parasitics of each level, and without the derates of the
timing checks. The reference is the mean insertion of every core_clk register
that is in no scheduled group. The offset of a pin is its insertion less that
reference.

A group passes when it has all its members and every member's offset is
within 20 ps of the plan and at most 150 ps either way. Scheduled pins are
also left out of the skew of their clock, which is judged on the balanced
registers alone.

The check is ``flow/checks/schedule.tcl``, run by ``make checks-flat``.
