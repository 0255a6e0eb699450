Run partition-route-3
=====================

The partition at TAPS = 9 (14,785 cells and 3,652 registers after
synthesis) through every stage from the floorplan to the views, with the
fixes of partition-route-2: a buffer on every port, the crossing entries,
and the capture offset built from buffers in the tree instead of a latency
that only this router turns into skew. The floorplan grew with the netlist
to a core of 66.5 x 66.7 um. The route closed without a marker, and the
layout passed every layout, logic and timing check that was run but the port
budgets of two port groups.

Figures
-------

=================================== ================================ ==============================
Figure                              Flow                             Sign-off
=================================== ================================ ==============================
Setup WNS                           +23.2 ps (SS, extracted)         +32.4 ps (func, SS)
Hold                                +9.6 ps                          +10.1 ps (func, FF)
TNS                                 0                                0
Setup WNS after the tree            +3.2 ps before repair, +28.2 after
Hold buffers after the tree         293, 0.8% of the cell area
Port buffers                        486 inputs, 331 outputs
core_clk insertion at SS            103 to 126 ps, spread 4 ps       mean 113 ps
pix_clk insertion at SS             98 to 122 ps                     mean 113 ps
Capture registers at SS             130 to 158 ps (8 offset buffers)
Clock slew at TT                                                     34 ps
Port skew                                                            32 ps (capture registers)
Global route overflow               0, 31.6% of the tracks used
Router markers                      0                                routing, drc and lvs passed
Cell area, cells                    2,767.5 um2, 17,088 cells        62.9% of the core with taps
Wire length                                                          84,652 um
Static drop at placement            0.43% on VDD and VSS
=================================== ================================ ==============================

The offset buffers give the capture registers 30 to 35 ps over the rest of
pix_clk, about what the latency of partition-route-2 asked for, and keep them
30 ps above their least insertion of 100 ps after routing.

Sign-off
--------

A run of the layout, logic and timing checks (``--only`` with all but the
bench's) passed lock, design, placement, size, structure, grid, crossings,
equiv, parasitics, electrical, corners, slack, rtl, lvs, routing, clocks,
constrained, exceptions and drc. It failed two items of sdc:

.. code-block:: text

   fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 1 more:
        [0, 0.3] ns against the mean clock arrival at SS (min at most 0, max at least 0.4)
   fail input_delay/shift: adc_data[0], adc_data[100], adc_data[101] and 191 more:
        [0.01445, 0.8544] ns against the mean clock arrival at FF (min at most 0, max at least 0.3)

Both come from the constraints against the budget entries, not from the
layout. The functional SDC gives the scan outputs 300 ps where the catch-all
budget asks for 400 ps, and the ADC budget, which is taken against the pin,
is given for the functional mode only, so the shift mode holds the ADC inputs
to the catch-all budget against the mean arrival.

Open
----

- The two sdc items above need a change of the constraints or of the budget
  entries.
- gatesim, power and ir were not judged on this layout. They build the whole
  top's bench, which did not finish in an hour in partition-route-2, so the
  drop is known only from the placement estimate.
- The hold slack after routing (9.6 ps in the flow, 10.1 ps at sign-off)
  sits at the 10 ps margin that was asked of the repair, because routing
  takes a few ps back. No repair runs on the routed wires yet.

The flow's first report of this layout read 8.4 ps of hold, because the
constraints had been read before the extracted tree. The finish
and route stages now read the constraints again on the extracted wires,
which gives 9.6 ps on the same layout, closer to sign-off.
