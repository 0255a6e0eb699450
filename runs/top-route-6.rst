Run top-route-6
===============

The top after the second review's fixes (cases C4 to C6), from synthesis to
GDS against the views of partition-route-4, with the setup margin that the
closure asked for: at least 20 ps at SS in both the flow's timer and
sign-off. The final layout comes from commit 1042299. Six trials came
first, and each is kept below with what it showed.

Cause of the thin margin
------------------------

On top-route-5 the worst paths ran into the LMS engine's lms_q and b_product
registers, and synthesis had left both as ripple carries. The reason was in
synthesis itself. Its layout estimate read the top's core_clk to reg_clk
bound (``-ignore_clock_latency`` over two reg_clk periods) as a 146 ps miss
of core_clk, and it then relaxed every core_clk path to that miss
(FLOW-042). Synthesis now leaves that crossing out, since layout and
sign-off time it, and aims 70 ps inside the core_clk period at the top.
Its estimate then meets the clock, and the LMS engine and slices come out
of synthesis with fast adders of its own choice.

Trials
------

Prefix (Kogge-Stone) adders written into the RTL of the engine and the
slices were tried first. They met timing in synthesis but their wiring
crowded the north band above the banks and the inter-pair channels, where
the engine and the slices' logic sit, and detailed routing did not close.
With synthesis aiming inside the period, plain operators gave the same
timing, so both RTL changes were taken back. The share of the die over its
routing capacity at placement (global route on the placed layout, no tree)
separated the causes:

=========================================== ===============
Netlist                                     Die over 100%
=========================================== ===============
top-route-5's netlist                       9.4%
current RTL with prefix slices, 70 ps aim   11.8%
the same, no aim inside the period          13.0%
the same, synthesis as in top-route-5       13.5%
plain slices, 70 ps aim (this run)          9.2%
=========================================== ===============

A lower placement density did not help (12.5% at 0.42 and 10.7% at 0.46
against 11.8% at 0.50, each with worse timing).

======= ============================================ ========== ========== ======= ===============
Trial   Change                                       Tree, SS   Global     Over    Result
                                                                route      100%
======= ============================================ ========== ========== ======= ===============
1       prefix adders in the engine; synthesis as    -45.2 ps   -172.0 ps  13%     stopped in
        before (relaxed to -146 ps)                                                detailed route
2       synthesis leaves the crossing out; repair    -50.6 ps   not run    -       stopped; the
        margin 28 ps                                                               rejoin wait sat
                                                                                   on the pass path
3       wait terms and pix-up levels registered;     -18.2 ps   not run    -       stopped; slice
        duty cycle as edge uncertainty                                             loop short
4       prefix slices; synthesis aims 70 ps inside   +27.4 ps   -218.6 ps  14%     733 markers
5       engine adders plain; global-route repair     +20.7 ps   -26.1 ps   11.7%   78 markers
        at 10 ps
6       repair after the tree at 10 ps               +13.1 ps   -35.7 ps   11.6%   stopped at 291
                                                                                   markers
final   slice subtraction plain                      +29.0 ps   -2.7 ps    8.3%    0 markers
======= ============================================ ========== ========== ======= ===============

Setup after the tree and at global route is the flow's timer at func SS,
after that stage's repair.

Final layout
------------

=================================== ================== ==================
Figure                              top-route-5        top-route-6
=================================== ================== ==================
Cells after synthesis               24,495             24,907
Placement WNS, ideal clocks         -266.9 ps          -302.6 ps
Setup after the tree (SS)           +12.6 ps           +29.0 ps
Global route, after repair          -29.6 ps           -2.7 ps
Router markers                      0                  0
Setup, extracted, router's timer    -5.4 ps            +14.6 ps
After the ECO stage (SS)            no ECO stage       +28.8 ps
Hold after the ECO stage (FF)       +9.0 ps            +12.5 ps
Hold buffers after the tree         70                 147
core_clk insertion, skew (SS)       313.7, 40.3 ps     296.0, 44.2 ps
ADC capture insertion (SS)          148.7 ps           239.6 ps
pix_clk latest (SS)                 151.8 ps           282.9 ps
Bank group offset, global routes    -87.9 ps           -104.0 ps (plan -100)
=================================== ================== ==================

The ECO stage (runs/eco-1.rst describes the stage) repaired setup from
+14.6 to +28.8 ps and hold from +1.7 to +12.5 ps with one buffer and ten
resized cells. Its incremental route left one short on M3, which one round
of routing the two nets again cleared. The sign-off figures of this layout
are in runs/signoff-placitas_xtc-3.txt.
