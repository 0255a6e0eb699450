Run eco-2: functional ECO of release 1.3
========================================

Release 1.2 drops a set that finds its group's FIFO full and goes on
pushing, so a line longer than the longest line pairs the fast group's set
n+1 with the others' set n until the line ends (review P7). Release 1.3
makes the overflow a counted lost frame. The integrator gets one register,
``discard``, set by a set that completes while the FIFO is full and cleared
by the next frame-start set, and the FIFO write is held off while it is set
(eco/integrator.patch). The change was made as a functional ECO on release
1.2's routed and filled partition (``build/xtc_partition/final.odb``), by
``make eco-partition`` (stage ``8_function_eco.tcl``, then the release's
``7_finish.tcl``).

Cone
----

Synthesis of the patched copy gave 15,475 cells against 14,868 for release
1.2, although the logic change is one register and a few gates, because the
synthesis restructures logic around the change. The changed registers'
cones therefore cannot be copied gate for gate. flow/eco_patch.py simulates
the routed netlist and the new one on 4,096 shared random states and
inputs, and finds what changed and where:

- Of the 3,992 endpoints of the new netlist (register inputs, clock-gate
  enables and outputs), the discard register is new and 1,038 change
  function: the 1,028 FIFO entry words, the six write pointer registers and
  the four entry gate enables, all through the FIFO write.
- One net of the routed netlist, ``_03677_`` (the inverse of the FIFO
  write, one load), rectifies every endpoint when it takes the new function.
  It was the first of the candidates tried.
- The new function's cone, down to nets that the layout already has: 9 gates
  (AO221, AOI21, OA211, OR3, three XOR2, two INV) and the discard register.
- 5 gates of the old write compare are left without loads and removed
  (``_16304_``, ``_16306_``, ``_16307_``, ``_16308_``, ``_16310_``).
- On 4,096 fresh patterns the patched layout netlist and the new netlist
  agree at every endpoint.

The script fails when no single net rectifies the change: with two AND2
gates of the new netlist turned into OR2 in unrelated units it stopped with
"no single net of the layout rectifies the change (201 candidates tried)".

Bench
-----

The bench keeps its twelve runs. ``realign`` now ends with a 4,000-set line
in which pix_clk1 runs at 1.998 ns (0.1% fast) and pix_clk0 at 1.9982 ns
(0.09% fast), then a whole line (eco/bench.patch, eco/model.patch). On the
patched RTL:

.. code-block:: text

   line 9 of 4000 sets, pix_clk1 at 1.9980 ns, pix_clk0 at 1.9982 ns
   line 9: set 9.3418 of group 1 dropped at 136287.502 ns with a lead of 55.58 ns; the last pass,
     of set 9.3417, starts 3.04 set periods later; FRAMES_LOST 1 at set 9.3800, 1 after the line
   line 10: all 16 sets passed in all four groups

``make eco-bench12`` runs the same bench and model on release 1.2's RTL,
where ``realign`` fails and the other eleven runs pass:

.. code-block:: text

   BENCH FAIL overflow pixels: 17026 pixels of line 9 differ from the model, in 581 passes; the
     first at 136358.376 ns, group 1 beam 0 of set 9.3418: expected 181050, seen 194385
   BENCH FAIL overflow pairing: 324 passes pair set n+1 of group 1 with set n of the others; the
     first starts at 136352.154 ns with set 9.3419 against 9.3418
   BENCH FAIL overflow frames lost: FRAMES_LOST reads 0 at set 9.3800, 382 sets after the drop,
     and 1 only after the line
   BENCH FAIL overflow late pass: 579 passes of line 9 start more than 6 set periods after set
     9.3418 of group 1 was dropped at 136287.502 ns; the first at 136384.158 ns, set 9.3420

Two scratch copies of the patched RTL also failed the bench: one whose
discard is never cleared by a frame-start set (the next line is lost, and
frames in other runs), and one that drops the frame-start set too while
discarding (no set of the next line passes). The sign-off command's mutants
drew nothing in the new lines of the integrator. Clearing the discard at
reset cannot be seen at the pins, since the first set after any reset
starts a frame and clears it.

The twelve runs took 35.9 s together against 33.2 s before, on a machine
that was running a sign-off at the same time; ``realign`` grew from about
1.6 s to 3.5 s.

Targets
-------

The targets were written into signoff/xtc_partition_eco.toml from the cone
above and stated allowances; a first trial of the stage during development
had given the same cell counts. The patch touches 27 nets (10 new, 9
existing nets that the new gates read, the nets of the removed gates and the
rectified net), and the register's stitch joins 3 more (its clock leaf, the
scan net ahead of it and a scan-enable net).

================ ====================================================== ====== ===========
Figure           Derivation                                             Goal   ECO
================ ====================================================== ====== ===========
cells_added      9 gates, 1 register, 4 hold buffers, 4 antenna diodes  18     10
cells_removed    5 dead gates                                           5      5
cells_resized    none planned                                           0      0
cells_moved      none planned                                           0      0
nets_rerouted    27 patch nets, 3 stitch nets, 8 for hold buffers,       44     31
                 6 neighbours the router may take up
================ ====================================================== ====== ===========

No hold buffer or diode was needed. The stage stops when a scene ends
under its margin (23 ps of setup, 10 ps of hold) and worse than before the
patch, since its repair would be a round of its own. None did; a scratch
copy with a 50 ps hold margin and 100 ps of hold before stopped with "the
patch cost these scenes their margin: func_ss min 32.32 ps (100.00 before),
func_ff min 10.85 ps (100.00 before), ...". The sign-off check counted 31 nets
rerouted where the stage's own count gave 25; the difference is nets whose
wires the router touched beside the changed ones.

Placement, scan and route
-------------------------

Each new cell starts at the mean of the cells it connects to. The 182
fillers within 1.5 um and one row of those points were taken out, every
other cell was locked, and legalization moved the new cells by 4.3 um in
all (0.9 um at most). The fill stage then filled the gaps again. The discard
register is an SDFHx1, clocked from the pix_clk leaf of its nearest peer
(``u_set_fifo.write_bin[1]``), and stitched into chain 0 ahead of the
chain's flop nearest to it (``u_set_fifo.g_entry[0].word[255]``), on that
flop's scan-enable net. Chain 0 grows from 1,728 to 1,729 flops, and its
output is now inverted. The router took up the wires of 15 nets and routed
25 with no marker.

Frozen layout
-------------

The [frozen] table of the ECO configuration holds ports, pins, pin order,
outline, placement and the clock tree against release 1.2's final DEF. Its
except list names the 5 removed gates and the new register (a new sink of
its leaf). The check found no other change. Fillers taken out and put back
are not counted by the check: an except entry ``FILLER*`` failed it as
matching no change, so the fillers are named in the reason instead.

Slack
-----

Sign-off slack of the partition before (release 1.2, its own sign-off run)
and after the ECO (the partition's ECO sign-off run), in ps. Every item is
within 0.002 ps of release 1.2's.

================ ========= ========= ========= =========
Mode, corner     Setup     Hold      Setup     Hold
                 before    before    after     after
================ ========= ========= ========= =========
func, SS         56.0      32.7      56.0      32.7
func, TT         65.0      18.9      65.0      18.9
func, FF         30.2      10.0      30.2      10.0
shift, SS        113.7     32.7      113.7     32.7
shift, TT        249.0     18.9      249.0     18.9
shift, FF        320.0     10.0      320.0     10.0
================ ========= ========= ========= =========

At the top all 36 slack items of the ECO's sign-off run (setup, hold,
output and pulse-width checks in both modes at SS, TT and FF) equal release
1.2's to the printed digit: setup +33.4 ps at SS and hold +11.9 ps at FF.

Through the new cells alone, in the timer with the sign-off run's netlist
and parasitics and 5% derates: setup +803.0 ps at SS and hold +16.1 ps at FF
in func (discard to the stitched SI), and +142.1 and +58.9 ps of hold in
shift at SS and FF.

Top
---

The partition's new timing views differ from release 1.2's by at most
0.6 ps in any table (pcfg_enable's hold check against pix_clk, whose leaf
gained the discard register), and its area by 0.86 um2, so the top needed no
ECO of its own. Its final DEF is release 1.2's, carried over as a copy
(``build/eco/placitas_xtc/final.def``), and its GDS was merged again with
the ECO'd partition's. The partition cell of the merged GDS holds 471,125
shapes and instances, as the ECO'd partition's own GDS does, against 471,073
in release 1.2's. The top's [frozen] table holds ports, netlist, clock tree,
placement, pins, pin order, outline and every metal and via layer against
release 1.2's routed top before its fill. A start equal to the final DEF is
refused by the check ("frozen.start is the final layout itself"), and fill is
the only difference between the two. All 24 items passed, and the five ECO
figures are zero against goals of zero.

Sign-off
--------

Both ECO configurations passed on the working layouts
(runs/signoff-xtc_partition_eco-1.txt, runs/signoff-placitas_xtc_eco-1.txt):

================== ================================ ================================
Check              xtc_partition_eco                placitas_xtc_eco
================== ================================ ================================
verdict            SIGNOFF PASS, 28 checks          SIGNOFF PASS, 30 checks
equiv              ECO netlist against the          unchanged top netlist
                   resynthesized patched RTL
rtl                against the patched RTL          against the patched RTL
frozen             7 of 7                           24 of 24
goals              7 of 7 (ECO figures 10, 5, 0,    8 of 8 (ECO figures all 0)
                   0, 31)
setup, hold        +30.2 ps at FF, +10.0 ps at FF   +33.4 ps at SS, +11.9 ps at FF
power              7.47 mW (goal 8.25)              90.80 mW (goal 94.7)
levels             -                                PASS on the ECO'd GDS and RTL
================== ================================ ================================

The project's own checks on the same runs passed
(runs/checks-placitas_xtc-5.txt): partition 8, top 3 and flat 6 checks (flat
setup +38.2 ps and hold +11.0 ps in both modes, skew over both levels and
the bank group at -103.7 to -105.9 ps, as in release 1.2), the scan shift
through all 4 and 19 chains with chain 0 and 4G at 1,729 flops, and the
four-state run on the patched RTL. The hand-off views of the ECO'd design
read back within 0.00 ps of sign-off in all 8 figures, with no unclocked
register in either mode.

The floorplan and scan check passes on the ECO'd partition and fails on a
copy of its DEF with the discard register's SI taken off the chain ("3
chains, not 4", "u_integrator.discard$_SDFFE_PP0P_ has no driver on SI").

Not checked
-----------

- The patch's search is by random simulation. Its result rests on the
  sign-off command's equivalence and RTL checks of the ECO netlist.
- The stage was run with 8 threads only. Run again with the committed
  scripts, it gave a byte-identical database.
- The merged GDS was compared with the partition's own by counts of shapes
  and instances, not shape by shape; sign-off's levels, drc and lvs checks
  read it.
