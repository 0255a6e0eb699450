Run top-route-9
===============

The top of release 1.4, from synthesis to GDS against the views of
partition-route-6, with 58 spare groups made in the placement stage. The
floorplan, grid, skew schedule, tree settings and repair margins are
release 1.3's. Layout scripts of commit 1d6f742; the sign-off run that the
figures come from is in runs/signoff-placitas_xtc-6.txt, and the release
run of the same scripts from a clean clone in runs/release-1.4.rst.

Trials that decided something
-----------------------------

- Cover of the free area only (commit 14281a1). The first top cover
  sampled the area outside the macros' halos, the channels and the hold
  bands on a 4.32 um grid and chose 34 groups within 30.24 um, 19 with a
  clock gate. The placed top failed the floorplan check: ``1045 logic cells
  lie more than 30 um from a spare group, the farthest 58.64 um
  (u_part3_18459)`` and ``74 logic cells lie more than 60 um from a spare
  clock gate, the farthest 77.17 um (u_part3_18444)``. The far cells stood
  beside the partitions: tie cells of the end partitions' unused halo
  inputs in the 2.4 um strips at the core's edges, and halo-bus repeaters in
  the channels, where no sample point fell.
- Two placed trials of the new cover, which samples every site outside
  the macros on a 2.16 um grid and chooses centres on a 4.32 um grid
  outside every keep-out (scratch copies of the placement stage, 4 threads
  each):

  ================================ ================== ==================
  Figure                           reach 28.08 um     reach 30.24 um
  ================================ ================== ==================
  Groups, of them with a gate      58, 23             57, 20
  Spare cells, area                951, 105.3 um2     932, 102.8 um2
  Farthest logic cell from a group 28.38 um           29.81 um
  Beside the partitions            39.85 um           40.09 um
  Farthest from a spare gate       55.48 um           59.80 um
  ================================ ================== ==================

  The 30.24 um cover left 0.2 um to the limits, which repair and the tree
  would use up, so the layout takes 28.08 um. In a channel 68.85 um long and
  11.7 um wide no cell can come within 30 um of a group outside it, so
  cells beside the partitions are held to 45 um.
- The ECO stage stopped in the placement check (``DPL-0004 Placed in rows
  check failed (3)``): _47000_, clkbuf_5_7_0_core_clk and
  clkbuf_5_14_0_core_clk stood where routing left them but came back S in
  an N row, FS in an N row and N in an FS row after repair swapped their
  masters. The stage now turns such cells to their row's sense (3 cells).

What each stage did
-------------------

- Placement: 58 groups, 23 with a clock gate, 951 cells and 105.3 um2
  (TIELOx1, TIEHIx1, INVx1, BUFx2, HB1xp67, NAND2x1, NOR2x1, AOI21x1,
  OAI21x1 in RVT, AO22x1, XOR2x2 and XNOR2x2 in LVT, SDFHx1 and ICGx1 in
  RVT). The cover took 6,804 points and 1,189 candidate centres.
- Tree stage: bank group -100.7 ps against the registers' mean of 342.2 ps
  (plan -100), 5 leaves resized and one padded, 97 hold cells (0.1% of the
  cell area); insertion 365.4 ps and skew 30.7 ps over both levels.
- Route stage: no global-route overflow, no router marker; setup +4.42 ps
  in the router's timer at SS after repair, on u_bank_ctrl1.read_sel to
  u_slice1.result[77] (the LMS slice).
- ECO stage: 23 buffers added, 32 cells resized, 117 nets rerouted in 27 s
  without a marker; bank group -104.9 ps after routing. Setup +28.3 ps and
  hold +10.3 ps in the router's timer, the hold 1.7 ps under the flow's
  margin of 12 ps.

Figures
-------

=================================== ================== ==================
Figure                              top-route-8        top-route-9
=================================== ================== ==================
Router markers                      0                  0
Setup, router's timer, func SS      +34.0 ps           +28.3 ps
Hold, router's timer, FF            +12.7 ps           +10.3 ps
Sign-off setup (SS), hold (FF)      +33.4, +11.9 ps    +33.6, +8.0 ps
Static drop VDD, VSS                1.42%, 0.76%       1.44%, 0.74%
Power, streaming workload           90.8 mW            91.0 mW
Cell area (sign-off)                5,543.1 um2        5,768.7 um2
=================================== ================== ==================

Sign-off's hold at FF lost 3.9 ps, within the 5 ps that needs a cause; the
worst hold path is now a shift of the LMS engine's divider
(u_lms_engine.g_product[2].rest[1][31] to quotient[0][8], SI). The
router's setup figure fell 5.7 ps to the repair margin of 28 ps, at which
the ECO stage stops; sign-off's setup at SS is 0.2 ps better than release
1.3's. The cell area grew by 225.6 um2. By instance name in the final DEFs:

================================ ================== ==================
Cells                            top-route-8        top-route-9
================================ ================== ==================
Spares                           -                  951, 105.3 um2
Timing repair (rebuffer*)        13,703, 1,438.7    13,608, 1,534.7
Slew and length (load_slew*,     535, 60.2          616, 83.0
max_length*)
Hold (hold*)                     204, 17.2          191, 15.1
Other logic, flops, ports, tree  26,694, 4,027.0    26,721, 4,030.5
================================ ================== ==================

So besides the spares, 119 um2 went to larger timing-repair buffers and 81
more slew and length buffers. The route stage started from +4.4 ps at SS
where top-route-8 started from +36.8 ps, on the LMS slices' paths, whose
registers stand in the pair channels and the gaps between the bank pairs,
where most spare groups stand too. The cause behind the placement's change
was not isolated further: the synthesized netlist is the same, the
partition's views changed little, and the spares are the only new objects
before global placement.

Not checked here: the spares' use in a metal-only fix, which no fix has
called for yet.
