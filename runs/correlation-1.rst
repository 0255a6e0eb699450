Run correlation-1
=================

We timed the final layouts of partition-route-3
(``build/xtc_partition/final.odb``) and top-route-5
(``build/placitas_xtc/final.odb``) with the router's timer, in the session
that ``7_finish.tcl`` of each level sets up, and compared the result with the
sign-off runs in ``build/signoff/xtc_partition`` and
``build/signoff/placitas_xtc`` that read the same DEFs. Their worst slacks are
those of runs/signoff-xtc_partition-2.txt and runs/signoff-placitas_xtc-2.txt.
The flow's session holds both modes at SS and FF, extracts with the router's
own extractor and the platform's ``rcx_patterns.rules``, and reads the SPEF
once for all scenes. Sign-off extracts with OpenROAD's extractor and times one
mode and corner per session. Our session gave the figures of the ``7_finish``
logs to the hundredth of a ps.

Worst slack
-----------

All figures are in ps. The endpoint is the same on both sides unless a second
one is named.

=============== ======== ========= ==================================================
Partition       Flow     Sign-off  Worst endpoint (flow; sign-off)
=============== ======== ========= ==================================================
func SS setup   23.2     32.4      u_unmixer.partial[0][9]/D
func SS hold    19.8     22.4      u_set_fifo.entries[3][100]/SI
func FF setup   67.0     66.8      u_adc_capture.sample_data[91]/D
func FF hold    9.6      10.1      u_unmixer.row[109]/D; u_window.pixels[46]/SI
shift SS setup  140.6    143.8     u_part_config.read_hold[1]/D
shift SS hold   19.8     22.4      u_set_fifo.entries[3][100]/SI
shift FF setup  339.2    340.8     u_part_config.read_hold[1]/D
shift FF hold   9.6      10.1      u_unmixer.row[109]/D; u_window.pixels[46]/SI
=============== ======== ========= ==================================================

=============== ======== ========= ==================================================
Top             Flow     Sign-off  Worst endpoint (flow; sign-off)
=============== ======== ========= ==================================================
func SS setup   -5.4     3.5       u_lms_engine.b_product[0][37]/D; u_lms_engine.lms_q[97]/D
func SS hold    31.6     28.9      u_part3/scan_in[0]
func FF setup   76.1     76.2      u_part2/adc_data[91]
func FF hold    9.0      8.4       u_lms_engine.q_err[0][1][1]/SI; u_reg_port.addr_in[15]/D
shift SS setup  181.6    197.4     u_part3/pcfg_we
shift SS hold   31.6     28.9      u_part3/scan_in[0]
shift FF setup  541.3    547.5     u_part3/pcfg_we
shift FF hold   9.0      8.4       u_lms_engine.q_err[0][1][1]/SI; u_reg_port.addr_in[15]/D
=============== ======== ========= ==================================================

At the top the flow calls a layout failed that sign-off passes:

.. code-block:: text

   flow, 7_finish.log, func_ss
   u_lms_engine.b_product[0][37]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1118.36 1123.79   -5.43 (VIOLATED)
   u_lms_engine.lms_q[97]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1129.53 1130.52   -0.99 (VIOLATED)
   sign-off, timing/func/SS/sta.tsv
   slack max setup 0 0.003464 u_lms_engine.lms_q[97]$_DFFE_PP_/D u_lms_engine.d_pair[0]$_DFFE_PP_/QN

Causes
------

We took the differences apart by changing one thing at a time in the flow's
session: sign-off's own SPEF in place of the flow's extraction, then one scene
per session, then the constraints read after the SPEF, as sign-off reads them.

======================================== ========= ========= ======== ======== ===========
Session                                  Partition Partition Top      Top      Top shift
                                         SS setup  FF hold   SS setup FF hold  SS setup
======================================== ========= ========= ======== ======== ===========
Flow                                     23.2      9.6       -5.4     9.0      181.6
Sign-off's SPEF, four scenes             32.1      9.9       3.2      8.6      197.4
Sign-off's SPEF, one scene a session     32.1      10.1      3.2      8.6      197.4
Same, constraints read after the SPEF    -         -         3.2      8.5      -
Sign-off                                 32.4      10.1      3.5      8.4      197.4
OpenROAD's extraction, no via resistance 37.1      10.0      10.2     7.4      203.2
======================================== ========= ========= ======== ======== ===========

- Extraction is the main cause at both levels. The router's extractor gives
  more capacitance than OpenROAD's on the same rules, and about the same
  resistance. With sign-off's SPEF the flow's session comes within 0.4 ps of
  sign-off at every worst endpoint but one. Setup at SS gains 8.9 ps at the
  partition, 8.7 ps at the top and 15.9 ps on the top's shift path into
  ``u_part3/pcfg_we``, a long net.
- The one left is the partition's hold at SS on ``scan_in[0]``, 1.6 ps. The
  helper that the constraints source for their port budgets runs a simpler
  search in the router than in OpenSTA, and picks another register as the
  reference for pix_clk (``u_set_fifo.entries[1][236]`` against
  ``u_integrator.pixels[123]``). On the flow's SPEF, OpenROAD reads
  21.5 ps of hold at ``u_set_fifo.entries[3][100]/SI`` and the router 19.8.
- Via resistance is no cause here, though it would be with another
  extractor. The technology LEF gives the cut layers no resistance, and
  OpenROAD's extractor takes it from there. Sign-off sets V1 to V3 to
  17.2 ohm, V4 and V5 to 11.8, V6 and V7 to 8.2 and V8 and V9 to 6.3 before
  it extracts. ``7_finish.tcl`` of the top sources ``setRC.tcl``, whose
  ``set_layer_rc -via`` gives the same values, but these serve estimates
  alone. The router's extractor prices vias by itself: its summed resistance
  is within 2% of sign-off's, and the partition's session gives the same
  slack with or without ``setRC.tcl``. Without via values, OpenROAD's
  extraction loses a third (top) to over half (partition) of the resistance
  and reads setup 5.0 ps (partition) and 7.0 ps (top) better than sign-off.
- Loading both corners in one session moves slack by under 0.4 ps. Neither
  level has a generated clock, so no clock latency mixes corners. What does
  move is the reference pin of ``at_mean_arrival``, the register nearest the
  mean arrival at every corner loaded, which shifts the port budgets. Reading
  the SPEF once for each scene (``read_spef -corner``) changed nothing.
- The top's ``7_finish.tcl`` reads its constraints before extraction, so the
  port budgets count from a tree without wires. Read after the SPEF, FF hold
  at ``u_reg_port.addr_in[15]`` falls from 8.6 to 8.5 ps, sign-off's endpoint.
- The timers differ on a few cells. With the same SPEF the router's timer
  reads some of the top's endpoints up to 12.6 ps worse than sign-off, and
  none more than 0.1 ps better within 60 ps of the worst slack. On
  ``u_slice3.result[49]`` it gives each AO332x2 5 to 6 ps more delay than
  OpenSTA does on the same path:

  .. code-block:: text

     same path, sign-off's SPEF          router   OpenSTA
     _32152_/Y (AO332x2_ASAP7_75t_SL)     56.69     51.72
     _36266_/Y (AO332x2_ASAP7_75t_SL)     57.18     50.87
     slack                                42.44     54.16

- Derates, partition views and forwarded clocks are the same on both sides.
  Both read the constraints' 5% OCV and the banks' 10%, both time the
  partitions through the views in ``build/xtc_partition/views``, and the
  pix_clkG clocks reach the partitions' registers through the same views.

Summed over all nets of the final SPEFs:

================================= ========= ========
SPEF                              Partition Top
================================= ========= ========
Capacitance, flow                 14.88 pF  172.98 pF
Capacitance, sign-off             13.42 pF  162.46 pF
Resistance, flow                  4.88 Mohm 27.88 Mohm
Resistance, sign-off              4.98 Mohm 28.26 Mohm
Resistance, no via values         2.22 Mohm 18.87 Mohm
================================= ========= ========

Margins
-------

A margin must hold for every endpoint, not only the worst, so we compared
the slack of each endpoint that the flow reads under 150 ps. The table
gives sign-off's slack less the flow's, in ps.

=========== ======== ========= ====== ====== =========================================
Level       Check    Endpoints Least  Median Least at
=========== ======== ========= ====== ====== =========================================
Partition   setup SS 572       -1.0   +3.9   u_adc_capture.sample_data[77]/D
Partition   hold FF  7341      -3.1   -0.2   u_part_config.offsets[180]/D
Partition   hold SS  6854      -5.5   -0.5   u_integrator.pixels[93]/D
Top         setup SS 2453      -6.0   +4.0   u_bank_ctrl2.reg_rd/D
Top         hold FF  4317      -9.8   -0.7   u_reg_port.wdata_in[29]/D
Top         hold SS  4224      -12.9  -1.5   u_reg_port.wdata_in[27]/D
=========== ======== ========= ====== ====== =========================================

Each setup margin is 20 ps, plus the most that the flow read above sign-off,
rounded up, plus 2 ps. The top's hold margin covers its FF figure in the
same way. At SS the top reads up to 12.9 ps more hold on the register port's
inputs, but every endpoint where it reads more than 9.8 ps over sign-off has
at least 76 ps of hold there, so FF decides. The partition keeps its 10 ps of hold, which also covers the few
ps by which flat timing reads hold inside the block worse than the block
alone. ``settings.tcl`` of each level sets these for the ECO stage.

=========== ============ ===========
Level       Setup margin Hold margin
=========== ============ ===========
Partition   23 ps        10 ps
Top         28 ps        12 ps
=========== ============ ===========

With them the partition of partition-route-3 meets setup (23.2 ps) and misses
hold by 0.4 ps. The top misses setup by 33.4 ps and, in the ECO stage's
session, hold by 3.7 ps. Run eco-1 records what the stage did about it.

Not checked
-----------

- The margins rest on one layout per level. A layout whose paths run
  elsewhere, on longer wires for instance, may need more.
- The router's timer reads a few partition endpoints up to 86 ps worse than
  sign-off, 75 ps of it with the same SPEF. We did not trace them: a later
  sign-off run on another partition layout replaced
  ``build/signoff/xtc_partition`` before we looked. Every other figure here was
  read from the earlier run.
- Sign-off turns on recovery, removal and clock gating checks. At the top it
  lists setup, hold and output checks alone, so they find nothing there; we
  did not look at the partition's lists for them.
