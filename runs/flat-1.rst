Run flat-1
==========

Flat timing of top-route-5 across both levels (``make checks-flat``): the
top's and the partition's final netlists from their sign-off runs, each
level's extracted parasitics, the partition's read into all four instances,
propagated clocks and 5% OCV, setup at SS and hold at FF in both modes.

First pass
----------

The first pass read the top's constraints alone and failed:

.. code-block:: text

   FAIL  flat      func  SS     setup     -172.3  -127334.2       -172.3
     setup in mode func at SS, worst path from u_part2/u_set_fifo.entries[2][256]$_DFFE_PP_/QN to u_part2/u_set_fifo.set_sof$_SDFF_PP0_/D
   FAIL  flat      func  FF     hold      -104.4   -94565.9       -104.4
     hold in mode func at FF, worst path from u_part3/u_part_config.pix_up$_DFF_P_/QN to u_part3/u_part_config.u_pix_up_sync.meta$_DFF_P_/D

Both paths cross from pix_clk into core_clk inside a partition. The top's
constraints see the partitions through their views, where these crossings
do not appear, so they carry no bound for them, and the flat run timed them
as paths of one period. The flat check now reads
constraints/placitas_xtc.flat.sdc after the mode's constraints. It gives the
partitions' own bound on that crossing (one core_clk period, no hold
relation), with the partition's reason.

Result
------

=================== ====== ====== ========== ==============================================
Mode and corner     Check  WNS    Worst (ps) Worst path
=================== ====== ====== ========== ==============================================
func, SS            setup  0      +3.5       u_lms_engine.d_pair[0] to u_lms_engine.lms_q[97]
func, FF            hold   0      +8.4       cfg_addr[15] to u_reg_port.addr_in[15]
shift, SS           setup  0      +105.7     u_reg_file.pcfg_we to u_part3 read_hold[1]
shift, FF           hold   0      +8.4       cfg_addr[15] to u_reg_port.addr_in[15]
=================== ====== ====== ========== ==============================================

The worst setup endpoints at SS in core_clk are all in the LMS engine:

.. code-block:: text

   u_lms_engine.lms_q[97]$_DFFE_PP_/D       1129.5 1126.0    3.5 (MET)
   u_lms_engine.lms_q[98]$_DFFE_PP_/D       1152.0 1146.9    5.1 (MET)
   u_lms_engine.lms_q[48]$_DFFE_PP_/D       1154.3 1149.2    5.1 (MET)
   u_lms_engine.b_product[0][37]$_DFFE_PP_/D 1119.2 1114.1   5.1 (MET)

The worst hold endpoints at FF after the port are scan inputs, the top's and
the partitions' alike:

.. code-block:: text

   u_lms_engine.q_err[0][1][1]$_DFFE_PP_/SI      197.9  206.5    8.6 (MET)
   u_bank_ctrl1.b_addr[4]$_SDFF_PP0_/SI          202.6  211.8    9.2 (MET)
   u_part2/u_window.pixels[46]$_DFF_P_/SI        187.8  197.9   10.1 (MET)

Flat and per-level figures agree: the sign-off of the top reads +3.5 ps and
+8.4 ps, and the partition alone +32.4 ps and +10.1 ps, so the partitions'
paths inside the flat run are no worse than alone. The same run measured
core_clk over both levels at 280.6 to 322.0 ps (skew 41.5 ps) and the bank
group at -94.0 to -98.5 ps against the registers' mean (plan -100).
