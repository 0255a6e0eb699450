Run top-route-1
===============

The first pass of the top from its placed netlist (TAPS = 7, netlist
d7c3456830fb) through the clock trees and global routing, against the
abstract (290ae3a3eeb2) and SS view (9aec74974838) of partition-route-2. The
clock tree stage met its aims. Global routing overflowed on 4,975 gcell
edges, so the run stopped there.

Figures
-------

Timing is from the router's own timer with wires estimated from the
placement, in both modes at SS and FF. Insertion is flat over both levels:
a partition's registers count with their pin's arrival and the insertion of
its timing view.

=================================== ==========================================
Figure                              Value
=================================== ==========================================
core_clk insertion at SS            269 to 298 ps, skew 29 ps
core_clk insertion at FF            166 to 188 ps, skew 22 ps
Partition registers, mean at SS     282 to 287 ps, the top's 281 ps (4 pads)
Bank clock pins at SS               -97.1 ps against the 556 registers that
                                    talk to them (plan -100)
pix_clk insertion at SS             at most 153 ps, ADC capture at least 109 ps
Setup WNS after repair              +31.1 ps, TNS 0
Hold after repair                   +10.1 ps, 63 hold buffers (0.1% of area)
Global route overflow               4,975 gcell edges (3,506 horizontal)
=================================== ==========================================

Cause
-----

Half the overflow lies over bank u_bank1_a and the rest along the top of the
bank row, next to the LMS engine:

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:26 usage:36 congestion:10
     bbox = (94.0500, 172.7100) - (94.6200, 173.2800)

   2,498 of 4,975 edges lie in x = 93 to 112 um (u_bank1_a),
   1,900 at y = 160 um and above

The banks close M1 to M4, so a wire that crosses a bank horizontally has M6
alone. The pair logic should stand in the channel between the two banks of
its pair, but the channels hold 157 um2 of cells, nearly all of it the 387
registers that the placement guides put there. Another 1,606 um2 stands
beside the banks, in the gaps between the pairs. A bank read then crosses a
bank to reach its logic and crosses back to the slice registers:

.. code-block:: text

   _05289_: u_bank1_b.u_ram/rd_out[51] (125,103) -> _27331_/B1 (91,94), _24006_/B2 (92,95)
   _12427_: _29906_/Y (91,93) -> u_slice1.result[50]/D (116,91)

The pair guides keep every cell but their own registers out of the
channels, so the gates that should follow their registers there cannot.
The cause therefore lies in the floorplan, which this stage does not change.
Two trials at placement show it needs more than a blockage:

=========================================== ============== =========================
Trial                                       WNS at place   Cells in the channels
=========================================== ============== =========================
placed as in this run                       -92.8 ps       157 um2, 387 registers
blockage beside the banks, guides kept      -408.6 ps      278 um2, 693 registers
blockage beside the banks, no pair guides   -315.9 ps      1,003 um2, 43 registers
=========================================== ============== =========================

Change
------

Global routing now keeps no tracks in reserve (0 in place of 0.25 on every
layer). With that the global route has no overflow, and the router closes
every signal net. This is the state of top-route-2 below. The pair logic
still crosses the banks, and the fix belongs to the floorplan.

=================================== =============== ==================
Figure                              top-route-1     top-route-2
=================================== =============== ==================
Global route overflow               4,975           0
Setup WNS on global routes          not reached     -2.7 ps after repair
Router markers on signal nets       not reached     0
Router markers on the grid          not reached     1
Setup WNS, extracted                not reached     +18.3 ps, TNS 0
Hold, extracted (FF)                not reached     +4.6 ps
Bank offset at SS, extracted        not reached     -102 to -109 ps
core_clk skew at SS, extracted      not reached     27 ps
Hold buffers                        63              268 (0.5% of area)
Cells (taps and fill aside)         33,031          33,235, 4,457 um2
=================================== =============== ==================

Open
----

* The grid marker is a VDD strap on M6 at (83.81, 2.12) to (84.02, 2.16),
  39 nm below the obstruction of u_part1. The grid puts it there, and the
  router can't move it.
* Wire length is 667 mm, 21% of it on M6. The congestion map of global
  routing stays the one to read when the floorplan changes.
* At FF the banks are clocked 59 to 69 ps early against their registers,
  not the 53 ps of the plan, because their own tree is mostly wire.
* A sign-off pass over slack, clocks and electrical on this layout found 7
  pins over the 320 ps slew limit at SS (worst 355 ps, on scan enable
  leaves), where the router's own extraction found none. Design repair on
  the global routes with a slew margin of 12% or 20% added 10,000 to 16,000
  buffers, and the routes no longer fitted, so it is left out for now.
