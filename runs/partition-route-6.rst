Run partition-route-6
=====================

The partition of release 1.4, from synthesis to GDS on the RTL that carries
the overflow fix (the integrator's discard register), with 25 spare groups
made in the placement stage. The floorplan, grid, skew settings and repair
margins are release 1.3's. Layout scripts of commit e714791; the sign-off
run that the figures come from is the working run on that layout
(runs/signoff-xtc_partition-6.txt), and the release run of the same
scripts from a clean clone is in runs/release-1.4.rst.

Trials that decided something
-----------------------------

- First layout with spares (commit 14281a1). The placed partition passed
  the floorplan check with its spares (60.2% without and 61.2% with them,
  farthest logic cell 11.31 um from a group against 15 um), and the route
  closed. Sign-off failed the port rule: ``2 ports meet logic with no
  buffer or pad between: pcfg_wdata[1], pcfg_wdata[4]``. Setup repair at
  the tree stage had hung two loads of a gate on each port net beside the
  port buffer (``pcfg_wdata[1] ( PIN pcfg_wdata[1] ) ( rebuffer7 A ) (
  _27971_ A3 ) ( _27971_ A2 )``). Fix: the port nets are held with
  dont_touch once the port buffers are in (818 nets, the clocks and scan_en
  aside).
- The same layout's abstract differed from release 1.3's: the pin placer
  follows the netlist, and the new RTL moved the south ADC pins by up to
  1.3 um (``RECT 34.368 0 34.392 0.084`` became ``RECT 35.232 0 35.256
  0.084``). Fix: the floorplan places every pin from a table frozen with
  release 1.2 (flow/partition/pin_table.txt, written by flow/pin_table.py
  from release 1.3's routed partition). The new abstract equals release
  1.3's line for line.

What each stage did
-------------------

- Placement: 25 groups of 16 cells (TIELOx1, TIEHIx1, INVx1, BUFx2,
  HB1xp67, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AOI22x1, XOR2x2, XNOR2x2 and
  SDFHx1, all RVT) on a 5 by 5 grid, 400 cells and 43.0 um2. Utilization
  60.3% without the spares and 61.3% with them; the farthest logic cell
  lies 11.42 um from a group. Chain 0 holds 1,729 flops with the discard
  register; the spares are on no chain.
- Tree stage: 321 hold cells (0.9% of the cell area); port nets held.
- Route stage: no global-route overflow, no router marker, no antenna
  violation.
- ECO stage: every scene met both margins, so 6_eco.odb is 6_route.odb.
- Finish: 2,864 um2 of cells with fill, 64.6% of the core with the spares
  (63.6% without); every placed spare is still in place.

Figures
-------

================================== ================= =================
Figure                             eco-2 (rel. 1.3)  partition-route-6
================================== ================= =================
Sign-off setup, func SS            +56.0 ps          +50.9 ps
Sign-off setup, worst (FF capture) +30.2 ps          +29.3 ps
Sign-off setup, shift SS           +113.7 ps         +118.7 ps
Sign-off hold, FF                  +10.0 ps          +9.8 ps
Router's timer, func SS            +46.0 ps          +34.7 ps
Router's timer, func FF (setup)    +30.7 ps          +29.7 ps
Router's timer, hold FF            +10.9 ps          +10.3 ps
Cell area (sign-off)               2,775.8 um2       2,842.6 um2
Power, streaming workload          7.47 mW           7.48 mW
Static drop, VDD                   0.062%            0.059%
================================== ================= =================

The func SS setup figure lost 5.1 ps. Both runs' worst SS path runs through
the unmixer from a row register to a partial-sum register over a carry
chain of full adders: u_unmixer.row[21] to partial[0][22] in release 1.3
(752.2 ps from clock pin to D, three full adders) and u_unmixer.row[83] to
partial[4][9] now (765.5 ps, four full adders), with 6.8 ps less launch
insertion and 5.2 ps less capture insertion. The new netlist
comes from new synthesis of the changed RTL, and the path has 50 ps of
slack, above the 28 ps that repair aims at, so repair does not shorten it.
The partition's binding figure is setup at FF on the ADC capture, which
moved by 0.9 ps. The router's own SS figure fell further (46.0 to 34.7
ps) for the same reason: it is well above the repair margin, and nothing
is repaired towards it.

core_clk's skew in the partition alone rose from 8.6 to 14.3 ps (own
clock check at SS). The latest registers are the upd_x port registers at
the north pins, at 148.0 ps as in release 1.3 (147.7 ps); the earliest are
u_window.pixels and u_unmixer.partial on a leaf at 133.7 ps, where release
1.3's earliest (u_window.set_pixels) stood at 139.1 ps. The tree builder is
bounded at 30 ps here, and the figure that the limit judges, over both
levels, is 30.0 ps (36.2 ps in release 1.3).

Not checked here: the spares' use in a metal-only fix, which no fix has
called for yet.
