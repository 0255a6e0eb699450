Run bench-r14
=============

The sign-off command's bench, coverage and mutant checks on the RTL of
release 1.4, in which the integrator's ``discard`` register is part of the
sources (commit d73a1bc), at both levels. The RTL, the model and the
configurations are unchanged by this run. The bench gets four additions,
each for mutants that survived a draw, and keeps its twelve runs.

Commands
--------

The sign-off runs used 4 cores each and ran one at a time, on a machine that
was running another sign-off of the top at 6 cores and the project's checks
beside them, so the times below carry that load. Scratch builds for the
mutants made by hand ran beside some of them. The first partition run at
seed 2 was ended by a signal after 160 s, not by a check, and was run again.

.. code-block:: text

   signoff run signoff/placitas_xtc.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench-r14
   signoff run signoff/xtc_partition.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench-r14-partition
   signoff run signoff/placitas_xtc.toml --only design,mutants --seed 2 -j 4 --out build/signoff/bench-r14-seed2
   signoff run signoff/placitas_xtc.toml --only design,mutants --seed 3 -j 4 --out build/signoff/bench-r14-seed3
   signoff run signoff/xtc_partition.toml --only design,mutants --seed 2 -j 4 --out build/signoff/bench-r14-partition-seed2
   signoff run signoff/xtc_partition.toml --only design,mutants --seed 3 -j 4 --out build/signoff/bench-r14-partition-seed3

After the changes the same runs were repeated into folders ending in
``-after``, except that the top's configuration ran as CI runs it:

.. code-block:: text

   make bench-ci

It writes build/signoff/bench, which was copied to
build/signoff/bench-r14-after.

The partition's configuration has bench, coverage and mutants of its own.
Its bench is the top's, run through ``dut.u_part0``, and its mutants are
drawn from the partition's modules and put into all four copies.

Mutants made by hand were built from a scratch copy of rtl/ and tb/ under
build/, with the one change applied, and without assertions, since the
mutant check simulates the design without them. COPY/files.f is
tb/placitas_xtc_tb.f with the copy's paths. From the project's root:

.. code-block:: text

   verilator --binary --timing --no-assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --x-initial unique --x-assign unique -j 4 -f COPY/files.f COPY/rtl/clock_gate.sv \
     tests/models/icg.sv --top placitas_xtc_tb -Mdir COPY/obj
   COPY/obj/Vplacitas_xtc_tb +verilator+seed+1 +verilator+rand+reset+1 +test=RUN +seed=SEED +period_ns=0.8889

Figures
-------

========================== ================== ===================== ================== ==================
Figure                     Top, before        Top, after            Partition, before  Partition, after
========================== ================== ===================== ================== ==================
verdict of the five checks PASS               PASS                  PASS               PASS
sign-off command, wall     487 s              519 s (make bench-ci) 393 s              357 s
twelve runs, sum           36.7 s             33.4 s                41.7 s             37.2 s
lines                      942 of 942         942 of 942            268 of 268         268 of 268
branches                   428 of 435 (98.4%) 428 of 435 (98.4%)    110 of 113 (97.3%) 110 of 113 (97.3%)
mutants, all, seed 1       29 of 30           29 of 30              30 of 30           30 of 30
mutants, control, seed 1   19 of 20           19 of 20              19 of 20           19 of 20
mutants, all, seed 2       28 of 30           29 of 30              26 of 30           29 of 30
mutants, control, seed 2   19 of 20           19 of 20              19 of 20           19 of 20
mutants, all, seed 3       27 of 30           27 of 30              28 of 30           28 of 30
mutants, control, seed 3   17 of 20           17 of 20              20 of 20           20 of 20
========================== ================== ===================== ================== ==================

The sum of the twelve runs is that of their Verilator wall times in the
sign-off bench, and it follows the machine's load more than the bench. The
partition's run before the change printed "the runs took 42 s in all; over
40 s makes gatesim and mutants slow" for the same runs that took 36.7 s in
the top's run just before. The new parts add about 12 us of simulated time
(``lms`` 86 to 89 us, ``edges`` 114 to 121 us, ``realign`` 147 to 149 us),
about 0.3 s at the bench's speed. ``make bench-ci`` took 8 min 39 s, against
8 min 7 s for the same checks before the change and 490 s in release 1.3's
CI. A run of an earlier form of the change, with the same additions, took
7 min 16 s. The rest of CI was not run here. From release 1.3's 10 min
11 s, the whole CI should take about 11 minutes.

The seed 1 draws are the sign-off draws and are the same after the change,
with the same verdict for every mutant. Seeds 2 and 3 were drawn to look for
weak places in the bench, since the sign-off draw had nothing left to kill.
At seed 2 the partition had exactly the 26 of 30 that the bar asks for.

Sign-off survivors
------------------

The three survivors are those of release 1.3, and no port shows any of them:

- Top 12 keeps the FIFO read side of partition 1 out of its pix reset. The
  read pointer then runs through the stale heads after the write side
  returns to zero, and frame control discards them while the group is out
  of reset, within about 14 cycles of a pix reset of at least 45 core_clk
  cycles (40 ns).
- Top 95 keeps hold_we out of the register port's reset. Every request
  loads it before the core side takes it.
- Partition 108 keeps request_pending out of the core reset. It clears 1 to
  3 cycles into the reset, when the returning acknowledge falls, so only a
  reset shorter than the specified 40 ns could show it.

The integrator's discard
------------------------

The sign-off draws put no mutant into the discard lines of
rtl/integrator.sv at either level. The partition's draw at seed 3 put three
there (3, 98 and 101: the next state inverted, the held term inverted, and
set_flag at 1 in it), and ``realign`` or ``reset_min`` caught each. We also
made the single-bit mutants of those lines by hand and ran all twelve runs
on each:

=============================================== =================================================================
Change in rtl/integrator.sv                     First failing line
=============================================== =================================================================
discard not reset                               none, all twelve runs pass
discard loaded in every cycle, not at set_done  realign: BENCH FAIL overflow drop: set 9.2592 of group 1 was
                                                dropped at a lead of 42.36 ns, outside 48 to 64 ns
fifo_full at 0 in discard's next state          realign: BENCH FAIL overflow pixels: 17026 pixels of line 9
fifo_full at 1 in discard's next state          realign and workload: group 0 beam 0 of set 0.1: expected
                                                250802, seen 235279
discard at 0 in the held term                   realign: BENCH FAIL overflow pixels: 16992 pixels of line 9
!set_flag at 1 (never cleared)                  realign: BENCH FAIL overflow next line: 1 of the 16 sets of
                                                line 10 passed in all four groups, and joins fails on STATUS
!set_flag at 0                                  realign: BENCH FAIL overflow pixels: 16992 pixels of line 9
!discard at 1 in set_write                      realign: BENCH FAIL overflow pixels: 17026 pixels of line 9
set_flag at 0 in set_write                      realign: BENCH FAIL overflow next line: 0 of the 16 sets
set_flag at 1 in set_write                      realign: BENCH FAIL overflow pixels: 17026 pixels of line 9
=============================================== =================================================================

The reset of ``discard`` cannot be seen. After any reset, and after a
disable, the integrator waits for adc_sof, so the first set it completes is
a frame start, which is written whatever ``discard`` holds and which loads
``discard`` from fifo_full alone.

New checks
----------

Late frame start (``realign``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frame control loses a frame once an included group's head has waited 36
cycles for another group's. No run placed that wait near the limit, and
scratch copies of frame_ctrl with AGE_LIMIT at 33, 34, 39, 43 or 51 (35
with one bit inverted) passed all twelve runs. ``realign`` now ends with two frames in
which one group's frame is shifted so that its first set completes 32 and
37.5 core_clk cycles after the earliest of the others'. The heads cross into
core_clk through the same synchronizers, so the lag at frame control is
within a cycle of that, and the first frame must be kept and the second
lost. The bench
picks the group and shift from the clock edges, and takes the lag again from
the model's completion times, failing when it is more than 1.5 cycles off.
With seed 8:

.. code-block:: text

   frame 11: group 3 starts 31.72 core_clk cycles after the others, kept
   frame 13: group 0 starts 37.56 core_clk cycles after the others, lost

Eight other seeds placed both frames between 31.4 and 32.4 and between 37.2
and 37.7 cycles, and passed. The frames follow the overflow line, so that
line's figures are those of release 1.3 (set 9.3418, 55.58 ns of lead, the
last pass 3.04 set periods after the drop).

=============================================== =================================================================
Scratch copy                                    Failing line
=============================================== =================================================================
AGE_LIMIT 39, 43 or 51                          ERROR at 147943.824 ns: pass at 147943.824 ns of set 13.0, from a
                                                frame that should have been discarded
AGE_LIMIT 30                                    ERROR at 147452.207 ns: group 0 beam 0 of set 11.0: expected
                                                167888, seen 198740
bench with the shift one cycle more             ERROR at 147407.757 ns: group 3 of frame 11 started 33.97 cycles
                                                after the others, not 32.0
=============================================== =================================================================

AGE_LIMIT 33 and 34 still pass. They lose a frame one or two cycles early,
which is inside the cycle that the crossing leaves open.

Multiplier digits (``edges``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition mutants 15 and 21 of seed 2 sit in the unmixer's multiplier: the
-2 code of radix-4 digit 3 of tap 7 lost, and one carry bit of the first
adder level held at 0. The taps away from the center were only ever small
numbers or the extremes 2047 and -2048, whose outer digits are 0 or -1. The
edge style now gives the even beams eight words in turn, one word further at
each tap, chosen so that every digit of every tap takes each of its codes in
some beam (1252, -2007, -650, 443, 1740, -1535, -162 and 915). The zone is
loaded as before, so the run writes no more registers.

=============================================== =================================================================
Scratch copy                                    Failing line
=============================================== =================================================================
digit 3 of tap 7 without its -2 code            ERROR at 80802.099 ns: group 0 beam 0 of set 0.0: expected
                                                1131244, seen 1196764
carry bit 10 of level 1, adder 4, held at 0     ERROR at 81544.414 ns: group 1 beam 2 of set 2.0: expected
                                                -704598, seen -704630
=============================================== =================================================================

Both survived the draw, and both scratch copies pass ``edges`` of the bench
as it was.

Saturation of every tap (``edges``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top mutant 26 of seed 2 makes slice 0 write 0 instead of 2047 when tap 8
saturates upward. The saturating update of ``edges`` reached only a few taps
of each slice, and in one direction. Beams 5 and 7 of every group are now
blanked in it as well. Beam 5 has 2047 at every tap and beam 7 -2048, and the
nine pixels around each share a sign inside a group, so the updates at
step 0 take every neighbor tap of beam 5 to -2048 and of beam 7 to 2047, in
every slice. The rows of both beams are read back in every group.

=============================================== =================================================================
Scratch copy                                    Failing lines
=============================================== =================================================================
slice 0, tap 8, 0 for 2047                      ERROR at 87379.741 ns: read of 0013: expected 00000000, seen
                                                00000004

                                                ERROR at 98279.741 ns: read of 8278: expected 000017ff, seen
                                                00001000
slice 1, tap 0, 0 for -2048                     ERROR at 87379.741 ns: read of 0013: expected 00000000, seen
                                                00000004
slice 2, tap 3, 0 for 2047                      the same counter read, seen 00000008
slice 3, tap 5, 0 for -2048                     the same counter read, seen 00000004
=============================================== =================================================================

The first copy passes all twelve runs of the bench as it was.

Offer choice (``lms``)
~~~~~~~~~~~~~~~~~~~~~~

Partition mutant 0 of seed 2 drops beam 8 from the search for the first
blanked beam from 0, which the offer takes after the pointer wraps. The
random blank masks had no group whose lowest blanked beam was 8 in a
learning frame. ``lms`` now runs sixteen learning frames of three sets with
LOAD_OPEN set and step 26. In frame f every group blanks two neighboring
beams from beam (f + 4g) mod 16, so every beam is offered once as the lowest
after a wrap and once as the first above the pointer, and beam 15 once
alone. The frame after them swaps, and its pixels show every updated row.

=============================================== =================================================================
Scratch copy                                    Failing line
=============================================== =================================================================
first_any without beam 8                        ERROR at 82406.744 ns: group 0 beam 8 of set 25.0: expected
                                                -186032, seen 4591
=============================================== =================================================================

The scratch copy passes the eight runs with learning frames of the bench as
it was.

Survivors left
--------------

These survivors of seeds 2 and 3 are left, for the reasons below.

Not visible at the pins:

- Partition 97 of seed 2 keeps the integrator's ``running`` set while the
  group is disabled (checked by hand, all twelve runs pass). The group then
  writes sets without a frame start after it is enabled again, and a
  waiting group discards every such head.
- Partition 10 of seed 2 keeps the set register's gate shut in a core reset.
  The register is loaded at the next set_start before the window or a
  neighbor reads it.
- Partition 21 of seed 3 keeps px_data out of the core reset. pixel_out
  forces the data to zero while valid is low.
- Top 22 of seed 3 masks bit 4 of a head's age where it is compared with
  the limit. Only ages of 48 to 50 then read below 35, and no head is held
  that long.
- Top 27 of seed 3 turns off slice 0's test for tap 0 already at -2048.
  The update then takes the overflow path, which writes the same word and
  parity.

Order and timing that the specification leaves open:

- Top 106 of seed 2 ends the copy one cycle later.
- Top 91 of seed 3 changes the LMS engine's round robin order.

Not reached by the bench, and left because a test would cost more than it
is worth here:

- Top 29 and 98 of seed 3 let the copy run beside a register coefficient
  access. For a read of the shadow this changes only whether a row is
  copied a few cycles before or after the read. For a read of the active
  bank the copy loses one row, which shows only when the read is granted in
  the very cycle that the copy reaches a row in which the banks differ.

- Top 4 of seed 2 reloads slice 0's step signs while its gate is open. It
  shows only when a saturated tap is moved back while another group's step
  of the opposite sign follows within two cycles.
- Top 92 of seed 3 reloads the dither stage's tag in every cycle. It shows
  only when an update waits there while the next stands in stage B, and both
  are applied. A scratch copy passes all eight runs with learning frames,
  also with the offer frames above run back to back.
- Partition 26 of seed 3 inverts bit 0 of the offered error. It shows only
  in an update with a small step that does not saturate. In ``step_limit``
  (step 2) both 43 and 42 saturate the tap.

Checked and not checked
-----------------------

- The twelve runs also pass in the simulator (``make sim
  SIM_OUT=build/r14/sim``: 12 passed, 0 failed), with the same lines from
  the overflow line and the two late frames.
- The gate-level runs were not run with the new parts of the bench, nor the
  simulator's four-state runs.
- The whole CI, with the partition's flow, was not run. Only its bench step
  was.
- Seeds 2 and 3 after the change were run for mutants only.
