Run flat-2
==========

Flat timing of top-route-6 across both levels (``make checks-flat``, part of
``make own-checks``): the top's and the partition's final netlists from their
sign-off runs, each level's extracted parasitics, the partition's read into
all four instances, propagated clocks and 5% OCV, setup at SS and hold at FF
in both modes, with constraints/placitas_xtc.flat.sdc read after the mode's
constraints as in flat-1.

Result
------

=================== ====== ====== ========== ==================================================
Mode and corner     Check  WNS    Worst (ps) Worst path
=================== ====== ====== ========== ==================================================
func, SS            setup  0      +36.0      u_lms_engine.count[0][1] to u_lms_engine.op_x[103]
func, FF            hold   0      +10.2      u_part1/u_window.pixels[32] to
                                             u_part1/u_update_offer.upd_x[50] (scan input)
shift, SS           setup  0      +183.8     u_reg_file.pcfg_we to u_part3/u_part_config.read_hold[3]
shift, FF           hold   0      +10.2      as func, FF
=================== ====== ====== ========== ==================================================

Flat and per-level figures agree within a few ps: the sign-off of the top
reads +36.0 ps at SS and +12.2 ps of hold at FF, and the partition alone
+63.6 ps and +9.7 ps. The worst hold of the flat run lies inside a partition
at +10.2 ps, 0.5 ps better than the partition alone.

The same run measured, at SS and with the scheduled groups aside:

============================ ============================ ==========================
Clock                        Insertion                    Skew (limit)
============================ ============================ ==========================
core_clk, both levels        267.8 to 307.2 ps            39.5 ps (100)
pix_clkG, both levels        234.6 to 281.0 ps            46.1 ps (80)
ADC capture registers        276.8 to 281.0 ps            limit: at least 230 ps
bank clock group             -94.3 to -92.3 ps            plan -100 +- 20
============================ ============================ ==========================

The check takes each register's late arrival, which is why its capture
figure lies above the 239.6 ps that the flow's clock report gives from the
early arrival (runs/top-route-6.rst). The scan shift of all 19 chains of the
final netlist (19,294 scan flops) and the four-state runs pass in the same
``make own-checks``.
