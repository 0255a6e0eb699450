Run handoff-1
=============

The hand-off views of top-route-5 with the views of partition-route-3, made
by ``make handoff`` and read back by ``make handoff-check``. The layout is
the one signed off in runs/signoff-placitas_xtc-2.txt (final.def sha256
df70f70da509), and no layout stage was run again.

Parasitics
----------

The first views took the router's own extraction, the flow's final.spef.
Read back in a plain timing session, they gave -4.9 ps of setup at SS in
func, where sign-off reads +3.5 ps, and 31.7 ps of hold against 28.9 ps.
The router's extraction holds 172.98 pF of wire capacitance and sign-off's
162.46 pF, 6.5% less. Extracting again in the router with sign-off's cut
resistances gave the same 172.98 pF, because the layout already carries
those values. On the worst setup path of that read-back every net holds a
few tenths of a fF more than on sign-off's parasitics, and the arrival
grows by 9.3 ps over 35 stages. With the router's extraction:

.. code-block:: text

      4.1   86.9  407.6 ^ u_lms_engine.a_sum[0][0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      9.9   47.8 1061.1 ^ _40765_/Y (XNOR2x2_ASAP7_75t_SL)
             1.4 1123.4 ^ u_lms_engine.b_product[0][37]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                   -4.9   slack (VIOLATED)

With sign-off's:

.. code-block:: text

      3.9   85.5  404.7 ^ u_lms_engine.a_sum[0][0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      9.6   46.9 1052.2 ^ _40765_/Y (XNOR2x2_ASAP7_75t_SL)
             1.5 1114.1 ^ u_lms_engine.b_product[0][37]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                    5.1   slack (MET)

The hand-off parasitics are now extracted by OpenROAD from the DEF, with
the platform's rules and the cut resistances that sign-off sets (17.2 ohm
for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7, 6.3 for V8 and V9).
The result differs from sign-off's SS.spef only in its date line: 44,193
nets and 162.46 pF.

Read-back
---------

``make handoff-check`` read the netlist, the cells', banks' and partition's
Liberty, the hand-off SPEF and the hand-off SDC, and nothing else. It passes
when every figure is within 2 ps of sign-off's (HANDOFF_TOLERANCE).

============ ======= ========== ========== =======
Mode, corner Check   Read-back  Sign-off   Diff
============ ======= ========== ========== =======
func, SS     setup   3.46 ps    3.46 ps    0.00
func, SS     hold    28.87 ps   28.87 ps   0.00
func, FF     setup   76.15 ps   76.15 ps   0.00
func, FF     hold    8.59 ps    8.45 ps    +0.14
shift, SS    setup   197.36 ps  197.36 ps  0.00
shift, SS    hold    28.87 ps   28.87 ps   0.00
shift, FF    setup   547.53 ps  547.53 ps  0.00
shift, FF    hold    8.59 ps    8.45 ps    +0.14
============ ======= ========== ========== =======

The hold difference at FF comes from the reference pin of the reg_clk
budgets. Sign-off's worst hold path at FF runs from cfg_addr[15] to
u_reg_port.addr_in[15] and counts its input delay from
u_reg_port.addr_in[7]/CLK, the pin nearest the mean at FF. The hand-off SDC
names u_reg_port.hold_addr[6]/CLK, the pin nearest the mean at SS:

.. code-block:: text

   slack hold/func/FF: 0.008448 ns (at least 0), cfg_addr[15] to u_reg_port.addr_in[15]$_DFF_P_/D
   u_reg_port.addr_in[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  114.0  123.0    9.0 (MET)

The first line is sign-off's and the second the read-back's. The worst hold
path of the read-back at FF is then u_lms_engine.q_err[0][1][1] at 8.59 ps,
which sign-off lists at 8.6 ps as well. A trial that loaded SS, TT
and FF into the constraints session, so that the pins would be chosen over
all three, wrote every set_driving_cell with ``-library`` of the SS
INVBUF library, and the read-back at FF then stopped at that line. The
constraints session loads SS alone, and ``make handoff`` rejects a
``-library`` in the written SDC.

Seen to fail
------------

Each check was run once on a broken input:

- ``make handoff-check`` with a folder lacking placitas_xtc_ff.spef stopped
  in all four sessions with "missing view", and the comparison with
  "no figures".
- The read-back on a SPEF without every tenth net stopped with "4380 loaded
  drivers have no parasitics". The 240 drivers that the full SPEF leaves
  unannotated have no load: unused carry outputs of full adders, unused
  bank outputs and the halo outputs at the block's edges.
- The comparison stopped with a missing report.json, with four logs instead
  of eight, and with a tolerance of 0.1 ps.
- ``make handoff`` with the committed constraints in place of the written
  ones failed on ``source /opt/signoff/sdc.tcl``, ``at_mean_arrival`` and
  the Tcl commands, on a file with ``$period`` outside braces, and on one
  with ``-library``. A pin name such as ``meta$_DFF_P_/D`` inside braces
  passed.
- flow/check_abstract.py failed on the abstract without its VSS pin and
  when asked for M8 to be closed.

Clock insertion
---------------

``make clock-insertion`` wrote doc/generated/clock_insertion.rst from the
final layout and the hand-off parasitics. The mean over the top's registers
agrees with the mean clock arrival of sign-off's report.json:

======== ====== ============= ================
Clock    Corner Table (ps)    Sign-off (ps)
======== ====== ============= ================
core_clk SS     293.5         293.52
core_clk FF     180.7         180.63
reg_clk  SS     148.5         148.40
reg_clk  FF     92.8          92.73
======== ====== ============= ================

Views
-----

The abstract has 1,073 signal pins on M5, VDD and VSS as 59 M7 straps each
over the full height, and M1 to M7 closed over the die. The GDS holds the
four xtc_partition instances with their layout and eight empty
fakeram_256x128 cells. The func and shift timing models differ in 14 lines,
all in the last digit. The ASAP7 scan flops' unconditional setup and hold
arcs on D stay under either value of scan_en, so the case analysis removes
no arc.

Drop with one feed point per bump
---------------------------------

The figure of 3.2% on VDD and 3.7% on VSS with one feed point per bump
stands in no run record. It comes from the message of commit 9de6e4a,
about the top's first whole sign-off. We ran the sign-off command's drop check again on
this layout (``signoff run ... --only ir``) with a copy of the
configuration whose power sources were the 24 points of each net that it
held before the 16 um pads, one on the M7 strap nearest each bump:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 570 s
           fail drop/VDD: 2.8883 % (at most 1.5), 20.2 mV at clkbuf_leaf_194_core_clk (314.118, 178.47)
           fail drop/VSS: 3.3034 % (at most 1.5), 23.1 mV at clkbuf_leaf_41_core_clk (11.124, 178.2)

So this layout reads 2.89% and 3.30%, and the integration notes and the
README now give those figures. The row of the integration notes with the
VSS columns moved off the west edge comes from a drop check of the same DEF
kept in build/signoff/ir2, with 648 feed points for each net. It read 1.40%
on VDD and 1.91% on VSS, the latter at (11.124, 178.2).

Times
-----

========================== ===== ===========================================
Target                     Time  Note
========================== ===== ===========================================
``make handoff``           1:24  from an empty build/handoff, three threads
``make handoff-check``     2:06  four timing sessions, three threads
``make clock-insertion``   0:07
``make pin-order``         0:01
========================== ===== ===========================================

The layout files were taken as they stood (``make -o`` on the final files
of both levels), since the checkout's time stamps are newer than the build.

Not checked
-----------

- The timing models were not compared with the netlist in a run that places
  the block as a cell, and TT was not read back.
- The abstract was not read by a chip-level router, and the GDS, a copy of
  the signed-off one, was not checked again.
- The clock insertion of the partitions' registers comes from their views,
  not from their netlists.

On top-route-6
--------------

``make handoff`` and ``make handoff-check`` were run again on top-route-6
with partition-route-4, the released layouts (commit e6a402a), against the
sign-off run of runs/signoff-placitas_xtc-3.txt. Every figure now equals
sign-off's to 0.01 ps, hold at FF included, because the worst hold path is no
longer a reg_clk port path:

.. code-block:: text

   mode   corner check   read-back   sign-off    diff  result (ps)
   func   FF     hold        12.20      12.20   -0.00  pass
   func   FF     setup       33.07      33.07   -0.00  pass
   func   SS     hold        35.75      35.75   +0.00  pass
   func   SS     setup       36.00      36.00   +0.00  pass
   shift  FF     hold        12.20      12.20   -0.00  pass
   shift  FF     setup      460.35     460.35   -0.00  pass
   shift  SS     hold        35.75      35.75   +0.00  pass
   shift  SS     setup      388.31     388.31   -0.00  pass
   PASS read-back: all 8 figures within 2.0 ps of sign-off

The drop with one feed point per bump was not read again on top-route-6.
