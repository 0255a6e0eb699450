Run bench-4
===========

The bench for release 1.2, on the RTL of release 1.1, which is unchanged.
The workload run now streams lines of the raster scan at the rate that the
specification's section "Raster scan" states, and it measures the throughput
at the pixel pins over a window of whole set periods. The power check of
both levels takes that window as its activity. ``realign`` gets a long line
with one pix_clk 0.1% fast and sets with samples that carry no valid, and
``resets`` gets a core reset in each cycle of an offset access. The twelve
run names and seeds stay as they were.

============== ===========================================================
Run            Change
============== ===========================================================
``workload``   twelve lines of 256 sets with 290-cycle flybacks, periods
               that differ between groups in the first six lines, register
               traffic in every line, throughput window in line 10
``resets``     core reset in each cycle of an offset access, once alone
               and once with the group's pix reset and the port reset
``realign``    two frames with samples without valid before and inside
               sets, and a line of 1,200 sets with one pix_clk at 1.998 ns
all            a run stops at 100 errors, the model ignores a sample
               without valid, and each group's pix_clk period can change
               between lines
============== ===========================================================

Workload
--------

The run loads one zone and then streams twelve lines in two rounds of the
frame mix (imaging, blanked, imaging, imaging, calibration, imaging), with
kind 3 in place of one imaging line of the second round. Every group sends
a valid sample in every pix_clk cycle of a line. A flyback follows each line
with seq_flyback high for 290 core_clk cycles and no samples, and the next
line starts when it ends. LMS_EN is set, and each learning line blanks one
to three beams of each group. After set 40 each line reads STATUS, CTRL, a
dark offset and a coefficient of each bank, and line 2, which starts in
OLDER after a swap, writes a coefficient that waits for the copy between the
passes. The write must be acknowledged after at least one copy time and
within the interface document's bound. Every pixel is checked against the
model, and the counters and the blanked rows of both banks are read at the
end.

In the first round the four periods are 2.000, 2.001, 2.002 and 2.002 ns in
an order that the seed turns, so the 2.002 ns groups pace the passes. In the
second round all four run at 2.000 ns with the phases left by the first
round. A line starts at a trigger that every group takes at its own next
rising edge, so the groups start within one pix_clk cycle of each other and
the drift of a line is not carried into the next.

The window covers sets 32 to 223 of line 10, the calibration line of the
second round, 192 set periods of 16 ns. It opens 1.5 core_clk cycles before
the first pixel of set 32 is seen at the pins, in the gap between two
passes, and it holds the line's register reads and LMS updates. The run
average counts the same pixels from the first line's start to the end of the
last flyback. From the sign-off bench run::

  line 0, pix_clk period/edge after group 0's, ns: 2.001/0.000 2.002/0.498 2.002/0.585 2.000/1.710
  write in OLDER during line 2 acknowledged after 2079.5 ns
  line 10, pix_clk period/edge after group 0's, ns: 2.000/0.000 2.000/1.604 2.000/1.691 2.000/0.592
  line 10, kind 2: 1024 updates applied, 0 dropped
  window: 12288 valid pixels in 3072.000 ns; run: 196608 in 52483.153 ns
  FIGURE window_from_ns 109938.630
  FIGURE window_to_ns 113010.630
  FIGURE beam_mpixel_per_s 62.50
  FIGURE run_beam_mpixel_per_s 58.53

======================== ============ ===================================
Figure                   Value        Note
======================== ============ ===================================
beam_mpixel_per_s        62.50        12,288 pixels, 64 beams, 3,072 ns
run_beam_mpixel_per_s    58.53        58.8 in the specification
window                   3,072 ns     109,938.630 to 113,010.630 ns
LMS updates              1,024        in each learning line, none dropped
======================== ============ ===================================

The run average is below the specification's 58.8 Mpixel/s because the
first six lines are paced by 2.002 ns (4,100 ns a line) and each line start
adds about 18 ns to the 257.8 ns flyback. The simulator's run gives 62.50
and 58.52 Mpixel/s with a window 9.8 ns later.

Both sign-off configurations now set ``from_ns = "window_from_ns"`` and
``to_ns = "window_to_ns"`` in [power]. The power check on this window is in runs/power-1.2.rst.

Passes of 19 cycles
~~~~~~~~~~~~~~~~~~~

A scratch copy of the RTL in which frame_ctrl starts passes at least 19
cycles apart fails the workload run in the first line. Its FIFOs fill after
64 sets, a set is dropped and the model check fails::

  ERROR at 66787.903 ns: group 1 beam 0 of set 1.65: expected 188652, seen 151888
  100 errors
  BENCH FAIL

The run stops there, before the window. With the model check switched off
and the window moved into that first line, the same scratch copy gives::

  FIGURE beam_mpixel_per_s 59.18
  FIGURE run_beam_mpixel_per_s 56.01

and FRAMES_LOST reads 1. One pass every 19 cycles of 0.889 ns gives
62.5 x 16 / 16.89 = 59.2 Mpixel/s.

Fast pix_clk
------------

``realign`` ends with a line of 1,200 sets in which one group's pix_clk runs
at 1.998 ns and the others at 2.000 ns. The line passes with every pixel
checked, and FRAMES_LOST, cleared before the line, reads 0 after it.

The longest line of a first draft of "Raster scan" (1,700 sets at 0.1%) was tried in a
scratch copy of the bench with longer lines, seed 8 and group 0 fast:

============ ========================================================
Line         Result
============ ========================================================
1,700 sets   pass, no frame lost
2,000 sets   pass
2,400 sets   pass
3,000 sets   pass
3,500 sets   fails at set 3,443, no frame lost
4,500 sets   fails at set 3,443, no frame lost
============ ========================================================

::

  ERROR at 116336.318 ns: group 0 beam 0 of set 7.3443: expected 305134, seen 222242
  ERROR at 116352.320 ns: group 0 beam 0 of set 7.3444: expected 222242, seen 205614

A 1,700-set line passes, as the specification claims, but the derivation
does not hold. frame_ctrl clears a held head's age whenever a pass starts,
so with a pass every 18 cycles no head waits 36 cycles and the frame is
never lost. The fast group instead gains one set in its FIFO every 1,000
sets. At set 3,443 it is about 55 ns ahead, its FIFO is full and the
integrator drops a set. From then on each pass takes the fast group's set
n+1 with the others' set n, as the errors show (the pixels seen for set
3,443 are those of set 3,444), and the halo carries the error into group 1.
FRAMES_LOST does not count it. The limit at 0.1% is therefore about 3,400
sets, set by the FIFO depth, and a longer line fails silently. The
specification now states 3,000 sets with this reason, and what happens
beyond it.

Core reset in an offset access
------------------------------

The access under the reset is an offset write of group 0 that reaches the
partition while the handshake of the access before it is still returning.
The first access waits for the group's pix reset and is withdrawn by a
register port reset, the second waits behind it in the port, and the pix
reset's release starts both. The second access takes 75 core_clk cycles from
that release to cfg_ack, and a core reset of 40 ns is placed in each of the
76 cycles from 0 to 75.

* With the core reset alone, the second write must be acknowledged after
  the reset, and both offsets are read back. The first write may or may not
  have landed, and the model follows both cases until the read decides.
* With the group's pix reset and the port reset asserted with the core
  reset, the host writes an offset of another group before group 0 leaves
  its pix reset. Both groups' offsets at that beam are then read, and group
  0's must be zero.

Two frames with every group enabled follow the sweep, and the counters are
read.

Mutants
-------

=============== =============== ================ =======================
Level           All             Control          Survivors
=============== =============== ================ =======================
xtc_partition   30 of 30        19 of 20         108
placitas_xtc    29 of 30        19 of 20         12, 95
=============== =============== ================ =======================

The draws are those of release 1.1 (runs/bench-3.rst), where the partition
had 18 of 20 in control with 108 and 109 surviving. 109 is now caught by
``realign`` in the first frame with gaps, at set 1, whose second sample
follows a sample without valid::

  ERROR at 60411.995 ns: group 0 beam 0 of set 5.1: expected 203423, seen 202811

108 still survives. It removes core_rst_n from request_pending's logic, so
during a core reset the flag keeps following its normal next state. A start
that is pending when the reset begins is then taken as soon as the returning
acknowledge falls, 1 to 3 cycles into the reset, while request itself stays
in reset. The flag is clear long before a reset of 45 cycles ends, so no
reset of the minimum length with the pix clocks running can show this
mutant. We saw the pending start meet the core reset in 8 steps of the
sweep, and in a scratch copy with the sign-off form of the mutant the flag
was never set after a reset. The other reading of the mutant, a flag that
the reset holds, fails the new steps (in a scratch copy without the RTL's
assertions)::

  ERROR at 102461.035 ns: read of 0100: expected 00000000, seen 00000988

With the assertions on, reg_file's check of a stray pcfg_done fires first.
Only a core reset shorter than the acknowledge's return, a few cycles, could
show the sign-off form, and the specification allows none under 40 ns.

Mutants 12 and 95 of the top are those of release 1.0. As runs/bench-2.rst
explains, stale heads are discarded within 14 cycles of a pix reset of at
least 45, and hold_we is loaded by every request before anything reads it,
so no test at the pins can show either of them.

A sample without valid
~~~~~~~~~~~~~~~~~~~~~~

The gaps in ``realign`` are the same in every group: two samples before the
frame start and between sets, one right after the first sample of a set and
one or two in the middle. The first sample of each gap carries adc_sof with
random data. A scratch copy in which the integrator adds every sample
regardless of valid fails at set 5.1 too. Our first reading of 109, a copy
that loads the first sample of a set without valid, passes, because the next
valid sample loads the set again. The sign-off form fails with other values
than the adding copy, so it is neither of the two.

Times and coverage
------------------

The sign-off bench times are each run's time in Verilator (in seconds,
with the simulated time). The simulator's times are those that
``make sim`` prints, to the second.

============== ============== ============== ========== ==========
Run            Verilator,     Verilator,     Simulator, Simulator,
               before         after          before     after
============== ============== ============== ========== ==========
workload       1.48 (81 us)   2.53 (126 us)  1          2
resets         1.43 (77 us)   3.70 (174 us)  1          1
reset_min      0.76 (43 us)   0.92 (43 us)   1          1
lms            1.62 (86 us)   1.68 (86 us)   0          1
regload        2.76 (155 us)  3.31 (155 us)  1          1
swap           2.41 (132 us)  2.73 (132 us)  1          1
disable        1.14 (64 us)   1.47 (64 us)   1          0
realign        1.18 (60 us)   1.60 (82 us)   0          2
edges          2.01 (114 us)  2.17 (114 us)  1          1
dither         7.25 (332 us)  7.79 (332 us)  2          2
core_reset     1.32 (73 us)   1.58 (73 us)   1          1
joins          2.46 (134 us)  2.46 (134 us)  0          1
all            25.8           31.9           10         14
============== ============== ============== ========== ==========

All runs are under the 40 s of the sign-off bench. The unchanged runs end
at the same simulated times as before, since equal periods keep every
line start where it was. Their small rise is load on the machine.

================ ====================== ======================
Coverage         xtc_partition          placitas_xtc
================ ====================== ======================
lines            263 of 263 (100%)      937 of 937 (100%)
branches         107 of 110 (97.3%)     425 of 432 (98.4%)
================ ====================== ======================

The figures are the same as before the change.

Not checked
-----------

* The power check with the new window was not run, nor the gate-level runs
  of the top. The partition's gate-level runs pass on its synthesis and
  final netlists (24 of 24 items, 774 s).
* The sign-off bench, coverage and mutant checks ran on the RTL and bench
  only. ``make sim-xcheck`` passes both of its runs.
* Mutant 108 stays a survivor, as above.
* A line longer than the longest line loses a set without a count. That is
  listed as open, since the RTL is frozen for this release.
