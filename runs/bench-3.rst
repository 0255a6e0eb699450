Bench on the gated RTL
======================

The testbench of release 1.0, unchanged, on the RTL of release 1.1 (commit
25aabcd), with the clock gates' model of tests/models/icg.sv in the two
simulators of the project and the kit's gate in the sign-off command.

====================================================== =====================
Run                                                    Result
====================================================== =====================
``make sim``, all twelve runs in the simulator (four   12 passed, 0 failed
states, assertions on)
the twelve runs in Verilator built with ``--assert``   12 passed, 0 failed
sign-off bench and gate-level runs, partition          16 and 24 items pass
sign-off bench and gate-level runs, top                pass, see
                                                       runs/release-1.1.rst
====================================================== =====================

The workload run gives 62.5 Mpixel/s per beam and the held coefficient
write 2,099.5 ns, as in release 1.0.

The assertions that the gating added were each seen to fire on a broken
copy of the RTL while the gates were written: the offer gate without
upd_valid in its enable made the lms and workload runs fail on the new
assertion, and so did a broken take_possible in an earlier form of the LMS
engine's gate. Neither broken copy was kept.

Mutants
-------

The sign-off mutant check draws its mutants from the text, so the gated RTL
has a new draw:

============== =============== ================ ==============================
Level          All             Control          Survivors
============== =============== ================ ==============================
xtc_partition  30 of 30        18 of 20         108, 109 (control)
placitas_xtc   29 of 30        19 of 20         12, 95 (control)
============== =============== ================ ==============================

Mutant 108 holds core_rst_n at 1 in the reset of part_config's
request_pending (rtl/part_config.sv, line 46), so it shows only after a core
reset in the middle of a dark-offset access. Mutant 109 holds diff_valid at
1 where the integrator starts a pixel on its first sample
(rtl/integrator.sv, line 57). We read both as cases that no run reaches (a
core reset during an offset access, and an invalid first sample), which was
not proved. Mutants 12 and 95 are those of release 1.0
(runs/bench-2.rst). The bench is locked for this release, so no test was
added; each stays listed here and in the README.
