Run bench-1
===========

The bench's coverage and mutant checks of the sign-off command, on the RTL
at TAPS 9 (commit e3b2148), with the runs of designs/placitas_xtc.json.

========================== =============================== ===============================
Check                      Before the added tests          After
========================== =============================== ===============================
lines                      98.7%                           894 of 894 (7 points excluded)
branches                   96.8%                           395 of 395
mutants, all modules       27 of 30                        29 of 30
mutants, control logic     16 of 20                        17 of 20
twelve runs in Verilator   15.8 s                          21.1 s
========================== =============================== ===============================

The added tests are the 36-cycle drop of a waiting frame start, counter
saturation (one learning frame of 16,400 sets drives LMS_APPLIED past
0xFFFF), the LMS queue-full drop (a late group disabled behind full FIFOs,
so that back-to-back frame-start passes hold the slices), writes to the
active role and to reserved taps, a step of exactly 4095 with a rounding
carry, a register port reset while an offset write waits on a pix reset,
and the emptying of both sides of a FIFO at a pix reset. Each was seen to
fail once on a changed copy of the RTL.

Survivors
---------

Four mutants survive. None changes what a port shows, for the reasons below,
so no test can catch them, and the design is left as it is.

========= ================================================ =====================================================
Mutant    Change                                           Why no port shows it
========= ================================================ =====================================================
12        FIFO read side kept out of the pix reset         the few stale heads are discarded while the group is
                                                           still excluded, within 14 cycles of a 45-cycle reset
92        pcfg_rdata loaded in every other cycle           the held read value is stable a cycle before the done
                                                           pulse, so the same value is loaded
95        hold_we not reset by reg_rst_n                   every request loads it before anything reads it
100       pcfg_done while the acknowledge returns          the extra pulse lasts about 6 ns, and the next offset
                                                           access comes at least 40 ns later
========= ================================================ =====================================================

Not run here: gate-level simulation of the added runs. The saturation run
simulates about 262 us, which the gate-level runs of the sign-off command
repeat on each netlist.
