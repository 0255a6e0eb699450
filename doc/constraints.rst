Placitas-XTC constraints
========================

Both levels are timed in two modes, ``func`` and ``shift``, each from one
file that sets the clocks and the mode and then reads the parts that the
modes share. Times are in ps and capacitances in fF, the units of the ASAP7
Liberty, and every mode file checks them with ``set_units``.

=================================== ==================================================
File                                Contents
=================================== ==================================================
``xtc_partition.func.sdc``          partition clocks at speed, scan_en held at 0
``xtc_partition.shift.sdc``         partition clocks at 100 MHz, scan_en held at 1
``xtc_partition.common.sdc``        uncertainty, derates, port budgets, resets,
                                    crossings and scan ports
``xtc_partition.drive.sdc``         driving cells and output loads
``placitas_xtc.func.sdc``           top clocks at speed, scan_en held at 0
``placitas_xtc.shift.sdc``          top clocks at 100 MHz, scan_en held at 1
``placitas_xtc.common.sdc``         as at the partition, with the bank derates
``placitas_xtc.drive.sdc``          driving cells and output loads
``placitas_xtc.flat.sdc``           the partitions' pix_clk to core_clk bound, read
                                    after a mode file when both levels are timed flat
=================================== ==================================================

Clocks
------

Every clock has its own port and is asynchronous to the others. The four
pix_clk sources run at the same mean frequency but have no fixed phase, so
each gets its own clock at the top.

============ ============ ========= ========== =================
Clock        Level        func      shift      Uncertainty
                                               setup / hold
============ ============ ========= ========== =================
core_clk     both         888.9 ps  10000 ps   27 / 8 ps
pix_clk      partition    2000 ps   10000 ps   60 / 8 ps
pix_clk0..3  top          2000 ps   10000 ps   60 / 8 ps
reg_clk      top          10000 ps  10000 ps   300 / 8 ps
============ ============ ========= ========== =================

Modes
-----

In ``func`` the scan enable is held at 0 by case analysis, so the flops take
their data inputs. In ``shift`` it is held at 1 and every clock pin runs at
100 MHz, as the tester drives them. The functional port budgets stay in force
in ``shift``. At 10 ns they are loose, and they keep the outputs and the chain
ends constrained in both modes.

Derates
-------

Cells and nets take 5% on both sides (0.95 early, 1.05 late). The
fakeram_256x128 banks have a typical view only, so their cell delays take
10% (0.90 and 1.10). The 218 ps access of the view becomes 240 ps late, which
is the access that the row budget below starts from.

Driving cells and loads
-----------------------

Every input, the clock ports included, is driven by ``BUFx4_ASAP7_75t_R``.
At the partition that is the kind of buffer that the top puts in front of a
hardened pin after repair. At the top it stands for the output stage of the
neighboring block. A drive of 4 keeps the input slew realistic without
hiding a weak port buffer.

Every output carries 5 fF. That is a register or buffer pin (about 0.6 fF)
and some 25 um of wire at 0.17 fF/um, the length from a partition pin to the
top logic in the strip, or from a top pin to the next block.

These lines stand in files of their own. The timing views of the partition
are written with ``timing_views`` set to 1, which leaves them out, because a
driving cell on a clock port would be counted into every arc of the views.

Port budgets
------------

Budgets on core_clk and reg_clk count from the mean clock arrival at the
registers of the port. The common files take ``at_mean_arrival`` from the
sign-off helper, after the clocks, the case analysis and the loads. It gives
``-clock`` before the clock tree is built and adds ``-reference_pin`` once the
files are read again with ``clock_tree_built`` set to 1. The ADC budgets are
taken against pix_clk at the pin.

Top
~~~

============================= ========= ========= ========== ==========
Ports                         Clock     Against   Input      Output
                                                  min / max  min / max
============================= ========= ========= ========== ==========
adcG_data, adcG_valid,        pix_clkG  pin       100 / 900
adcG_sof
seq_*                         core_clk  mean      0 / 445
pixelG_data, pixelG_valid     core_clk  mean                 0 / 360
cfg_req, cfg_we, cfg_addr,    reg_clk   mean      0 / 4000
cfg_wdata
cfg_ack, cfg_rdata            reg_clk   mean                 0 / 4000
============================= ========= ========= ========== ==========

The ADC data are valid from 0.90 to 2.10 ns after the rising edge at the pin.
They are given with a plain ``-clock`` on the rising edge, and the falling
edge registers take them at 1.0 ns plus their insertion delay.

ADC capture
~~~~~~~~~~~

The forwarded pix_clk may have a duty cycle of 45% to 55% (interface
document), which moves its falling edge by 5% of the period either way
(100 ps in func). Both levels add that to the uncertainty of every path
between the two edges of a pix_clk, for setup and for hold, in both modes:
60 + 100 ps for setup and 8 + 100 ps for hold in func. The capture's setup
is then checked as against a falling edge at 0.90 ns, and its hold as
against one at 1.10 ns. Paths launched and captured on one edge, such as the
falling scan chains, keep the plain uncertainty, since both ends move with
the edge.

With the edge at 0.90 ns, the capture's setup slack is about 0.95 L - 152 ps
for a capture insertion L at SS. The partition therefore delays its whole
pix_clk tree at the root by a chain of five buffers (PIX_ROOT_DELAY in the
partition settings), which puts L at 210 ps or more inside the partition and
keeps the tree's spread as built. Hold keeps about 0.8 ns at the late edge.

Partition
~~~~~~~~~

The partition budgets follow from the top. A top register has about 70 ps
from clock to output at SS, and the strip between the partitions and the
banks is up to 250 um long, which costs about 150 ps with repeaters.

============================== ========== ========== ==========================================
Ports                          Input      Output     Basis
                               min / max  min / max
============================== ========== ========== ==========================================
adc_data, adc_valid, adc_sof   80 / 920              the top window less 20 ps each way for the
(pix_clk, pin)                                       top wiring of bus and clock
row_data                       0 / 450               240 ps access, about 80 ps of row mux,
                                                     80 ps for 60 um and the port buffers,
                                                     50 ps spare
core_rst_sync_n, set_pop,      0 / 300               top register and the strip, 80 ps spare
set_start, set_learn,
set_zone, set_blank, pcfg_*
halo_w_in, halo_e_in           0 / 450               the neighbor's own 422 ps and the channel
set_ready, set_sof                        0 / 550    frame control decides a pass from all four
                                                     heads in the cycle they arrive
halo_w_out, halo_e_out                    0 / 440    the neighbor's halo input
px_data, px_valid, upd_*,                 0 / 400    a top register across the strip, behind
pcfg_done, pcfg_rdata,                               at most a small mux
sts_pix_up, sts_parity
============================== ========== ========== ==========================================

The row is held by the partition one cycle after the read, so a late row
still leaves 412 ps (888.9 - 27 - 450) for the input buffer and the wire to
the row registers under the north edge. The banks are clocked 100 ps early
by the skew schedule. The row budget takes no credit for that, which leaves
the time to the top for the bank's hold buffers.

The halo budgets split a partition to partition path. The sending partition
may use 888.9 - 27 - 440 = 422 ps up to its pin, and the receiver counts on
450 ps, so the 12 um channel has 28 ps, against a few ps of wire.

The inputs that carry held data into pix_clk (pcfg_we, pcfg_beam,
pcfg_wdata, pcfg_enable) are bounded by the core_clk to pix_clk crossing
below on all their paths.

Resets
------

The reset pins are asynchronous and go only into two-stage reset
synchronizers. Each pin has no input delay. It is bounded by
``set_max_delay`` to the first stage of its synchronizer and has no hold
check. The bound is one period of the synchronizer's clock, so that the pin
is seen within one edge. pix_rstG_n crosses the top into its partition, and
each level takes half of the pix_clk period.

============= ========= ========================================= =========
Pin           Level     First stage                               Bound
============= ========= ========================================= =========
pix_rst_n     partition ``u_pix_reset.u_sync.meta``               1000 ps
pix_rstG_n    top       pix_rst_n of partition G                  1000 ps
core_rst_n    top       ``u_core_rst_sync.u_sync.meta``           888.9 ps
core_rst_n    top       ``u_reg_port.u_core_rst_reg.u_sync.meta`` 10000 ps
reg_rst_n     top       ``u_reg_rst_sync.u_sync.meta``            10000 ps
reg_rst_n     top       ``u_reg_port.u_reg_rst_core.u_sync.meta`` 888.9 ps
============= ========= ========================================= =========

core_rst_sync_n is the registered output of the top's core reset
synchronizer. The partition times it as a core_clk input (300 ps), and its
path into the pix_clk reset synchronizer falls under the core_clk to pix_clk
crossing.

Crossings
---------

Every pair of clocks that has paths between them gets a
``set_max_delay -ignore_clock_latency`` in each direction and a
``set_false_path -hold``. No clock groups and no false paths on setup are
used, so every crossing keeps a bound. Where a pair carries several kinds of
crossing, the tightest kind sets the bound.

- A Gray pointer is bounded by one period of the faster clock, so that its
  bits arrive at the synchronizer within one sampling edge of each other.
- Held data is bounded by the time between its launch and the edge at which
  the destination takes it. With two-stage synchronizers on the control
  level that is two destination periods.

========= ===================== ===================================== =========
Level     From, to              Crossings                             Bound
========= ===================== ===================================== =========
partition pix_clk, core_clk     Gray write pointer, set words, pix-up 888.9 ps
                                level, offset acknowledge and read
                                data
partition core_clk, pix_clk     Gray read pointer, offset request,    888.9 ps
                                held offset write, group enable,
                                core reset
top       reg_clk, core_clk     request level, held address and       1777.8 ps
                                write data
top       core_clk, reg_clk     acknowledge level, held read data     20000 ps
========= ===================== ===================================== =========

The top has no logic of its own on pix_clkG. Those clocks reach only the
partitions, so the top has no pix_clk crossings, and the four pix_clk never
meet.

When both levels are timed flat, the partitions' own crossings appear as
top paths, and the top's files carry no bound for pix_clk into core_clk,
because the partition views hide it. ``placitas_xtc.flat.sdc`` gives that
crossing the partition's bound and reason, and only the flat timing check
reads it. Without it the flat run timed the crossing in one period and
failed by 172 ps (runs/flat-1.rst).

Scan
----

Each scan port is timed against the clock of its chain: the pix_clk rising
and falling chains against pix_clk, the core chains against core_clk and
chain 18 against reg_clk. In ``shift`` the tester drives and samples them
with 4000 ps each way, 40% of the 10 ns cycle. In ``func`` they get 300 ps
each way, like the other boundary ports, so that the ends of the chains stay
near their pins once they are stitched. scan_en is held by case analysis in
both modes and is not timed.

Spare cells
-----------

Every input of a spare cell is tied to its group's own tie cells, and the
clock pins of the spare flip-flops and clock gates are tied low. These cells
are therefore unclocked in both modes by design, and the constraints leave
them so. The timing and clock tree checks, the scan check and the placement
gate leave out exactly the instances named in the level's spare list
(``spares.list`` of the placed partition, ``spares_final.list`` of each final
layout), the partition's under each partition instance at the flat level.
Any other unclocked register or clock pin, unconstrained endpoint or scan
flop on no chain still fails them. So does a list that is missing or cannot
be parsed, or that names a cell the layout does not hold, a spare that a
clock reaches or a spare on a chain.
