Integration notes
=================

Placitas-XTC is delivered as one hardened block, ``placitas_xtc``, which the
chip places four times for its 256 beams. The block holds four instances of
the partition ``xtc_partition`` and eight fakeram_256x128 banks. These notes
give what chip integration needs beyond the interface document
(doc/interface.rst). The figures below come from top-route-7 with
partition-route-5, the layouts of release 1.1 signed off in
runs/release-1.1.rst, unless a row names another run.

Hand-off views
--------------

``make handoff`` writes every view of the block from its final layout into
build/handoff/:

========================================= ==============================================
View                                      Content
========================================= ==============================================
placitas_xtc.gds                          the block with the layout of its four
                                          partitions, and the banks as empty
                                          fakeram_256x128 cells
placitas_xtc.lef                          abstract, with the signal pins on M5, VDD and
                                          VSS on M7 and M1 to M7 closed over the block
placitas_xtc_{func,shift}_{ss,tt,ff}.lib  timing models, one for each mode and corner
placitas_xtc.v                            the final netlist
placitas_xtc_{ss,tt,ff}.spef              parasitics of the final layout
placitas_xtc.{func,shift}.sdc             the constraints of each mode
xtc_partition.lef,                        the partition's abstract and timing views,
xtc_partition_{ss,tt,ff}.lib              which the netlist needs
placitas_xtc_spares.list,                 the spare cells of each level (instance,
xtc_partition_spares.list                 master, group, kind), which the chip's
                                          checks of unclocked registers and unloaded
                                          outputs pass by name
========================================= ==============================================

Each timing model is written in a session of its own with one corner loaded,
because with several corners loaded a model takes the slow clock-to-output
into the fast one. The models leave out the driving cells of the
constraints, so the chip's own drivers are counted once. The func and shift
models differ only in rounding. The ASAP7 scan flops keep a setup and hold
arc on D that has no condition on SE, so holding scan_en at 0 or 1 removes
no arc, and the mode's periods do not enter a model.

The constraints are written from the final layout with its parasitics, so
every clock, port budget and exception stands as a plain SDC command with
its number. The committed constraints take their mode from Tcl variables
and their port budgets from a helper of the sign-off installation, and chip
integration has neither. A budget that counts from the mean clock arrival
names a register clock pin near that mean with ``-reference_pin``. That pin
is chosen at SS, where sign-off chooses one at each corner, so a port path
at FF can read a few tenths of a ps apart from sign-off. The files also keep
the driving cell and the load of every port, and they name no library, so
one file serves every corner.

The parasitics are extracted as sign-off extracts them. ASAP7 has one set of
extraction rules, so the three corners' files are the same extraction.

``make handoff-check`` reads the views back in a plain timing session, with
the netlist, the Liberty of the cells, banks and partitions, the parasitics
and the constraints alone. At SS and FF in both modes the worst setup and
hold slacks agree with sign-off within 0.2 ps (runs/handoff-1.rst). Figures
from views of a layout that has not been signed off are estimates.

Clocks
------

core_clk and reg_clk enter from the north edge, each pix_clkG from the south
edge under its partition. They are asynchronous to each other. The four
pix_clk sources must run at the same mean frequency, because the set FIFOs
absorb phase but not a lasting frequency offset. Within the specified 0.1%
and the 12 ns window for the frame starts, a line of up to 2,600 sets streams
whole. In a longer line the faster group's FIFO fills, and the block loses
that line as a frame and counts it in FRAMES_LOST (specification, "Raster
scan"). The scan sequencer should keep lines within the longest line, or
read FRAMES_LOST after each long line.

The table gives the insertion of each clock port, made by
``make clock-insertion`` from the final layout. A time is the rising edge's
arrival at a sink, midway between early and late, counted from the port and
driven by the BUFx4_ASAP7_75t_R of the constraints. The partitions'
registers count from the partition pin with the insertion that the
partition's view gives at that pin's slew. The mean over the top's
registers is the mean arrival that the port budgets count from, and it
agrees with sign-off's (runs/handoff-1.rst).

.. include:: generated/clock_insertion.rst

The block's core_clk insertion counts into the chip's clock budget: at most
595 ps at SS from the pin to any register of either level. The bank clock
pins are clocked about 100 ps early on purpose (doc/skew_schedule.rst). The
chip's tree should balance the core_clk pin against the mean of the
registers, not against the banks. pix_clkG has no tree in the top, since
its pin stands under the partition's own pin. The timing models also give
each clock pin's insertion against its input slew, as min and max clock
tree paths.

Resets
------

Each reset is active low and asynchronous at its pin. It must stay low for
at least 40 ns with every clock of its domain running, because every
register is reset synchronously behind a two-stage synchronizer. The pin is
timed only to the first stage of each synchronizer, within the bound below,
and has no hold check.

============= ========== ===================================================== =========
Pin           Domain     First stage                                           Bound
============= ========== ===================================================== =========
core_rst_n    core_clk   ``u_core_rst_sync.u_sync.meta``                       888.9 ps
core_rst_n    reg_clk    ``u_reg_port.u_core_rst_reg.u_sync.meta``             10000 ps
reg_rst_n     reg_clk    ``u_reg_rst_sync.u_sync.meta``                        10000 ps
reg_rst_n     core_clk   ``u_reg_port.u_reg_rst_core.u_sync.meta``             888.9 ps
pix_rstG_n    pix_clkG   ``u_pix_reset.u_sync.meta`` of partition G            1000 ps
============= ========== ===================================================== =========

The resets need no order. Each clears its own domain, and the crossings hold
what depends on another domain until that domain is out of reset:

- While core_rst_n is low the register port holds new requests. After it
  the state is RESTORE, and coefficient accesses wait until the copy ends.
- A reg_rst_n during an access lets the access in core_clk finish without
  an acknowledge.
- After pix_rstG_n, group G rejoins at the first frame start launched by
  the fourth or a later rising edge of pix_clkG (interface, Top ports), and a
  dark-offset access of that group waits while its reset is low.

Port budgets
------------

Budgets in core_clk and reg_clk count from the mean clock arrival at the
port's registers, so the chip's tree insertion cancels out of them. The ADC
budgets count from pix_clkG at the pin, and the paths between pix_clkG's two
edges carry 100 ps more uncertainty for setup and for hold, for the duty
cycle of 45% to 55% (doc/constraints.rst, ADC capture). Every input is taken
as driven by a BUFx4_ASAP7_75t_R, and every output carries 5 fF.

============================= ========= ============ =============== ================
Ports                         Clock     Counted from Input min / max Output min / max
============================= ========= ============ =============== ================
adcG_data, adcG_valid,        pix_clkG  pin          100 / 900 ps
adcG_sof
seq_*                         core_clk  mean arrival 0 / 445 ps
pixelG_data, pixelG_valid     core_clk  mean arrival                 0 / 360 ps
cfg_req, cfg_we, cfg_addr,    reg_clk   mean arrival 0 / 4000 ps
cfg_wdata
cfg_ack, cfg_rdata            reg_clk   mean arrival                 0 / 4000 ps
scan_in, scan_out, func       of chain  mean arrival 0 / 300 ps      0 / 300 ps
scan_in, scan_out, shift      of chain  mean arrival 0 / 4000 ps     0 / 4000 ps
============================= ========= ============ =============== ================

The functional budgets stay in force in shift mode. The top has no register
on pix_clkG, so the ADC ports and the scan ports of the pix_clk chains count
from pix_clkG at the pin in both modes. The ADC window behind the budgets is
in doc/interface.rst (Top ports).

Scan
----

The block has 19 chains. Shift runs at 100 MHz on every clock pin with
scan_en high, and the functional mode holds scan_en low. scan_en is static
and is not timed. Each flop's scan input takes the QN of the flop before it,
so a chain with an odd number of inversions gives its pattern back inverted.
Lengths and inversions come from the scan shift simulation of release
1.4's final netlists. The spare flip-flops are on no chain.

========= ======================== ============ ==================
Chain     Flops                    Length       Output inverted
========= ======================== ============ ==================
4G        pix_clkG, rising edge    1,729        yes
4G+1      pix_clkG, falling edge   194          no
4G+2      core_clk, partition G    865          yes
4G+3      core_clk, partition G    865          yes
16        core_clk, top            2,275        yes
17        core_clk, top            2,274        no
18        reg_clk, top             141          yes
========= ======================== ============ ==================

Chain n runs from scan_in[n] to scan_out[n], with G from 0 to 3. The ports
of chains 0 to 15 stand over the scan pins of their partition, and those of
chains 16 to 18 among the north pins.

Pins
----

All signal pins are on M5, 0.024 by 0.096 um, on the south and north edges.
The tables below are generated by ``make pin-order`` (flow/pin_order.py)
from the final DEF. Each row is a run of neighboring pins of one port.
Within a run of an ADC bus the bits follow the partition's capture
registers, not their index order, and the LEF gives each pin. The south
edge holds the order that the detector receiver and the image assembler
use. Each group's pins stand directly over its partition's capture
registers.

.. include:: generated/pin_order.rst

Power
-----

VDD and VSS are the block's M7 straps, 0.544 um wide and 5.4 um apart for
each net, running over the whole height (y = 1.071 to 197.649 um). There are
59 of each, VSS from x = 2.08 um and VDD from x = 2.752 um, so every pair
stands 0.672 um apart. The chip connects its M8 to them. ``make handoff``
checks that both pins are in the abstract and prints these figures from it.

The static drop budget is 1.5% at the top and 1.0% inside each partition,
within the 2.5% per rail of the specification, with 4 mW for each bank. The
drop is judged with an assumed bump map: one bump for each rail every 50 um
in both directions, in rows at y = 25 + 50k, with VDD columns at x = 25 + 50k
and VSS columns at x = 50k. Each bump is a 16 um pad that feeds every M7
strap of its net under it, at points 2 um apart (signoff/placitas_xtc.toml,
written by ``make bump-sources`` from flow/bump_sources.py). The map is an
assumption of this block, and the drop depends on it:

======================================== ============ ========== ========== ======================
Feed                                     Points       VDD drop   VSS drop   Run
======================================== ============ ========== ========== ======================
assumed map, 16 um pads, streaming       648 / 720    1.42%      0.76%      sign-off of
workload                                                                    top-route-8
assumed map, 16 um pads, streaming       648 / 720    1.65%      0.98%      runs/power-1.2.rst,
workload, release 1.0                                                       top-route-6
assumed map, 16 um pads                  648 / 720    0.99%      0.54%      sign-off of
                                                                            top-route-7
assumed map, 16 um pads, release 1.0     648 / 720    1.47%      0.89%      sign-off of
                                                                            top-route-6
one point per bump, on the nearest strap 24 / 24      2.89%      3.30%      runs/handoff-1.rst,
                                                                            top-route-5
VSS columns moved off the west edge      648 / 648    1.40%      1.91%      runs/handoff-1.rst,
                                                                            top-route-5
======================================== ============ ========== ========== ======================

The VDD drop peaks at the east edge, the farthest point from a VDD column.
The rows without a release name were judged at release 1.1's workload of
short frames. At the streaming workload of release 1.2 the block draws
90.8 mW and the drop stays inside the top's 1.5%, by 0.08 points, so the
grid is unchanged. Chip integration must confirm the map or give the real
one.

Clock gates
-----------

Release 1.1 gates the clocks of 2,006 flip-flops in each partition and
1,362 at the top, and of each bank's clock pin, with the kit's integrated
clock gates (ICGx2). Every gate's test enable is scan_en, so scan_en must
be 1 through every shift and 0 in functional operation, as before. The
gates sit inside the block's own trees, and the clock insertion table above
counts the gated registers with the rest. At the streaming workload the
block draws 90.8 mW at TT, the banks' 4 mW each for the drop and the four
partitions included, against 114.0 mW for release 1.0 on the same workload
(runs/power-1.2.rst).

Shift-mode constraints
----------------------

The Liberty of ICGx2 gives three CLK to GCLK arcs: one for both edges with
no condition, and two for the falling edge only, with the conditions
``ENA + !ENA*SE`` and ``!ENA*!SE``. A timer that propagates constants
evaluates these conditions, and where one of them is true it drops the arc
without a condition, which is the only rising arc. A constant 1 on SE or
ENA therefore stops every rising edge at the gate, and the registers behind
it are left unclocked without an error. OpenSTA behaves this way, and so
does the timer of OpenROAD. The sign-off command reads the kit's sequential
libraries with the first condition removed, so it times these registers with
scan_en held at the port.

The hand-off shift constraints hold scan_en at 1 on its loads instead of on
the port, and leave the gates' SE pins free. A free SE times the same as an
SE at 1, because the gate then passes the clock whatever ENA does.

============================== ====== ==========
Pins                           Count  In shift
============================== ====== ==========
SE of the scan flops (SDFH)    4,690  1
scan_en of u_part0 to u_part3  4      1
SE of the clock gates (ICGx2)  20     free
scan_en port                   1      free
============================== ====== ==========

A chip-level timer must hold scan_en in the same way, at these pins and
never at the block's scan_en pin or on the chip net that drives it, unless
its ICG Liberty lacks the condition. With the port held, 1,362 gated
registers and the clock pins of the eight banks are unclocked in shift, and
the worst setup at SS reads 507.2 ps where sign-off reads 439.6 ps
(runs/handoff-2.rst). ``make handoff-check`` fails on any unclocked register
and on any scan flop whose SE is not at the mode's value.

Note that check_setup lists the 20 gates' SE pins as unconstrained
endpoints in shift. scan_en is static through shift, so they need no check.
The partitions' scan_en pins have no arcs in their timing views, and the
value there only states the mode. A chip that times the partitions from
their netlists must hold the SE pins of the partitions' own scan flops
instead, since the partition pin would also reach their gates.

Bank model
----------

The fakeram_256x128 banks have a typical view only. Sign-off times them at
every corner with that view and 10% derates on their cells. Every figure
that rests on the banks' timing is therefore an estimate:

- setup of the bank reads into the slices and of the row read into the
  partitions,
- hold at the bank inputs, which need 50 ps, and the bank clock group's
  offset that provides it,
- the 4 mW of each bank in the power and drop figures.

The GDS carries no layout for the banks, so the chip must place the real
memories' layout in the eight empty cells.

Spare cells
-----------

From release 1.4 both levels hold groups of spare cells for fixes in metal
alone (specification, Spare cells). The tables below are generated by
flow/spare_table.py from each level's final DEF and the spare list that the
floorplan check writes for it. A group's centre is the centre of its cells'
bounding box, in um from the south-west corner of its level's die. The
partitions stand in R0, so a partition group's place in the block is its
centre plus the origin of u_part0 to u_part3 (doc/top_floorplan.rst,
Macros).

**Partition, in each of u_part0 to u_part3**

.. include:: generated/spares_partition.rst

**Top**

.. include:: generated/spares_top.rst

A fix uses the group nearest to the logic it changes. The wires from the
group's tie net to the input pins that the fix needs are cut, and those
pins and the spare's output are connected to the fix's nets, in the metal
and via layers alone. Inputs that the fix does not use stay tied. A spare
flip-flop takes its clock from a nearby leaf of its clock's tree and is
stitched into the nearest chain, as release 1.3's discard register was. A
spare clock gate's SE goes to scan_en like every other gate's (Clock
gates). A spare that is put to use must leave the spare list of the fixed
layout, because the project's checks fail on a listed spare that a clock
reaches or that stands on a chain. In the netlist the unused spares are
cells whose outputs drive nothing, and a chip-level check of unloaded
outputs should pass them by their ``spare_g`` names.

Release 1.4 is laid out again at both levels, so every hand-off view comes
from new layouts. Ports, modes and constraints do not change, and the
release record compares both levels' LEF and pin-order tables with release
1.3's (runs/release-1.4.rst). The spares add no timed path, since their
inputs are tied and their outputs open, but the new placement, trees
and routing move every figure of the timing models. Worst setup at SS is
+33.6 ps (+33.4 ps in release 1.3), worst hold at FF +8.0 ps (+11.9 ps),
and core_clk arrives at the registers of both levels from 338.2 to 368.2
ps, 30.0 ps of skew (328.3 to 364.6 ps, 36.2 ps), in sign-off and the flat
checks of top-route-9 (runs/checks-placitas_xtc-6.txt). The clock
insertion, pin and scan tables of these notes are made from release 1.4's
final layouts, and the pin tables equal release 1.3's. At the streaming
workload the block draws 91.0 mW (90.8 mW), of which the spares' leakage is
0.43 uW at the top and 0.04 uW in each partition.

Release 1.5
-----------

Release 1.5 gates the LMS engine's clocks and recovers power after timing
repair at both levels. Ports, pins, modes, constraints, the skew schedule
and the spare plan do not change, and the release record compares both
levels' LEF and pin-order tables with release 1.4's (runs/release-1.5.rst).
Both levels are laid out again, so every timing view comes from new
layouts. In the partition the recovery moved cells to RVT on paths with
slack to spare, which lengthens those arcs of the partition's timing views
that stay over the repair margin; the binding setup at FF on the ADC
capture gained 1.2 ps. At the block's pins the worst setup at SS is +29.9
ps (+33.6 ps in release 1.4), inside the register file, and the worst hold
at FF is +11.1 ps (+8.0 ps), in sign-off of top-route-10. core_clk arrives
at the registers of both levels from 334.3 to 371.9 ps, 37.6 ps of skew
(30.0 ps). The spare lists keep their names and places. At the streaming
workload the block draws 87.33 mW
(91.03 mW) and each partition 7.377 mW (7.482 mW), and the drop at the top
is 1.25% on VDD and 0.71% on VSS (1.44% and 0.74%) on the same assumed bump
map (runs/power-1.5.rst).

Release 1.6
-----------

Release 1.6 mends the register port, the register file and the partition's
FIFO read side at the crossings where a reset or a swap met an access in
flight (specification, RTL freeze). Ports, pins, modes, constraints, the
skew schedule and the spare plan do not change. Both levels are laid out
again with release 1.5's flow, so every timing view comes from new
layouts. At the block's pins the worst setup at SS is +27.9 ps (+29.9 ps in
release 1.5) and the worst hold at FF +12.1 ps (+11.1 ps), in sign-off of
top-route-11, and flat timing reads +30.0 ps and +11.1 ps. core_clk
arrives at the registers of both levels from 320.0 to 355.1 ps, 35.2 ps of
skew (37.6 ps). At the streaming workload the block draws 86.81 mW (87.33
mW) and each partition 7.402 mW (7.377 mW), and the drop at the top is
1.28% on VDD and 0.71% on VSS (1.25% and 0.71%) on the same assumed bump
map. The register port's acknowledge now stays high until cfg_req falls,
also across a core reset, and may still come, with its data, up to three
reg_clk cycles after core_rst_n falls (interface, Register port). A line
streams whole up to 2,600 sets (Clocks above).

What the chip must check
------------------------

The block's sign-off does not cover the following, and chip integration
must:

- the supply feed and the drop on the real bump map,
- the banks' real layout, timing and power,
- the clock and ADC timing at the pins: one mean frequency for the four
  pix_clk sources (Clocks above), and the pix_clk duty cycle, the ADC data
  window and the frame-start window of doc/interface.rst (Top ports),
- reset pulses as long as the Resets section asks, with the clocks running,
- the chip's drivers and loads against the BUFx4_ASAP7_75t_R and 5 fF of the
  constraints,
- antenna rules, which the ASAP7 kit does not give, and crosstalk, since the
  timing counts every coupling capacitance as grounded.
