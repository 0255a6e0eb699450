Run bench-r16
=============

Directed tests for five faults of release 1.5: a coefficient write held by a
swapping frame-start pass, the register port's read data and its
acknowledge across a core reset (two faults), the dark-offset fields across
a core reset, and a pix reset in mid-line. Each test is a new phase of an existing run
(``swap``, ``core_reset`` and ``resets``), so the bench keeps its twelve runs.
One assertion is added to rtl/part_config.sv, and the model allows a pass to
take a set from before a pix reset for a little longer. The tests are commit
c43c0c8, on release 1.5's RTL. The mends are commit 04f1d55 (reg_port.sv,
reg_file.sv and xtc_partition.sv); before that commit they were run from a
scratch copy of the sources under build/.

Commands
--------

.. code-block:: text

   make sim-build-verilator sim-verilator SIM_THREADS=4
   build/sim/verilator/Vplacitas_xtc_tb +test=RUN +seed=SEED +period_ns=0.8889
   signoff run signoff/placitas_xtc.toml --only design,bench --out build/signoff-bench

The last ran in the scratch copy with the mended RTL. Coverage and mutants
were not run.

Figures
-------

=============================== ==================== ==================== ====================
Figure                          Release 1.5 RTL,     Release 1.5 RTL,     Mended RTL,
                                bench before         new bench            new bench
=============================== ==================== ==================== ====================
runs passing                    12 of 12             9 of 12              12 of 12
simulated time, swap            132 us               134 us               134 us
simulated time, core_reset      73 us                stops at 79.5 us     82 us
simulated time, resets          174 us               stops at 90.4 us     175 us
twelve runs, sum, quiet machine 34.8 s, 35.7 s                            35.4 s, 33.4 s
twelve runs, sum, loaded        37.9 s, 47.4 s                            39.7 s, 51.3 s
sign-off design and bench                                                 PASS, PASS
=============================== ==================== ==================== ====================

The sums are those of the Verilator wall times of the twelve runs, one after
the other. The machine ran layouts beside them, and the same binary took
from 34.8 to 47.4 s, so the sums follow the load more than the bench. The new
phases add 12 us of simulated time, about 0.4 s at the bench's usual 28 us/s.
The sign-off command's own total was 36.5 s in its first run on the mended
RTL and 47.7 s in a later one under load, which printed its note about runs
over 40 s. The bench before the change gave 36.8 to 58.4 s there at the same
times.

New checks
----------

Each placement below is worked out from the bench's own clock edges and the
latencies given with each test, so each phase needs only a few steps. The
lines are from the seeds of the sign-off bench.

Write held by a swapping frame-start pass (``swap``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A shadow coefficient write that reaches the register file in NEWER, in the
cycle that the last frame-start head shows or in the two after it, is left in
the slice while the pass waits, and after the swap it waits for EQUAL. In
release 1.5 coef_wait covers only a write that waits in ST_COEF, so the copy
then needs a flyback. Three steps place the frame so that the write arrives
there, with no flyback after the frame, and the write must be acknowledged
within the 2.77 us of the interface document (Register port). On release
1.5 every step fails:

.. code-block:: text

   held write, step 0: arrives 1 cycles after the frame-start head shows, acknowledged after 4000.0 ns, outcome: write-after-swap
   ERROR at 128871.414 ns: no acknowledge for a transfer of 9104 in 400 reg_clk cycles
   ERROR at 128891.414 ns: a write arriving 1 cycles after the frame-start head shows took 4000.0 ns, over the 2766.7 ns bound

Steps 1 and 2 fail in the same way, arriving 2 and 1 cycles after the head.
On the mended RTL the three writes are acknowledged after 329.5, 329.5 and
319.5 ns, after a copy outside the flyback.

Register port across a core reset (``core_reset``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read of ID has the core reset fall 20 to 50 ns after the reg_clk edge that
drives cfg_req, in 2 ns steps, and must return ID. The core holds the data
about 24 ns after that edge, and cfg_ack rises at 50 ns. Then, seven times,
the host holds cfg_req for eight to ten reg_clk cycles after cfg_ack while
the core reset falls 0 to 60 ns after it. cfg_ack must stay high with ID
until cfg_req falls, and the read of STEP that follows must return STEP. On
release 1.5 eight placements of the first part fail, from 32 to 46 ns, and
six of the second, from 0 to 50 ns, four of them with a wrong STEP:

.. code-block:: text

   ERROR at 74609.184 ns: a read of ID with the core reset 32.0 ns after the edge of cfg_req returned 00000000
   ERROR at 75323.184 ns: a read of ID with the core reset 46.0 ns after the edge of cfg_req returned 00000000
   ERROR at 75652.184 ns: cfg_ack 0 and cfg_rdata 00000000 while cfg_req is high, with the core reset 0 ns after cfg_ack
   ERROR at 75732.184 ns: read of 0002: expected 0000001e, seen 58540009

The mended RTL passes every placement. Its cfg_ack can still rise while the
core is in reset, for an acknowledge that was already crossing, up to three
reg_clk cycles after core_rst_n falls, as the specification (Resets) and
the interface (Register port) now state.

Dark offsets across a core reset (``core_reset``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 clears pcfg_we, pcfg_beam and pcfg_wdata with the core reset
while the partition may still sample them in pix_clk. The fault needs wire
skew to show at the ports, so part_config gets an assertion that the held
data have not changed since the last pix_clk edge at any edge that serves an
access. The test writes every offset of one group, then writes one beam six
times with the core reset reaching the register file at one edge in each of
the five core_clk cycles before the pix_clk edge that writes, and in the cycle
after it. The port carries the write out again after each reset, and all
sixteen offsets are read back at the end. On release 1.5 the assertion fires
when the reset reaches the register file 1.18 ns before the writing edge:

.. code-block:: text

   [79547000] %Error: part_config.sv:167: Assertion failed in placitas_xtc_tb.dut.u_part3.u_part_config: 'assert' failed.

It also fires in ``resets`` at 90.4 us, in the existing core reset over an
offset access. A scratch copy with pcfg_we 0.8 ns late into part_config, and
built without assertions, shows the fault at the ports on release 1.5 and
passes on the mended RTL:

.. code-block:: text

   ERROR at 80182.184 ns: read of 0130: expected 0000016a, seen 00000000

Pix reset in mid-line (``resets``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frame control stops passing a group one cycle after the group's sts_pix_up
falls, because the top registers the level once more, and release 1.5 resets
the FIFO's read side a cycle before that. A pass decided in that cycle loads
the FIFO's first entry. The test holds one group a pix_clk cycle behind the
others so that its heads decide the passes. It starts each line so that an
edge of the group under reset lets sts_pix_up fall in the cycle of the
decision, at set 5 of one line and set 6 of the next, and places the reset
at that edge. The model checks the pixels. On release 1.5 both lines carry a
stale set, with the neighbors' edge beams computed from it:

.. code-block:: text

   pix reset of group 2 at set 5 of a line paced by group 3, 0.389 ns inside the cycle
   ERROR at 69730.493 ns: group 2 beam 0 of set 15.5: expected 170287, seen 221933
   ERROR at 69730.493 ns: group 3 beam 0 of set 15.5: expected 338871, seen 340029
   pix reset of group 2 at set 6 of a line paced by group 3, 0.220 ns inside the cycle
   ERROR at 70156.324 ns: group 2 beam 0 of set 16.6: expected 178999, seen 256240

On the mended RTL the group takes part in that pass with its own set. The
model dropped the group's old sets 8 cycles after the pin, while such a pass
starts up to three pix_clk and three core_clk edges after it, so the mended
RTL first failed with "group 2 takes part in a pass at 69730.493 ns with no
set to give". The limit is now 6 ns and three and a half core_clk cycles.

One fault at a time
-------------------

Scratch copies of the mended RTL with one file taken back to release 1.5
show that each test answers its own fault:

=================== ================================ ================================ ================================
File of release 1.5 ``swap``                         ``core_reset``                   ``resets``
=================== ================================ ================================ ================================
reg_port.sv         passes                           18 errors (both port tests)      passes
reg_file.sv         6 errors (held write)            assertion at 79.9 us             assertion at 90.4 us
xtc_partition.sv    passes                           passes                           48 errors (pix reset in mid-line)
=================== ================================ ================================ ================================

The three runs also fail on release 1.5 and pass on the mended RTL at seeds
1, 5 and 9 (``swap``, ``resets``) and 2 to 8 (``core_reset``), and in the
simulator (``make sim``) at the sign-off seeds.

Checked and not checked
-----------------------

- The placements rest on latencies that the bench writes down: the register
  port's two reg_clk and three core_clk edges, the FIFO write three pix_clk
  edges after a set's last sample, a head three core_clk edges after that,
  and the pix reset three pix_clk edges and sts_pix_up two core_clk edges
  from the pin. An RTL change that moves one of them would make a test miss
  its cycle without failing. No test checks at the pins that its pass
  started in the cycle it aimed at.
- The dark-offset fault reaches the ports only with skew. In a zero-delay
  run the assertion alone sees it, and the read-back was seen to fail only
  in the scratch copy with a late pcfg_we.
- The first line of the mid-line test shows its stale set only when the
  group's head is not the FIFO's first entry, which depends on the run
  before it. The second line's head is the third entry.
- ``core_reset`` at seed 1 fails on release 1.5 with the bench as it was,
  at 64485.393 ns (group 0 beam 1 of set 6.0), before any new phase, and on
  the mended RTL too. It was not looked into. The sign-off seed is 11.
- Coverage, mutants, the gate-level runs, the simulator's four-state runs
  and the partition's sign-off configuration were not run.
