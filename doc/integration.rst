Integration notes
=================

Placitas-XTC is delivered as one hardened block, ``placitas_xtc``, which the
chip places four times for its 256 beams. These notes give what chip
integration needs beyond the interface document (doc/interface.rst).

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into build/handoff/:

============================ =====================================================
View                         Content
============================ =====================================================
placitas_xtc.gds             the block with its four partitions; the banks are
                             fakeram_256x128 abstracts with no layout of their own
placitas_xtc.lef             abstract for the chip's floorplan, pins on M4 to M7
placitas_xtc_{ss,tt,ff}.lib  timing views, one session a corner
placitas_xtc.v               the final netlist
placitas_xtc.spef            parasitics of the final layout (ASAP7 has one set
                             of extraction rules)
placitas_xtc.*.sdc           the constraints by mode, with the scan ports; they
                             read the sign-off command's helper for the mean
                             clock arrival
============================ =====================================================

The timing views are written from the constraints without their driving
cells, so the chip's own drivers are counted once. Figures from views of a
layout that has not signed off are estimates.

Clocks and resets
-----------------

core_clk and reg_clk enter from the north edge, each pix_clkG from the south
edge over its partition. They are asynchronous to each other. The four
pix_clk sources must run at the same average frequency, because the set
FIFOs absorb phase but not a lasting frequency offset.

Each reset is active low and asynchronous at its pin. It must stay low for at
least 40 ns with every clock of its domain running, because every register
is reset synchronously behind a two-stage synchronizer.

The block's own core_clk insertion counts into the chip's clock budget: at
most 595 ps at SS from the pin to any register of either level, with the
bank clock pins scheduled early as doc/skew_schedule.rst gives.

Pins
----

The south edge holds, west to east, ADC group 0, group 1, the four pixel
streams, group 2, the sequencer inputs and group 3, in the order that the
detector receiver and the image assembler use. Each group's pins stand
directly over its partition's capture registers. The north edge holds the
clocks, resets, register port and scan. The exact coordinates are in the LEF.

Power
-----

The block's grid runs to M7 and takes supply from the chip's M8 and M9 over
M7 straps at a 5.4 um pitch. The static drop budget is 1.5% at the top and
1.0% inside each partition, within the 2.5% per rail of the specification,
with 4 mW for each bank. The drop is judged with an assumed bump map: one
bump for each rail every 50 um in both directions, in rows at y = 25 + 50k,
with VDD columns at x = 25 + 50k and VSS columns at x = 50k, each bump a
16 um pad that feeds every M7 strap of its net under it (signoff/placitas_xtc.toml,
written by ``make bump-sources``). On that map the top's drop is 1.40% on VDD,
at the east edge, the farthest point from a VDD column, and 0.89% on VSS (runs/signoff-placitas_xtc-2.txt).
The map is an assumption of this block. With one feed point at each bump,
or with the VSS columns shifted so that none lies on the west edge, the same
layout reads 1.9% to 3.7%, so chip integration must confirm the map or give
the real one.

Scan
----

The block has 19 chains: four through each partition (pix_clk rising edge,
pix_clk falling edge, two of core_clk) and three in the top (two of core_clk,
one of reg_clk). Shift runs at 100 MHz on every clock pin with scan_en high.
The chains use scan flops with an inverting scan output, so a pattern comes
out inverted after an odd number of inversions along a chain. The scan
shift simulation (``make scan-sim``) gives each chain's length and inversion
count.
