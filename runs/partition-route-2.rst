Run partition-route-2
=====================

The partition at TAPS = 7 (13,472 cells after synthesis) taken through
``make views-partition gds-partition`` after the grid fix of
partition-route-1, and the first whole sign-off run on its layout. The route
closed without a marker, and timing was met at every corner in both modes.
Sign-off failed on missing port buffers, unlisted crossings and the port
budgets of the limits, and every check that builds the bench timed out.

Figures
-------

=================================== ================================ ==============================
Figure                              Flow                             Sign-off
=================================== ================================ ==============================
Setup WNS                           +24.9 ps (SS, extracted)         +32.6 ps (func, SS)
Hold                                +8.3 ps                          +9.2 ps (func, FF)
TNS                                 0                                0
Hold buffers after the tree         417, 1.4% of the cell area
core_clk insertion at SS            110 to 135 ps, spread 4 ps
pix_clk insertion at SS             123 to 153 ps
Capture registers at SS             155 to 183 ps
Global route overflow               0
Router markers                      0                                routing, drc and lvs passed
Cell area, cells                    2,479 um2, 14,874 cells          2,478.9 um2
Wire length                                                          67,902 um
=================================== ================================ ==============================

The capture registers were clocked 30 ps after the rest of pix_clk by a
latency that the tree builder turned into skew. Sign-off's slack per corner:

.. code-block:: text

   func SS  setup 0.0326 ns  hold 0.0281 ns
   func TT  setup 0.1057 ns  hold 0.0182 ns
   func FF  setup 0.0876 ns  hold 0.0092 ns
   shift    as func for hold; setup 0.1415 ns and more

Sign-off
--------

Passed: lock, design, size, structure, lvs, equiv, grid, parasitics,
corners, slack, placement, routing, exceptions, clocks, constrained, rtl and
drc (36 of 49 windows, 38,652 markers in rules that stock blocks break too).

.. code-block:: text

   FAIL  crossings    unlisted/func: 2276 crossings with no [[crossing]] entry
   FAIL  electrical   port_buffers: 318 ports meet logic with no buffer or pad between
   FAIL  sdc          input_delay/func: adc_data[0] ... no [[timing.port]] gives input_ns
                      driver/func: ... driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
   ERROR bench, coverage, mutants   make had not finished after 60 minutes
   FAIL  gatesim, power, ir         the workload fails on the final netlist:
                                    expected 200124, seen 289723
   ERROR record       runs/signoff.csv has no row for xtc_partition

Causes and fixes
----------------

- Port buffers: the flow inserted none. The clock tree stage now starts with
  a buffer on every input and output port (486 and 331 at TAPS = 9), placed
  at its pin and legalized, before the trees are built.
- Crossings: nine ``[[crossing]]`` entries now stand in the partition's
  sign-off configuration, one for each scheme of the specification's crossing
  table (Gray pointers, handshake levels, group enable, pix-up, the two
  reset synchronizers and the three held-data paths).
- Port budgets: the limits file has no ``[[timing.port]]`` entries, so every
  port of the SDC fails this item. The entries belong to the locked limits,
  which the flow does not edit.
- Bench, gatesim, power and ir: the Verilator build of the whole top's bench
  did not finish in an hour. The RTL moved to TAPS = 9 during the run, and
  the later simulations compiled the new top around this TAPS = 7 netlist,
  so their mismatches say nothing about the layout. Power and the drop were
  therefore not measured.

The run with these fixes is partition-route-3.
