Run top-route-4
===============

The TAPS 7 top again (netlist d7c3456830fb, views of partition-route-2),
placed at the density of 0.50 that top-route-3 chose, through the clock
trees, routing, finish and GDS. It was run to check the fill of the rows,
which the first whole sign-off run of the top failed:

.. code-block:: text

   FAIL  lvs   fail wells: 208 n-wells reach no tap (fill every row):
               278.991,171.99 um, 278.991,137.43 um, 198.639,159.03 um ...

Cause
-----

Every such well lay in a pair channel. The rows there are 9.9 um long, with
a tap at each end, and the hold bands beside the bank pins are partial
blockages of 2.2 um at both ends of them. The filler leaves a blockage
empty, so each row was cut next to both taps:

.. code-block:: text

   ROW_505_8 274.050 .. 283.932
     274.050 274.158 TAPCELL_ASAP7_75t_R
     gap 274.158 .. 276.372
     gap 281.610 .. 283.824
     283.824 283.932 TAPCELL_ASAP7_75t_R

Fix
---

The finish stage removes the blockages before fill, since they serve only
placement. The same rows are now filled from tap to tap, and a sign-off
pass over lvs and electrical on this layout passed the wells. Its only lvs
failure is the pending row, which nothing fails under any more.

================================== ================= =================
Figure                             top-route-2       top-route-4
================================== ================= =================
n-wells with no tap                208               0
Pins over the slew limit (SS)      7                 0
Router markers, signal / grid      0 / 1             0 / 1
Setup WNS, extracted               +18.3 ps          +36.2 ps
Hold, extracted (FF)               +4.6 ps           +6.8 ps
core_clk skew, both levels (SS)    27 ps             27 ps
Bank offset against all registers  -104 to -106 ps   -79 to -84 ps
SLVT share                         19.5%             23.4%
================================== ================= =================

Open
----

* The bank group came to -100.4 ps on global routes, and to -79 to -84 ps
  against all registers once extracted, at the edge of the plan's 20 ps.
  From global routes to extraction the register tree became 35 ps faster
  and the banks' own tree 22 ps. In top-route-2 the same step moved the
  group by 3 ps. The pads need tuning on the extracted routes.
* The 780 ADC and pix reset ports still meet the partition pins with no
  port buffer, as the floorplan places them.
* The flat checks (insertion, skew and the skew schedule over both levels)
  have not run on this layout.
