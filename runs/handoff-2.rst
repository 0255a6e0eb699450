Run handoff-2
=============

The shift-mode constraints of the hand-off, written again for top-route-7
with partition-route-5 and read back against the sign-off run in
build/signoff/placitas_xtc. No layout stage was run again.

Cause
-----

The committed shift constraints hold scan_en at 1 on the port, and scan_en
is the test enable (SE) of every ICGx2 clock gate. The cell's Liberty has
three CLK to GCLK arcs: a rise and fall arc with no condition, and two
fall-only arcs with ``when`` conditions ``(ENA) + (!ENA * SE)`` and
``(!ENA * !SE)``. The cell is marked ``latch_posedge_precontrol``, and GCLK
has ``state_function : "CLK & IQ"`` over the internal node IQ. OpenSTA
evaluates each condition on the constants. Where one of them is 1, it
disables the arc without a condition, and that arc is the only one that
passes a rising edge. A gate with SE or ENA at 1 then passes only the
falling edge, so its rising-edge registers have no active clock and drop out
of every path, with no message. In the trial below check_setup -no_clock
did not list the flop either, because the falling edge reaches its clock
pin.

We showed this on one gate and one SDFHx1 in a scratch session of sta 3.1.0 with the
LVT SS library, with a clock of 1000 ps and the gate's and flop's SE on one
input:

============================================ =========================== =================
Held at 1                                    Rising edge at the flop CLK Path to the D pin
============================================ =========================== =================
nothing                                      12.08 ps                    873.49 ps slack
the SE input (gate and flop)                 -INF                        no path
ENA, or the gate's SE, or the gate's ENA     -INF                        no path
the flop's SE only                           12.08 ps                    873.49 ps slack
the SE input, first condition removed        12.08 ps                    873.49 ps slack
============================================ =========================== =================

``report_edges`` shows the unconditioned arc as "Disabled by constant" in
the held cases. openroad gave the same for the SE input and for the flop's
SE alone. The router's own timer keeps the rising arc with SE held, so the
layouts and the timing views were not affected. The sign-off command times
a copy of the SEQ libraries in which the ``when`` line of the first
conditional arc is blank in each of the ten ICG cells, at all nine Vt and
corner files. The last row of the table used a library with that line
removed in the same way.

Fix
---

flow/top/handoff_sdc.tcl now takes the case off the scan_en port after
reading the committed shift constraints. It then holds at 1 the SE pins of
the 4,690 scan flops (every SDF cell) and the scan_en pins of the four
partitions. The 20 gates' SE pins are left free, and the gates then pass
both edges whatever ENA does. The written file explains this in four
comment lines at its head, and it has 4,694 set_case_analysis lines in
place of one. The func constraints are the same as before. The committed
constraints under constraints/ are unchanged, because sign-off times the
gated registers with them.

flow/checks/handoff.tcl no longer changes any case analysis after reading
the hand-off SDC. It counts register clock pins that their active edge does
not reach, as flow/checks/timing.tcl does, and scan flops whose SE is not 1
in shift or 0 in func. It fails on either after printing its figures.

Read-back
---------

============================== ===================== ===================
Shift, SS                      Before (port held)    After
============================== ===================== ===================
scan flops with SE at 1        4,690 of 4,690        4,690 of 4,690
unclocked register clock pins  1,370 of 4,706        0 of 4,706
unconstrained endpoints        1,522                 28
worst setup                    507.21 ps             439.58 ps
sign-off's worst setup         439.58 ps             439.58 ps
``make handoff-check``         FAIL                  PASS
============================== ===================== ===================

The 1,370 pins are 1,362 gated flip-flops and the eight banks' clock pins:

.. code-block:: text

   Unclocked registers, mode shift: 1370 of 4706
     u_bank0_a.u_ram/clk
     ...
     u_bank_ctrl0.reg_rd_data[0]$_SDFFE_PP0P_/CLK
   read-back shift SS setup 507.21 hold 39.13
   shift  SS     setup      507.21     439.58  +67.63  differs
   Error: handoff.tcl, 93 1370 unclocked registers in mode shift

After the fix the worst shift setup at SS starts at a gated register, as in
sign-off, at u_reg_file.pcfg_wdata[8] into u_part3/pcfg_wdata[8]:

.. code-block:: text

   mode   corner check   read-back   sign-off    diff  result (ps)
   func   FF     hold        10.50      10.50   -0.00  pass
   func   FF     setup       37.54      37.54   +0.00  pass
   func   SS     hold        39.13      39.13   +0.00  pass
   func   SS     setup       40.18      40.18   +0.00  pass
   shift  FF     hold        10.50      10.50   -0.00  pass
   shift  FF     setup      470.07     470.08   -0.01  pass
   shift  SS     hold        39.13      39.13   +0.00  pass
   shift  SS     setup      439.58     439.58   +0.00  pass
   PASS read-back: all 8 figures within 2.0 ps of sign-off

The 28 unconstrained endpoints are the 20 gates' SE pins, which scan_en now
reaches free and with no input delay, and eight reset endpoints (four
synchronizer first stages and the partitions' pix_rst_n pins), which the
func read-back lists as well.

Seen to fail
------------

- The read-back of the old shift constraints (as in the table) stopped in
  both shift sessions with the unclocked count.
- The new shift constraints without their 4,690 SE lines gave all eight
  figures within tolerance and 0 unclocked registers, and stopped with
  "4690 of 4690 scan flops not in mode shift" at SS and FF. The scan mux's
  arcs have no condition on SE, so the figures cannot catch a missing mode.

Times
-----

========================== ===== ===========================================
Target                     Time  Note
========================== ===== ===========================================
``make handoff``           1:09  SPEF, both constraints files, abstract and
                                 six timing views, THREADS=4
``make handoff-check``     1:40  four timing sessions, four threads
========================== ===== ===========================================

A plain ``make -n handoff`` wanted to synthesize both levels again and to
run every layout stage, because the checkout's time stamps are newer than
the build. The final files of both levels were taken as they stood with
``make -o``. The new SPEF equals sign-off's SS.spef but for its date line,
and the func and shift timing views differ in 14 lines, all in the last
digit, as before.

Not checked
-----------

- TT was not read back, and no chip-level timer has read the new file.
- The partitions were read by their views. Read from their netlists, the
  held scan_en pins would reach their 2,006 gated flip-flops each, and those
  would need their own scan flops held instead.
- check_setup was run on the read-back only by hand, not by the check.
