Top-level floorplan
===================

The top of Placitas-XTC places four hardened partitions, eight coefficient
banks and about 21,000 cells of its own logic. The macros fill half of the
die, so their sizes and the channels between them set the outline. The top's
own logic then fills the rows that are left, at low density.

Outline
-------

We derive the outline from the measured abstract of the partition and the
size of the bank macro:

=============================== ========== ===========================================
Item                            Size (um)  Derivation
=============================== ========== ===========================================
partition                       65.772 x   measured abstract, sized to 58% utilization
                                65.880
bank (fakeram_256x128)          16.720 x   macro
                                84.000
placement grid in x             0.432      common multiple of the site (0.054) and the
                                           M5 track pitch (0.048)
placement grid in y             2.16       common multiple of the row (0.27) and the
                                           M4 track pitch (0.048)
partition pitch                 77.760     partition plus at most 12 um, rounded down
                                           to the grid in x
partition channel               11.988     pitch less the partition width
die width                       306.288    3.456 at each side, three pitches and one
                                           partition, rounded up to the grid in x
die height                      192.240    die width over 1.6, rounded up to the grid
                                           in y (aspect 1.59:1)
core                            304.128 x  die less 1.08 on each side (four rows)
                                190.080
=============================== ========== ===========================================

The stack of partition, strip and bank reaches 170.4 um, and with the bank
halo and the core margin 173.5 um, so the aspect ratio sets the height and
leaves a band of 20.76 um above the banks.

The macros take 28,568 um2 of the 57,809 um2 core. After the 2 um halos the
rows hold 23,805 um2, and the top's cells (4,527 um2 placed, with taps and
repair buffers) use a fifth of that. We keep the outline at 1.6:1
rather than shrink the north band, because the spare rows take the hold
buffers of the banks and the clock tree at the later stages.

Macros
------

The partitions stand in a row along the south edge, group 0 at the west,
placed as fixed blocks in R0. Their south edge lies 2.16 um above the die
edge, which leaves room for the short wires from the ADC pins. The partition
halo removes the rows there, so no cell stands between a pin and its
partition.

=========== ===================== ======== ===============================
Instance    x (um)                y (um)   Note
=========== ===================== ======== ===============================
u_part0     3.456                 2.160    R0
u_part1     81.216                2.160    R0
u_part2     158.976               2.160    R0
u_part3     236.736               2.160    R0
u_bankG_a   partition G + 9.504   86.400   MY, pins on its east edge
u_bankG_b   bank A + 30.672       86.400   R0, pins on its west edge
=========== ===================== ======== ===============================

The two banks of pair G stand directly north of partition G, 0.31 um east of
its centre line. Bank A is mirrored so that both banks' pins (all on one edge,
M4) face a channel of 13.952 um. That width makes bank width plus channel
71 steps of the grid in x, so both banks sit on the placement grid and their
pins on the M4 tracks. The 18.36 um strip between the partitions and the
banks carries the pixel streams, the offers and the pass controls.

The banks need 50 ps of hold on every input. Next to each pin edge, just
past the end caps, a band of 2.16 um is held to 40% density. A band keeps
109 um2 free per bank, against about 60 um2 for five BUFx2 on each of the 138
inputs.

Placement guides
----------------

Registers are drawn into areas by their names. Synthesis keeps module names
only on registers, so the gates follow their registers in global placement.

==================================== ==========================================
Registers                            Area
==================================== ==========================================
u_bank_ctrlG, u_sliceG               channel of pair G, from the strip to the
                                     top of the banks
u_pixel_out                          strip over the channel between partitions
                                     1 and 2, 23.3 um wide
u_seq_input                          strip over the channel between partitions
                                     2 and 3
u_reg_port, u_lms_engine, reset      band over the banks
synchronizers
==================================== ==========================================

The reset synchronizers are found from the reset ports, two stages deep. The
register after the core reset synchronizer, which drives every core reset, is
left free so that it settles near the middle of its loads.

Pins
----

All pins are on M5. A port wired straight to a partition pin stands over or
under that pin, at its x, so its wire is a straight stub. On the south edge
that makes each ADC wire 2.16 um long. The pixel and sequencer pins are spread
evenly across their channels, where the output and input registers of the
strip reach them.

==================== ============================================ ======
South, west to east  Ports                                        Count
==================== ============================================ ======
under u_part0        pix_clk0, pix_rst0_n, adc0_*                 196
under u_part1        pix_clk1, pix_rst1_n, adc1_*                 196
channel 1 to 2       pixel0_* to pixel3_*                         92
under u_part2        pix_clk2, pix_rst2_n, adc2_*                 196
channel 2 to 3       seq_*                                        71
under u_part3        pix_clk3, pix_rst3_n, adc3_*                 196
==================== ============================================ ======

On the north edge the scan ports of chains 4G to 4G+3 stand over the scan
pins of partition G, which lie at its north corners. The rest follow in this
order, 94 pins at a pitch of 0.96 um centred on the edge, stepping past the
partitions' scan pins: core_clk, reg_clk, core_rst_n, reg_rst_n, cfg_*,
scan_en, and scan_in and scan_out of chains 16 to 18. With the scan ports
in one central block, a partition chain crossed up to 275 um of the die and
took eight or nine repeaters on each side of the partition. Over their own
partition they take three or four.

Power grid
----------

The top routes on M1 to M7 and crosses the partitions on M7 alone. Their
abstracts block M1 to M6, so the core straps on M5 and M6 stop at their
edges.

=============== ============ ========== ========== =================================
Layer           Direction    Width (um) Pitch (um) Use
=============== ============ ========== ========== =================================
M1, M2          horizontal   0.018      row        rails
M5              vertical     0.120      1.35       core straps
M6              horizontal   0.288      5.4        core straps
M7              vertical     0.544      5.4        core straps, the top's supply pins
M5 over banks   vertical     0.120      2.16       joins the banks' M4 pins to M6
=============== ============ ========== ========== =================================

Each partition is joined from the M7 straps down to its M6 supply pins.
Between M6 and M7 the vias are set 0.34 um by 0.08 um apart, because the
default arrays put cuts 34 nm apart and the rule deck asks for 45 nm.

The budget is 1.5% static drop at the top, 10.5 mV of the 0.7 V typical
supply, with the M7 pins as sources. The analysis counts each bank at 4 mW,
each partition at 20 mW (its own placed run) and the top's cells at the
default activity, 175 mW in all. Our first grid missed the budget at a
cluster of repair buffers in the LMS engine, above the banks of pairs 1 and 2.
The rails carried the current to the straps, so halving the M5 pitch did
most of the work:

========================= ================ ================
Grid (M5 / M7 pitch, um)  Worst drop VDD   Worst drop VSS
========================= ================ ================
2.7 / 10.8                2.13%            2.21%
2.7 / 5.4                 1.89%            1.77%
1.35 / 10.8               1.40%            1.37%
1.35 / 5.4                1.06%            1.06%
========================= ================ ================

These figures were taken with the scan ports in one central block. With the
partition scan ports over their partitions the chosen grid reads 0.96% and
1.02%.

We keep 1.35 and 5.4. With their spacing the M5 pairs close about a third of
the M5 tracks, which the top can spare because its rows are a fifth full.

Scan chains
-----------

Every flop of the top becomes its scan twin of the same drive and threshold
(DFFHQN to SDFH, DFFLQN to SDFL) after the power grid, with SE on scan_en.
After global placement the flops are stitched by location. Each clock's
flops are ordered along a snake over bands of 10.8 um, the core_clk order is
cut in two halves, and each SI takes the QN of the flop before it, so the
chains invert. No chain may end on the first stage of a synchronizer.

======= ========== ====== ==============================================
Chain   Clock      Flops  Route
======= ========== ====== ==============================================
0 to 15 partition  own    port to partition G (chains 4G to 4G+3) to port
16      core_clk   1894   south half of the snake
17      core_clk   1894   north half of the snake
18      reg_clk    141    register port
======= ========== ====== ==============================================

The functional constraints hold scan_en at 0. The placement step lifts that
case analysis, so that scan_en gets a buffer tree (fanout 32 at most) and the
shift paths are repaired with the rest.

Placed run
----------

Run top-1, the first placement of the top, took the netlist with sha256
d7c3456830fb (21,101 cells, 3,929 flops) against the abstract (485b2b9a51ff)
and SS timing view (a0176e30067b) of the partition's first placed run. Timing is at SS with
the functional constraints, 5% OCV, 10% on the banks and ideal clocks.

================================== ============ ====================================
Path                               Worst slack  Note
                                   (ps)
================================== ============ ====================================
bank read to partition row pins    +282.7       row mux in the pair channel
LMS loop, bank to slice result     -70.2        about 650 ps of logic after rd_out
pixel outputs                      +230.2       about 75 um down the channel
sequencer inputs                   +248.3
core_clk, worst                    -241.6       LMS engine, op_x to a_sum
core_clk into pix_clkG             -357.8       pcfg_* at the partition pins
reg_clk                            +5375.5
hold, worst                        +34.0
================================== ============ ====================================

WNS is -357.8 ps and TNS -56.5 ns, over 493 core_clk endpoints and 76 at the
partitions' pix_clk pins. Placement is legal (check_placement), the early
sign-off run finds every cell within reach of a tap, and scan_en and the core
reset net have buffer trees. The worst static drop is 0.96% on VDD and 1.02%
on VSS.

The failing paths are not wire-bound:

* core_clk into pix_clkG. The partition's timing view captures pcfg_* and
  core_rst_sync_n in pix_clk, and the constraints give this crossing no bound
  yet, so it is timed as a synchronous path with 10 ps between edges.
* The LMS engine's multiply and sum stages carry about 1 ns of adder logic in
  one cycle (op_x to a_sum, a_sum to b_product).
* The LMS loop spends about 650 ps after the 240 ps bank read, most of it in a
  serial parity chain after the saturation. The planned early bank clock
  (100 ps) would close it, but with little margin.
* sts_pix_up and set_ready of one partition reach the bank addresses of the
  far pair through the pass decision in the same cycle (u_part3 to
  u_bank_ctrl0, about 250 um and twelve levels, -165 ps).

Open items
----------

* The floorplan check follows at most four buffers for a whole partition
  chain, in and out together. At the top a partition chain takes three or
  four repeaters on each side, so the check reports chains 0 to 15 as broken.
  Counting afresh behind the partition, or allowing eight, passes all 19.
* Hold is reported with ideal clocks only. The bank hold buffers, the clock
  tree and the early bank clock come at the next stage.
* The drop is computed with default activity and the partitions' own
  estimate, not the workload. The M5 straps have not yet been tried against
  the router.

At TAPS 9
---------

The partitions measured 68.634 x 68.850 um at TAPS 9 (partition-route-3), and
the same derivation gives a die of 316.656 x 198.720 um, 62,926 um2 at 1.59 to
1 (top-route-3). The channels between partitions stay at 11.988 um.
