Partition floorplan
===================

The partition ``xtc_partition`` is hardened once and stands four times along
the south edge of the top. It is a square block of about 66 um with its data
running north: the ADC pins and the falling-edge capture registers at the
south edge, dark subtraction, the integrators and the set FIFO above them,
then the window, and the unmixer and the update offer along the north edge
under the row pins. The halo buses leave on the west and east edges at the
height of the window. The block routes on M1 to M6 and brings its supply out
on M6 for the top to join from M7.

All figures below come from run place-1, which is described at the end.

Sizes
-----

We size the core from the synthesized netlist. Every flop is later replaced
by its scan twin (DFFHQNx1 at 0.292 um2 becomes SDFHx1 at 0.365 um2), so the
core is sized for the netlist after that swap, at 58% utilization and square.
The core is then rounded up to whole sites and rows.

======================================= =======================================
Figure                                  Value
======================================= =======================================
Cells after synthesis                   13,472
Flops                                   3,481, of which 194 on the falling edge
Cell area after synthesis               2,091.6 um2
Growth from the scan swap               253.8 um2
Cell area with scan flops               2,345.4 um2
Flop share of that area                 54.1%
Utilization target                      58%
Core                                    63.612 x 63.720 um, 4,053 um2
Rows                                    236 rows of 1,178 sites
Margin, core to die                     1.08 um (four rows, twenty sites)
Die                                     65.772 x 65.880 um
Taps and endcaps                        710 cells, 20.7 um2 (0.5 points)
======================================= =======================================

Taps are set out from a distance of 25 um, staggered between neighbouring
rows, with an endcap at both ends of every row. The farthest cell is 25 um
from a tap in its own row, inside the kit's 30 um.

Pins
----

Every port is placed by name on the edge given for it in the Placitas-XTC
interface (Partition ports). North and south pins are on M5, west and east pins on M4, at least
two tracks (0.096 um) apart and 2 um clear of the corners.

====== ========================================================== ====== =====================================
Edge   Ports                                                      Count  Place
====== ========================================================== ====== =====================================
south  adc_data[191:0]                                            192    beam b in the b-th sixteenth of the
                                                                         edge, beam 0 at the west
south  pix_clk                                                    1      middle tenth of the edge
south  pix_rst_n, adc_valid, adc_sof                              3      anywhere on the edge
north  row_data[90:0]                                             91     middle 30% of the edge, under the
                                                                         bank channel
north  core_clk                                                   1      middle tenth of the edge
north  core_rst_sync_n, set_*, px_*, upd_*, pcfg_*, sts_*,        219    anywhere on the edge
       scan_en, scan_in[3:0], scan_out[3:0]
west   halo_w_in[47:0], halo_w_out[47:0]                          96     55% to 85% of the die height
east   halo_e_in[47:0], halo_e_out[47:0]                          96     55% to 85% of the die height
====== ========================================================== ====== =====================================

The ADC pins take 4.11 um for each beam's twelve bits, and the 96 halo pins
of one side take 19.8 um, an average pitch of 0.21 um. The clock pins sit
in the middle of their edges so that each tree starts from the centre of the
block.

Power grid
----------

The IR-drop limit of 2.5% of each rail is shared as 1.0% inside the partition
and 1.5% at the top. The grid runs from the cells' rails on M1 and M2 through
stacked vias to M5 straps, and from there to M6 straps that are the block's
supply pins. The M6 straps span the whole width, so every M7 strap of the top
crosses each of them.

===== ========== ========= ========== ============================================
Layer Direction  Width     Pitch      Use
===== ========== ========= ========== ============================================
M1    horizontal 0.018 um  every row  cell rails
M2    horizontal 0.018 um  every row  over the M1 rails
M5    vertical   0.216 um  1.728 um   one VDD and one VSS strap per pitch, on M5
                                      tracks (36 tracks, 32 sites)
M6    horizontal 0.288 um  2.7 um     supply pins
===== ========== ========= ========== ============================================

The M5 straps stop at the core edge. Run partition-route-1 had them run out
to the die edge, where a quarter of the north and south pins, also on M5,
lay on or against a strap and left 383 router markers that no routing could
clear (runs/partition-route-1.rst).

The drop is set by the rails between M5 straps, so the M5 pitch was chosen on
the placed netlist. Each row below is the same placement with another grid,
at SS (0.63 V) with one input toggle in ten cycles, fed along the M6 straps.
The partition draws 20.2 mW in that estimate.

============================================ ============= =============
M5 straps                                    Drop on VDD   Drop on VSS
============================================ ============= =============
0.12 um at 5.4 um, M6 at 5.4 um (platform)   3.22%         3.29%
0.216 um at 2.7 um                           1.05%         0.95%
0.216 um at 2.16 um                          0.80%         0.73%
0.216 um at 1.728 um (chosen)                0.63%         0.62%
============================================ ============= =============

The worst drop sits on a few cells of the unmixer's arithmetic, each drawing
up to 49 uW in this estimate, while the mean drop is 0.02%. The chosen grid
keeps over a third of the budget in hand for the workload's activity, which
only sign-off applies. A trial global route of the placed block used 22% of
M5 after the grid, 27% of all layers, and had no overflow left.

Scan
----

The flops are swapped for scan flops of the same edge and drive after the
grid is built, with SE on scan_en, and the tie cells that held the scan
outputs low are removed. After global placement the chains are stitched by
location. The flops of one clock edge are ordered along a serpentine of
horizontal bands, and that order is cut into equal chains where a clock edge
has two. Each SI takes the previous flop's QN, so the chains invert.

====== ================== ====== ==========================================
Chain  Flops              Count  Order
====== ================== ====== ==========================================
0      pix_clk, rising    1,728  whole core
1      pix_clk, falling   194    along the south edge
2      core_clk, rising   779    first half of the core_clk order
3      core_clk, rising   780    second half of the core_clk order
====== ================== ====== ==========================================

A chain never ends on the first stage of a synchronizer (``meta`` in
``sync_cell``). Where the order would end on one, the last other flop is
moved to the end. scan_en drives 4 buffers, which drive 110 leaf buffers of
at most 32 SE pins each, every buffer placed at the centre of its loads.

Placement
---------

Global placement is timing driven at a target density of 66%, and is
followed by the scan chains, the scan enable tree, design repair and
legalization. No region or placement guidance is used, because the placed
flops already follow the data flow:

=============== ====== ===================
Module          Flops  Mean height (um)
=============== ====== ===================
adc_capture     194    1.6
dark_subtract   210    13.9
part_config     229    16.3
integrator      262    21.9
set_fifo        1,054  25.1
window          616    30.0
unmixer         511    47.7
update_offer    399    60.4
=============== ====== ===================

Placed run
----------

Run place-1 is ``make place-partition`` on the netlist of 13,472 cells above.
Timing is at SS with the scan flops, 5% OCV and the clock uncertainties of
the functional constraints, with ideal clocks and wires estimated from the
placement. Clock wires are estimated on M5 (set_wire_rc -clock) from this
stage on. The platform's default is a thin wire of about 51 ohm/um against
19 ohm/um on M5, and would add insertion that the tree, routed on M5 and
above, does not have.

=========================================== ===========================
Figure                                      Value
=========================================== ===========================
Utilization, cells and taps over the core   60.0%
Cells after repair, without taps            14,202
Setup WNS / TNS at SS                       -21.9 ps / -4,153 ps
Worst core_clk path                         +43.2 ps
With 100 ps capture insertion               WNS 0, worst path +43.2 ps
Hold                                        not analyzed yet
Static drop, estimate                       0.63% VDD, 0.62% VSS
Floorplan check                             passed
=========================================== ===========================

Every failing endpoint is one of the 194 falling-edge capture registers of
the ADC inputs. Against the pin, their data arrive 920 ps after the rising
edge and are captured at the falling edge at 1,000 ps, less 60 ps of
uncertainty and 40 ps of setup, so with an ideal clock they miss by 22 ps
although no gate stands between pin and register. The plan gives these
registers at least 100 ps of insertion, and with that latency set for a
report they pass.

The worst core_clk path runs in ``unmixer`` from a partial-product register
through the adder tree into a sum register (767 ps of the 811 ps allowed).

Open items
----------

- Hold is judged only after the clock tree. The scan links from QN to SI are
  short and will need hold buffers there.
- The drop above is an estimate at SS. Sign-off measures it at the typical
  corner with the workload's activity.
- The abstract and timing view for the top are written from this placed
  block, so their clock arrivals are those of ideal clocks until the block
  is routed.
