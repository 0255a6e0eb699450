Run partition-route-3
=====================

The partition at TAPS = 9 (14,785 cells and 3,652 registers after
synthesis) through every stage from the floorplan to the views, with the
fixes of partition-route-2: a buffer on every port, the crossing entries,
and the capture offset built from buffers in the tree instead of a latency
that only this router turns into skew. The floorplan grew with the netlist
to a core of 66.5 x 66.7 um. The route closed without a marker, and the
whole sign-off run passed every check but the record of figures.

Figures
-------

=================================== ================================ ==============================
Figure                              Flow                             Sign-off
=================================== ================================ ==============================
Setup WNS                           +23.2 ps (SS, extracted)         +32.4 ps (func, SS)
Hold                                +9.6 ps                          +10.1 ps (func, FF)
TNS                                 0                                0
Setup WNS after the tree            +3.2 ps, +28.2 after repair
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
Static drop                         0.43% at placement (estimate)    0.068% (0.48 mV) at TT
Power, workload at TT                                                5.47 mW, 1.57 mW of it clock
=================================== ================================ ==============================

The offset buffers give the capture registers 30 to 35 ps over the rest of
pix_clk, about what the latency of partition-route-2 asked for, and keep them
30 ps above their least insertion of 100 ps after routing.

Sign-off
--------

Three runs judged this layout. The first, of the layout, logic and timing
checks alone (``--only``), passed all of them but two items of sdc:

.. code-block:: text

   fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 1 more:
        [0, 0.3] ns against the mean clock arrival at SS (min at most 0, max at least 0.4)
   fail input_delay/shift: adc_data[0], adc_data[100], adc_data[101] and 191 more:
        [0.01445, 0.8544] ns against the mean clock arrival at FF (min at most 0, max at least 0.3)

Both came from the budget entries of the sign-off configuration, not from
the layout: the scan outputs had no functional entry, and the ADC entry,
taken against the pin, held for the functional mode only. The entries were
then given for every mode. The second run, of gatesim, power and ir once the
bench built in time, passed all three. The third was a whole run on the same
layout:

.. code-block:: text

   SIGNOFF FAIL xtc_partition (not signed off): 26 passed; failed: record;
     not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   error run: runs/signoff.csv has no row for xtc_partition: run once with --record, and commit it

Every check of the design passed, gatesim with 24 of 24 runs and the drop
at 0.068%. The one failure is the record of figures, which no run has
written yet.

Open
----

- The figures of this run are not recorded in the sign-off record, so the
  check record fails until a run with ``--record`` is committed. That run
  came next and passed (runs/signoff-xtc_partition-1.txt), and the run after
  the slice change passed again (runs/signoff-xtc_partition-2.txt).
- The hold slack after routing (9.6 ps in the flow, 10.1 ps at sign-off)
  sits at the 10 ps margin that was asked of the repair, because routing
  takes a few ps back. No repair runs on the routed wires yet.

The flow's first report of this layout read 8.4 ps of hold, because the
constraints had been read before the extracted tree. The finish
and route stages now read the constraints again on the extracted wires,
which gives 9.6 ps on the same layout, closer to sign-off.
