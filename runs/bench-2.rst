Run bench-2
===========

The bench on the RTL with the frame-start wait for a rejoining group and the
copy outside the flyback for a held coefficient write (commits ba3e0be and
c33c4ac). Two runs are added, ``lag`` for a group that rejoins with a constant
frame-start lag and ``regstall`` for a coefficient write held in OLDER while
seq_flyback stays low. The model follows the new join rule, the ``regload``
check on a held write follows the new specification, and two partition
handshakes that the bench can't see are now checked by assertions in the RTL.

==================================== ============================= =============================
Check                                Before                        After
==================================== ============================= =============================
runs in Verilator                    11 of 12 (``regload`` fails)  14 of 14, as separate runs
runs in the simulator                not run                       14 of 14, as separate runs
four-state runs (``sim-xcheck``)     not run                       2 of 2
lines                                914 of 914, 7 points excluded 916 of 916, 5 points excluded
branches                             397 of 397                    399 of 399
mutants, all modules                 29 of 30                      29 of 30
mutants, control logic               17 of 20                      18 of 20
design bench in the sign-off command 20.5 s                        32.4 s
==================================== ============================= =============================

The coverage and mutant figures before are those of the committed bench on
the new RTL with only the ``regload`` check changed, because the mutant check
needs every run to pass. The sign-off command's verdicts after are PASS for
lock, design, bench, coverage and mutants, and SIGNOFF PARTIAL overall, since
``--only`` leaves the other checks out. The bench times are the sign-off
command's sums of the runs' CPU time on a shared, busy machine, where the
unchanged ``dither`` run alone took 6.3 s in one and 10.3 s in the other, so
most of the rise is load. ``lag`` and ``regstall`` take 1.9 s and 2.5 s in the
extra bench.

Frame-start lag
---------------

``lag`` takes one group out while the other three run, by its pix reset or
by clearing its enable in the middle of a frame, and brings it back before
the next frame. The group's frame starts keep a constant offset from the
others' for five frames, one before it leaves, the frame in which it leaves
and three after it. It must join at the first or the second frame start and
then run in step, with every pixel checked by the model. The offset is set
in whole pix_clk cycles on top of the seed's clock phases, so the offsets
differ from the targets of 2, 6, 12, 12 and -4 ns. The 12 ns targets are kept
at or below 12 ns. With seed 13:

====== =========== ================================ ================================
Group  Leaves by   Frame start against the others   Result
====== =========== ================================ ================================
3      pix reset   1.04 ns later                    joins at the first frame start
0      enable      6.61 ns later                    joins at the first frame start
1      pix reset   10.59 ns later                   joins at the first frame start
2      enable      11.41 ns later                   joins at the first frame start
3      pix reset   4.96 ns earlier                  joins at the first frame start
0      enable      40.61 ns later                   stays out for four frames
====== =========== ================================ ================================

In the last case STATUS.INCLUDED is read after each frame, and the others'
pixels and FRAMES_LOST are checked as usual. The group joins at the next
frame once its offset is back to zero.

The model now demands a join from a waiting group whose frame start reaches
the pins no more than 12 ns after the first included group's, whether that
frame start is already held when the pass starts or arrives while the pass
waits. It rejects a join more than 24 cycles after the first included frame
start, which covers the 17-cycle wait and two cycles of crossing. Between the
two it accepts either outcome, as it does at the edges of the 36-cycle hold.
The first rule fails on the old RTL below. The second was seen to fail on a
copy of the RTL that waits 60 cycles, where the group 40.61 ns late joins::

  ERROR at 67392.423 ns: a frame-start pass waited for group 0, with its frame start 40.61 ns after the others'

Write held in OLDER
-------------------

``regstall`` makes the state OLDER by a swap at a frame start and then keeps
seq_flyback low. It writes a coefficient twice with the scan stopped and
twice while sets go on arriving at the full rate. Every write must be
acknowledged within 10 reg_clk cycles and 3,000 core_clk cycles (2,766.7 ns
at 0.8889 ns), counted from cfg_req to cfg_ack. STATUS and both banks' copies
of the written row are read after each write.

=========================== ====================
Case                        cfg_req to cfg_ack
=========================== ====================
scan stopped                279.5 ns
sets at the full rate       2,099.5 ns
=========================== ====================

The run prints ``FIGURE older_write_ns 2099.5``.

Old and new design
------------------

Both runs fail on the RTL of commit 289bb34, in a scratch copy with the same
bench, and pass on the current RTL, in Verilator and in the simulator alike.

=============== =================================== ==========================
Run             RTL of 289bb34                      Current RTL
=============== =================================== ==========================
``lag``         FAIL, 15 errors                     PASS
``regstall``    FAIL, no acknowledge                PASS, 2,099.5 ns at most
``regload``     PASS                                PASS
=============== =================================== ==========================

On the old RTL the groups 6.61, 10.59 and 11.41 ns late never rejoin, while
the one 1.04 ns late and the one 4.96 ns early do::

  group 3 reset, frame start 1.04 ns after the others': joined at frame start 1
  ERROR at 60976.510 ns: group 0 is missing from a frame-start pass with its frame start 6.61 ns after the others'
  group 0 disabled, frame start 6.61 ns after the others': joined at frame start 0
  ERROR at 61979.643 ns: group 0, 6.61 ns after the others, did not join at the first or second frame start
  group 3 reset, frame start -4.96 ns after the others': joined at frame start 1

  ERROR at 63096.016 ns: no acknowledge for a transfer of bb45 in 400 reg_clk cycles
  ERROR at 63116.016 ns: a write in OLDER took 4000.0 ns, over the 2766.7 ns bound

The regload check
-----------------

``regload`` checked that a write held in OLDER was not acknowledged earlier
than 228 cycles after the flyback began. That held only while the copy ran in
the flyback alone. Under the new specification the held write lets the copy
run in every cycle without a pass, so the write is acknowledged during the
frame's last sets, before the flyback, and the committed bench failed::

  ERROR at 60113.291 ns: a write in OLDER was acknowledged at 59945.895 ns, before the copy could end

The check now counts from the request. The write may be acknowledged no
earlier than the rows that the copy still owes, 258 cycles less the model's
copy progress and an 8-cycle margin, whether the copy ends in the flyback or
outside it. It was seen to fail on a copy of the RTL whose copy skipped eight
rows a cycle while a write waited::

  ERROR at 59805.895 ns: a write in OLDER was acknowledged 174.5 ns after its request, 238 rows short of the copy

Partition handshakes
--------------------

Mutants 12 and 100 of the sign-off command change the FIFO's read-side reset
and pcfg_done, which the top sees only on internal nets. The bench can't
watch them there. The design check rejects a bench that reaches inside the
design (a trial reference to ``dut.u_part0`` failed item bench/inside), and
the mutant check simulates a flattened netlist with every assertion removed.
We therefore put the checks into the two modules that take those signals, as
assertions with no new registers:

- In reg_file, each pcfg_done must come while an offset access of that group
  waits, so there is one for each pcfg_start.
- In frame_ctrl, set_ready must stay low from two cycles after sts_pix_up
  falls until eight cycles after it rises, so no head from before a pix reset
  reaches frame control.

They run in every RTL simulation, the sign-off command's bench check
included, but not in its mutant or gate-level runs. The top's netlist and
equivalence reference from synthesis are identical with and without them.
On hand-made copies of the two mutants in Verilator:

========= ========================================== ======================================
Mutant    With the assertions                        Port checks alone (``--no-assert``)
========= ========================================== ======================================
12        frame_ctrl fails in ``resets`` and ``lag`` ``resets``, ``lag``, ``reset_min`` and
                                                     ``disable`` pass
100       reg_file fails in ``workload``, ``resets`` ``reset_min`` fails
          and ``reset_min``
========= ========================================== ======================================

Mutant 100 keeps pcfg_done high while the acknowledge returns. The reason
given in bench-1 held only while offset accesses came at least 40 ns apart.
A register port reset while an offset write waits for its group's pix reset
breaks that, because the host's next request then waits in the core and
starts a few cycles after the write ends. ``reset_min`` now repeats that
sequence with a read of another offset of the same group as the next access.
The read reaches the partition while the handshake is still returning, and
the mutant answers it with the written value::

  ERROR at 4526.271 ns: read of 0104: expected 00000000, seen 00000011

The sign-off command's mutant check now catches mutant 100 in ``reset_min``.
The same sequence reaches the part_config branch for a start that meets a
returning handshake, so its coverage exclusion, whose reason said that never
happens, is removed. ``reset_min`` also turns the design's assertions on
after its first reset, which it never did before.

Survivors
---------

========= ================================================ =====================================================
Mutant    Change                                           Why no port shows it
========= ================================================ =====================================================
12        FIFO read side kept out of the pix reset         stale heads appear only after sts_pix_up has fallen,
                                                           and frame control discards them within 14 cycles of
                                                           a reset of at least 45 cycles (the frame_ctrl
                                                           assertion catches it in RTL runs)
92        pcfg_rdata loaded in every other cycle           the held read value is stable a cycle before the done
                                                           pulse, so the same value is loaded
95        hold_we not reset by reg_rst_n                   every request loads it before anything reads it
========= ================================================ =====================================================

Coverage
--------

Lines and branches stay at 100%, also with the design's own bench alone. The
frame-start wait is a continuous assignment, which line and branch coverage
do not count. A counting probe in a scratch copy found that it held a ready
frame-start pass in ``joins`` (3 waits) and ``resets`` (2), all ended by the
17-cycle limit, and in ``lag`` (7), of which 3 ended when the group's frame
start arrived. A wait ended by the arrival is therefore reached only in
``lag``. The copy ran outside the flyback in ``regload`` (103 rows), ``swap``
(505) and ``regstall`` (1,024).

Twelve runs
-----------

The sign-off command allows twelve runs in the design's bench, and it has
twelve. A trial with fourteen failed item bench/runs of the design check, and
a second bench (``[[extra_bench]]``) would not count at a release. The
``joins`` run therefore goes on with the lag test after its own, and
``regload`` with the held write, so both count everywhere, the release
included. ``+test=lag`` and ``+test=regstall`` still run each part alone. The
figures above were taken with the two as runs of their own (seeds 13 and 14),
on the RTL of commit c33c4ac. On the RTL that registers the pix-up levels and
the wait's terms once more (commit e45ba60 and later), ``joins``, ``regload``,
``resets`` and ``reset_min`` pass in Verilator with the folded runs, and
``regload`` prints the same 2,099.5 ns.

The partition's sign-off run uses the same bench through ``dut.u_part0``.
Its lock, design, bench, coverage and mutant checks pass as before, with
257 of 257 lines, 105 of 105 branches, and 30 of 30 and 16 of 20 mutants
before and after the change.

Released RTL
------------

On the released RTL (commit d314939) all twelve runs pass in the simulator
(``make sim``: 12 passed, 0 failed) and in the sign-off command's Verilator,
and the gate-level runs of both sign-off runs pass (24 of 24 items each,
runs/signoff-xtc_partition-3.txt and runs/signoff-placitas_xtc-3.txt).

Not run
-------

- The gate-level runs with the bench as it stood at commit c33c4ac; they
  ran only on the released RTL, above.
- ``reset_min`` in the simulator on the old RTL. In Verilator it passes there.
