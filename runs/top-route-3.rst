Run top-route-3
===============

The top at TAPS 9 (commit f29b48f, synthesized netlist of 24,754 cells)
against the views of partition-route-3, through the clock trees and routing.
It did not reach a clean route.

Figures
-------

=================================== ================== ==================
Figure                              Density 0.60       Density 0.50
=================================== ================== ==================
Placement WNS, ideal clocks         -201.2 ps          -282.6 ps
Setup WNS after the tree (SS)       -29.8 ps           -26.3 ps, TNS -689 ps
Hold after the tree (FF)            +7.1 ps            +8.6 ps
Hold buffers                        36 (0.1%)          71 (0.1%)
core_clk insertion, both levels     339.7 ps           324.4 ps
core_clk skew, both levels          54.0 ps            44.5 ps
Bank clock pins at SS               not read           -90 to -101 ps
                                                       against their own
                                                       registers (plan -100)
Global route overflow               1 gcell edge       0
Router markers                      not run            66 on signal nets,
                                                       1 on the grid
=================================== ================== ==================

Cause
-----

Every signal marker lies within 5 um of the north-west corner of u_bank1_a:

.. code-block:: text

   Violations left: 38 Short on M6, 6 Lef58EolKeepOut on M6, 4 Lef58EolKeepOut on M3, ...
     6 at ( 92.92 172.54 ) - ( 92.93 172.79 ): more nets than tracks
     6 at ( 94.41 167.30 ) - ( 95.27 168.29 ): more nets than tracks
     5 at ( 94.13 172.16 ) - ( 95.08 172.66 ): more nets than tracks

The banks close M1 to M4, and M5 over them carries the grid's straps, so
wires that turn from the gap between pairs 0 and 1 into the north band have
few tracks at the bank's corner. The gap holds pair logic that the placement
could not fit into the pair channels, and the north band holds the LMS
engine, so offers, steps and bank controls all pass that corner. Lower
placement density removed the global overflow but not the local shortage.

A trial that kept 35% of every layer free within 6 um of each bank's north
corners, to spread those wires in global routing, overflowed on 673 gcell
edges instead, tightest at (58.1, 149.3) um on the east edge of u_bank0_b
(143% of what detailed routing can fill, 9.7% of the die over 100%). The
shortage runs along the banks' edges, not only at their corners, so that
trial was dropped.

Next
----

The fix belongs to the floorplan: a wider gap or a routing corridor at the
banks' north corners (a soft blockage on the cells there), the LMS engine
placed level with the pair channels rather than above the banks, and the
M5 straps over the banks at a wider pitch where the drop allows. The
setup misses after the tree (-26 ps) are on the LMS engine and slice paths
and go with that change.

The one grid marker (M6 spacing beside u_part1 at the die's south edge) was
also seen in top-route-2.
