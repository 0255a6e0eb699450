Run top-route-5
===============

The TAPS 9 top (commit 58ce270, 24,766 cells after synthesis) against the
views of partition-route-3, from the floorplan to GDS. It is the first top
layout that routes without a marker and meets setup and hold at sign-off.

Changes
-------

Three changes follow from top-route-3 and from the port-buffer failure of
the first whole top sign-off:

- The slice takes the register word, its parity and the tap into registers
  with the operation, and subtracts the step in its adder instead of
  registering the negated step. At placement the worst paths (-451 ps and
  -441 ps) ran from the register file and the LMS engine into all four
  slices through the parity and negation logic, which synthesis shares
  between the slices and placement put midway.
- Every switching port gets a buffer at placement. The partitions stand
  6.48 um above the south edge so that the rows under them hold the
  buffers of the ADC and pix reset inputs.
- Soft blockages keep global placement out of the channels between the
  partitions. Gates of the strip had been spread into them, and the worst
  paths ran back and forth between channels.

A trial that moved the banks to the north edge and drew the LMS engine,
frame control and register file into the middle of the strip was dropped.
The engine's four offer queues and its shared multipliers were pulled apart,
and one path crossed from channel to channel four times:

.. code-block:: text

     387.0 u_lms_engine.count[0][1]$_SDFF_PP0_/QN   (107,80)
     571.0 _30034_/Y                                (156,31)
     839.3 rebuffer11479/Y                          (82,77)
     965.9 _43008_/Y                                (155,57)
    1278.0 rebuffer12415/Y                          (238,63)
    1350.7 u_lms_engine.op_x[4]$_DFFE_PP_/D         (204,79)   slack -241.5

Figures
-------

=================================== ================== ================== ==================
Figure                              top-route-3        engine in strip    top-route-5
=================================== ================== ================== ==================
Placement WNS, ideal clocks         -282.6 ps          -579.6 ps          -266.9 ps
Setup WNS after the tree (SS)       -26.3 ps           -429.2 ps          +12.6 ps
Hold after the tree (FF)            +8.6 ps            +3.4 ps            +10.0 ps
Hold buffers after the tree         71                 369                70
Global route overflow               0                  not run            0
Router markers                      66                 not run            0
Setup, extracted, router's timer    not reached        not run            -5.4 ps, TNS -8.9 ps
Sign-off setup at SS                not reached        not run            +3.5 ps
Sign-off hold at FF                 not reached        not run            +8.4 ps
core_clk insertion, skew (SS)       324.4, 44.5 ps     not run            313.7, 40.3 ps
Bank group offset, global routes    not read           not run            -87.9 ps (plan -100)
=================================== ================== ================== ==================

The router's timer reads three engine endpoints up to 5.4 ps short after
extraction; the sign-off command, with its own extraction, reads +3.5 ps.
That margin is thin, and no ECO stage has been run on it.

The sign-off checks of slack and electrical rules (run se1) pass on this
layout. The port-buffer check, which failed on 780 ADC and pix reset ports
in the first whole run, now passes.
