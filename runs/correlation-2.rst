Run correlation-2
=================

Where the top's core_clk tree of top-route-7 moved between the tree stage
and the routed layout, and why the bank group came out 13 to 19 ps early.
We dumped the arrival at SS of every pin of the tree (each buffer, gate and
clock pin, 4,891 pins) twice in the router's timer: from 5_cts.odb with the
tree stage's estimate, and from final.odb with final.spef. A segment's
change is the change at its pin less the change at the pin of the buffer
that drives it. The flat figures come from the sign-off run's netlists and
parasitics in the timer, as the flat check reads them.

Tree against route
------------------

=============================== ========== ========== ==========
Sinks (ps at SS)                Tree       Route      Change
=============================== ========== ========== ==========
top registers, mean             328.9      324.3      -4.6
top registers, earliest         312.8      302.1      -10.7
top registers, latest           371.3      378.0      +6.7
banks, mean                     228.2      210.4      -17.8
gates' clock pins, mean         221.9      210.5      -11.4
=============================== ========== ========== ==========

- The bank group lost 25.2 ps at one segment, the input of banks_clock_root.
  The route stage had taken off a pad there. On global routes it read the
  group at -93.0 ps against its talkers, about 25 ps later than the tree
  stage had, and tuned it to -110.6 ps. The routed layout then read it as
  the tree stage had, less the pad. Apart from that pad the group's trunk
  (banks_clock, 161 um on M6 and 25 um on M7) came 6.0 ps later at its two
  leaf buffers, and the registers 4.6 ps earlier, so the group would have
  stood about 12 ps later than planned.
- The earliest registers are those of u_slice3's gate. Their leaf nets came
  8 ps earlier than the estimate, which prices every clock wire as M5. The
  router put them on M3 to M6 (clknet_leaf_10__07028_: 6.9 um on M3,
  8.5 on M4, 7.4 on M5, 6.8 on M6).
- The latest registers were already late after the tree: four leaves under
  clkbuf_5_3__f_core_clk (u_bank_ctrl1 and u_slice1, 5 to 27 registers
  each) stood 36 to 42 ps after the mean, and their segments came another
  5 ps later on the route. The tree builder spends skew on timing up to
  its -max_skew of 40 ps, and the gated trees built before it add to that.
- The trunks run on M6 and M7 (clknet_1_0__f_core_clk: 194 um on M6 and
  76 um on M7), which the tree stage's estimate counts as M5.

Flow against sign-off
---------------------

The sign-off extraction makes the same tree later: 3.5 ps at the second
level, 6.2 ps at a leaf buffer, 7.5 ps at a partition's first buffer and
3.9 ps at a bank's clock pin. In flat timing the registers of both levels
stand about 8 ps later than in the flow's timer and the banks about 4 ps,
so a group that the flow places at -100 ps reads about -104 ps there.
Inside the partitions the views give the insertion within 3 ps of the flat
figures.

=============================== ========== ========== ==========
Flat, ps at SS                  min        mean       max
=============================== ========== ========== ==========
top registers                   310.5      334.2      387.9
u_part0 .. u_part3 registers    319.9      331.6      344.9
banks                           213.2      214.4      215.4
=============================== ========== ========== ==========

Fix
---

- The group's offset is taken against the mean of the balanced registers,
  as the plan and the flat check define it, and not against the registers
  that talk to the banks.
- The route stage reports the group on global routes and changes nothing.
  The ECO stage measures it on the extracted route and sets its pads there.
- The tree builder is bounded at 20 ps (-max_skew). At 10 ps the spread
  after the tree was no smaller (45.0 against 44.1 ps) and setup fell by
  8 ps.
- After the tree, leaves more than 12 ps late get a stronger cell at their
  driver or the buffer above it, and leaves more than 10 ps early get pads.
  The ECO stage does the same on the extracted route, and pads partitions
  that come more than 5 ps early.

================================== ============ ============ ============
Figure (router's timer, SS)        top-route-7  top-trial-10 top-trial-11
================================== ============ ============ ============
skew over both levels, tree        59.4         44.1         46.1
skew over both levels, route       75.9         51.6         43.8
skew over both levels, after ECO   75.9         51.6         40.0
bank group, route, against all     -112.9 to    -98.0 to     -97.7 to
                                   -115.0       -101.0       -99.9
bank group after ECO, group mean   -113.9       -99.5        -99.1
setup after ECO                    +31.7        +37.7        +34.0
hold after ECO                     +12.1        +13.1        +12.7
================================== ============ ============ ============

top-trial-10 had the bound and the new reference but no leaf balance, and
no ECO edit was needed for the group. top-trial-11 added the leaf balance
at both stages. Its ECO stage padded one partition (u_part0, from 13 ps
early to 12 ps late, since a pad's step is about 20 ps there) and twelve
leaves, resized one, and rerouted them in 8 s. The flat figures of the
final layout are in runs/top-route-8.rst.
