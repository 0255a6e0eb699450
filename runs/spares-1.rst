Spare cells: checks, positions and power
=========================================

The spare groups of release 1.4 as built by partition-route-6 and
top-route-9, and the checks that hold them. The positions are in the
integration notes (``make spare-tables``, doc/generated/spares_*.rst), and
the kinds and rules in the specification, "Spare cells".

Groups
------

========================= ======================== ========================
Figure                    Partition                Top
========================= ======================== ========================
Groups                    25 (5 by 5 grid)         58, 23 with a clock gate
Cells, area               400, 43.0 um2            951, 105.3 um2
Share of placed logic     2.2% of 17,812 cells     2.3% of 41,136 cells
Farthest logic cell       11.42 um (limit 15)      28.51 um (limit 30)
Beside the partitions     -                        39.53 um (limit 45)
Farthest from a gate      -                        55.48 um (limit 60)
Leakage, streaming        0.04 uW                  0.43 uW
workload (TT)
========================= ======================== ========================

The distances are the floorplan check's on the final layouts
(``make spares-final-partition spares-final-top``), the leakage the sum of
the spare rows of sign-off's per-instance power table. Every placed spare is
in the final layouts (``Spares placed 400, final 400`` and ``951, final
951``), and a comparison of the placed and final DEFs' COMPONENTS lines
found every spare with the same master, location, orientation and FIXED
status at both levels (0 of 400 and 0 of 951 changed). The masters are RVT but for the top's AO22x1, XOR2x2 and XNOR2x2,
which its netlist uses most in LVT.

The floorplan check seen to fail
--------------------------------

A copy of the placed partition's DEF with three faults: spare_g03_nand0/A
taken off its tie net, spare_g05_dff/CLK moved onto core_clk, and
spare_g07_inv1/Y joined to the net of spare_g08_nand0/A. Exit 1, with these
lines among others:

.. code-block:: text

   FAIL spares: spare_g03_nand0/A is not tied to its own group's tie cell
   FAIL spares: spare_g05_dff/CLK is not on its group's low tie
   FAIL spares: spare_g05_dff/CLK is not tied to its own group's tie cell
   FAIL spares: spare_g07_inv1/Y drives spare_g08_ao22/A1
   FAIL spares: spare_g08_ao22/A1 is not tied to its own group's tie cell

A copy of the final partition's DEF without spare_g12_xnor, checked against
the placed list:

.. code-block:: text

   Spares placed 400, final 399
   FAIL spares: 399 spares, below the 400 placed; missing spare_g12_xnor
   FAIL spares: group 12 holds 0 xnor cells, not 1

The first top layout failed the distance rules (top-route-9):

.. code-block:: text

   FAIL spares: 1045 logic cells lie more than 30 um from a spare group, the farthest 58.64 um (u_part3_18459)
   FAIL spares: 74 logic cells lie more than 60 um from a spare clock gate, the farthest 77.17 um (u_part3_18444)

The other checks seen to fail
-----------------------------

On copies of partition-route-6's sign-off run and placed DEF with an added
listed group (g99) and an unlisted flip-flop, extra_unclocked_dff, whose
CLK, D, SE and SI are tied low:

.. code-block:: text

   FAIL unclocked clock pin extra_unclocked_dff/CLK
     setup in mode func at SS, ... 1 unclocked registers (first extra_unclocked_dff/CLK), 26 spares left out
   FAIL partition: clock_tree, see ...
   FAIL partition: timing_func_SS, see ...
   1 of 3654 scan flops are on no chain, 26 spares left out
   ERROR: tests/scan/scan_tb.sv:101: SCAN FAIL: 1 of 4 chains, 26 spares left out

The placement gate on the placed partition with a list that lacks
spare_g03_dff, and with an empty list:

.. code-block:: text

   FAIL clocked: spare_g03_dff/CLK
   place gate: 1 failures, 24 pins of 399 spare cells left out
   place gate: 25 failures, 0 pins of 0 spare cells left out

A list that names spare_g98_dff, which the layout lacks, fails every check
that reads it (``spare_g98_dff is not in the design``), and so do a missing
list and an unparsed line. The flat checks were seen to fail on the same
unlisted flip-flop in each partition instance (``FAIL unclocked clock pin
u_part0/extra_unclocked_dff/CLK`` and the others), on release 1.3's top
with the partition copies; the top's own spares were not part of that case.

Not checked
-----------

No spare has been used: the metal-only ECO stage is written when a fix
calls for it.
