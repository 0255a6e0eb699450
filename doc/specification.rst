Placitas-XTC specification
==========================

Placitas-XTC integrates the detector samples of 64 electron beams and removes
the crosstalk between neighboring beams with an adaptive banded unmixer. The
chip carries four copies for its 256 beams. It is built in ASAP7 for core_clk
at 1.125 GHz (888.9 ps).

The block has two levels. Four copies of the hardened partition
``xtc_partition`` stand along the south edge, one for each detector ADC group.
The top, ``placitas_xtc``, holds the eight coefficient banks, the shared
least-mean-squares (LMS) engine, frame control, the register port and the
output stage. Ports and registers are given in the interface document
(doc/interface.rst).

Data flow
---------

Each ADC group delivers sixteen 12-bit samples per pix_clk (500 MHz), one for
each of its beams. The partition captures them on the falling edge of pix_clk,
subtracts a 12-bit dark offset for each beam and adds eight valid samples into
a 16-bit signed pixel. A set of sixteen pixels is therefore complete every
eight pix_clk cycles (16 ns). The set crosses into core_clk through a
Gray-pointer FIFO of four sets.

In core_clk the top starts a pass in all four partitions in the same cycle.
A pass takes 16 cycles and makes one corrected pixel per cycle in each
partition, beam 0 first. A set arrives every 18 cycles on average, which is
89% occupancy, and the block makes four pixels per cycle, or 62.5 Mpixel/s per
beam.

Number formats
~~~~~~~~~~~~~~

============== ======= ==================================================
Quantity       Bits    Format
============== ======= ==================================================
ADC sample     12      unsigned
dark offset    12      unsigned
difference     13      signed, sample minus offset
pixel x        16      signed, sum of eight differences (never overflows)
coefficient c  12      signed, 10 fraction bits (1024 is a gain of 1)
output y       22      signed, 4 fraction bits, saturated
error e        22      the output y of a blanked beam
step shift s   6       0 to 40
============== ======= ==================================================

Integration
~~~~~~~~~~~

Samples with ``adc_valid`` low are ignored. ``adc_sof`` marks the first valid
sample of a frame. The integrator counts valid samples modulo eight, and a
sample with ``adc_sof`` high restarts the count, so it becomes the first sample
of a new set. When the eighth sample of a set has been added, the set is
written to the FIFO with its frame-start flag, which is set when the set's
first sample carried ``adc_sof``. A set that was started without ``adc_sof``
and is cut short by ``adc_sof`` is dropped.

After its pix reset, and while the group is disabled, the integrator writes
nothing. Once enabled and out of reset it waits for the next sample with
``adc_sof`` and starts there.

A set that completes while the FIFO is full is dropped, and the integrator
then writes no set until the next set that starts a frame, which it writes as
usual if the FIFO has room. The FIFO fills only in a line longer than the
longest line (Raster scan), and frame control then counts the line as a lost
frame. The group's pix reset and the FIFO's write-side reset (the pix reset
or the core reset, seen in pix_clk) end the discard.

Unmixer
~~~~~~~

With TAPS taps and H = (TAPS - 1) / 2 neighbors on each side, beam b of the
block gives

.. code-block:: text

   y[b] = sat22( (sum over k = -H..H of c[b][k] * x[b+k] + 32) >>> 6 )

The sum is formed exactly (32 bits at nine taps), the shift is arithmetic and
sat22 clamps to the range -2^21 to 2^21 - 1. Beams below 0 and above 63 of the
block, and the beams of a group that is not taking part in a pass, read as
zero. The H pixels next to each partition edge come from the neighboring
partition over the halo buses.

TAPS is a package parameter, accepted from 5 to 9 and set to 9, which comes
nearest the planned size (doc/sizing.rst). It sets the multipliers, the row
width and the LMS slices and leaves the throughput unchanged. At nine taps a
row holds 117 bits and each halo bus four pixels.

Coefficient rows
~~~~~~~~~~~~~~~~

A bank has 256 rows of 128 bits. The row address is {zone[3:0], beam[3:0]},
with the beam counted inside the partition. Tap t (0 to TAPS-1) stands for
the neighbor k = t - H, so tap H is the center tap, which is the beam's gain.
Tap t occupies bits 13t+11 to 13t, and bit 13t+12 is its even parity bit (the
13 bits together have an even number of ones). Bits 127 to 13*TAPS are zero
when written and ignored when read.

A pass checks the parity of the rows that it reads for the groups taking
part in it. Each such row with a parity error adds one to PARITY_ERRS, and
its coefficients are still used as read.

Banks and their states
----------------------

Each partition owns a pair of banks, A and B. One is active and the other is
the shadow. The active bank is read by the unmixer, one row per beam of a
pass. The shadow bank serves the LMS updates, the register port and the copy.
The roles of all four pairs swap together. A state records how the shadow
relates to the active bank:

========= ============================= ============================ =================================
State     Meaning                       At a frame-start pass        Otherwise
========= ============================= ============================ =================================
EQUAL     shadow equals active          no swap                      LMS update or register write:
                                                                     NEWER
NEWER     shadow has updates            swap unless LOAD_OPEN is     nothing
                                        set; the state becomes OLDER
OLDER     shadow is behind              no swap                      flyback copies active to shadow,
                                                                     then EQUAL
RESTORE   after core reset              no pass is started           copies active to shadow at once,
                                                                     then EQUAL
========= ============================= ============================ =================================

Core reset leaves bank A active and the state RESTORE. The copy then runs in
every cycle, without waiting for a flyback, and takes 258 cycles. Until it
ends every arriving set is discarded and coefficient accesses from the
register port are held; the groups then join again at a frame start. EQUAL is
therefore entered only when the two banks of every pair hold the same rows.

In OLDER an LMS update is dropped and counted in LMS_DROPPED, and a
coefficient write from the register port is held without acknowledge until
the copy has made the state EQUAL. It is then carried out and makes the state
NEWER. While such a write waits, the copy also runs outside the flyback, so
that the write is acknowledged in bounded time whether or not the scan goes
on (see the interface document for the bound). Shadow reads from the
register port are served in OLDER.

While CTRL.LOAD_OPEN is set a frame start never swaps the banks, so that a
host can load a whole set of coefficients and release it at once by clearing
the bit. With calibration in every frame and LOAD_OPEN clear, coefficients
are updated in every second frame.

Flyback copy
~~~~~~~~~~~~

In OLDER the copy reads one row per cycle from every active bank and writes
it to the same row of the shadow one cycle later. It runs while
``seq_flyback`` is high or a coefficient write waits, in cycles in which no
pass reads the active bank and the register port uses neither bank. A
coefficient write without effect (interface document, Coefficient access) is
not held, but the copy may advance by a row while the write is decoded. The
copy is never abandoned. A flyback that ends first leaves the copy at the row
it reached, and the copy resumes there at the next flyback. This is exact,
because nothing writes the active bank and nothing writes the shadow in
OLDER. STATUS.COPY_ROW shows the next row to be copied.

The copy of 256 rows takes 258 cycles (229.3 ns). A copy completes in one
flyback when ``seq_flyback`` is high for at least 258 cycles with no pass
running and no register access to a bank. Passes of the frame's last sets
that start during the flyback add 16 cycles each. The minimum flyback for a
copy in one flyback is therefore 258 + 16 n cycles, where n is the number of
sets still in flight when the flyback starts (two at most while the included
set stays the same), or 290 cycles (257.8 ns) in the worst case. After a
group leaves late in a long line, up to four sets that waited for it can
still be in flight, and a copy that a 290-cycle flyback leaves unfinished
ends in the next flyback.

LMS update
----------

A set whose frame kind is blanked (1) or calibration (2) is a learning set
when CTRL.LMS_EN is set. For each live pass of a learning set, each
partition offers at most one update, for one of its blanked beams. A rotation
pointer p (4 bits, 15 after core reset) selects the first beam in the order
p+1, p+2, ..., p+16 (modulo 16) whose blank bit is set, and p becomes that
beam. A set with no blanked beam in a partition gives no offer there and
leaves p unchanged.

An offer carries the beam's output y as the error e, the 2H neighbor pixels
x[b+k] for k = -H..-1 and 1..H as the unmixer saw them, and the row address.
For each neighbor tap the LMS engine forms

.. code-block:: text

   p  = e * x[b+k]                     38-bit signed product
   q  = (p + r) >>> s                  r = D mod 2^s, the dither
   c' = sat12(c - q)

where s is STEP.SHIFT and D is the partition's dither generator. This is
stochastic rounding, so steps smaller than one coefficient LSB still add up
on average over many updates. The center tap is never changed by an update.
The other coefficients of the row keep their stored bits, and every changed
coefficient gets its parity bit again.

Each partition has its own dither generator, a 41-bit shift register D with
D = 1 after core reset. Each update that is written uses D as it stands and
then advances it once:

.. code-block:: text

   D <= {D[39:0], D[40] ^ D[2]}        x^41 + x^3 + 1

Each partition has a queue of two offers. An offer that finds its queue full,
or that is taken from the queue in OLDER or RESTORE, is dropped and counted in
LMS_DROPPED. The engine takes at most one offer every four cycles, in
round-robin order over the partitions, and the lms_slice of that pair carries
out the read-modify-write of the shadow row. The engine forms the 2H steps
of an offer on two shared multipliers, two taps per cycle, so an update is
written a few cycles after it is taken; nothing in the specification depends
on that delay. A written update adds one to
LMS_APPLIED and makes the state NEWER.

The slice reads the row in one cycle, forms the new row in the next cycle and
writes it in the cycle after. A second read-modify-write of the same row may
read in the cycle after the first one's read, before the first write lands;
the slice then takes the row from its own result register (same-row
forward), so the result equals the two operations carried out in order.

Frame control
-------------

frame_ctrl starts passes, discards sets and keeps the four groups in step.
A group is *included* when it is enabled in CTRL.GROUP_EN, its pix domain is
out of reset, and it has joined. A group leaves the included set at once when
it is disabled or its pix reset is asserted, and its FIFO heads are then
discarded as they arrive. Its window loads zeros in every pass, its stream
stays idle, and its neighbors see zeros over the halo.

Each cycle frame_ctrl looks at the heads of the FIFOs:

- A pass is started when every included group has a head and their
  frame-start flags agree, and at least 16 cycles have passed since the last
  pass started. All included heads are popped in that cycle.
- If the heads are frame starts, the pass is a frame-start pass. While such a
  pass waits, no new slice operation starts, and the pass starts only when
  the slice is idle (at most 7 cycles later). The bank swap, if any, applies
  to this pass.
- If every included group has a head and the frame-start flags disagree, or
  one included group has had a head for 36 cycles since the last pass
  started while another has none, one frame is lost. FRAMES_LOST counts it once. Every included group that
  has a head then discards that head, whether it is a frame start or not,
  and every later set up to its next frame start. A group that had no head
  leaves the included set. The included groups then start together at the
  next frame start, so a missing adc_sof in one group, or a set dropped at
  a full FIFO (Integration), loses that frame in every group and nothing
  else. A group that dropped a set runs out of heads while the others still
  have theirs, and this rule ends its line.
- A group that is enabled and out of reset but not included (a waiting
  group) discards every head that is not a frame start, and holds a
  frame-start head. It joins at the first frame-start pass at which it holds
  a frame-start head.
- A frame-start pass of the included groups waits until every waiting group
  holds a frame-start head, or until an included group has held its
  frame-start head for 17 cycles. The pix clocks are mesochronous, so a
  rejoining group's frame start comes at the same offset from the others'
  in every frame. A group whose frame-start head is ready up to 17 cycles
  after the first included group's therefore joins at the first frame start,
  and one whose head comes earlier is held until that pass.
- A waiting group that has held a frame-start head for 36 cycles without
  joining discards it while some group is included. Its later sets are then
  discarded up to its next frame start, so a group whose frame start comes
  more than 17 cycles after the others' in every frame stays out, and
  STATUS.INCLUDED shows it.
- When no group is included, the groups wait until every enabled group that
  is out of reset holds a frame-start head, or until one has held it for 36
  cycles, and those that hold one start a frame-start pass and join.
- In RESTORE every head is discarded and no group is included.

frame_ctrl does not look at a group's head in the cycle in which that head
is popped, because the head flags show a pop one cycle late.

The frame kind, zone and blank mask of a set are sampled when its pass is
decided. ``seq_kind``, ``seq_zone`` and ``seq_blank`` are registered at every
core_clk edge, and a pass that starts in cycle P uses the values that were at
the pins in cycle P-2. ``seq_flyback`` is registered too and acts two cycles
after the pins.

A pass starts between 3 and L = 66 core_clk cycles after the pix_clk edge
that completes the last of its sets. That edge writes the set into its FIFO,
three rising edges after the edge that launches the set's eighth sample at
the pins. The head then reaches frame control within 4 cycles, one to the
next core_clk edge, which takes the write pointer into the first synchronizer
stage, one each for the second stage and the set_ready register, and one
more if the first stage resolves late. The set_start register adds a cycle
to every pass. Each kind of pass starts within its own bound:

- A normal pass starts within 4 + 1 = 5 cycles.
- A frame-start pass of included groups starts within 4 + 17 + 1 = 22
  cycles, the join wait included. The slice wait lies inside the join wait.
- A frame-start pass when no group is included starts within 4 + 35 + 7 =
  46 cycles, for the head, 35 more cycles until it has been held for 36, and
  at most 7 for the hold, the slice and set_start.
- A pass whose sets waited behind a group that leaves starts within 4 + 1
  cycles plus their lead on that group. The lead is at most the 12 ns
  frame-start window and the drift of the longest line (Raster scan),
  53.6 ns or 61 cycles, so such a pass starts within 66 cycles.
- Passes queued behind a late one start 16 cycles apart while their sets
  complete every 18 cycles, so each starts 2 cycles sooner after its set
  than the pass before it.

The bounds for normal and queued passes hold while the included set stays
the same. The other 36-cycle rules end in a discard, not in a pass.

Zone, kind and blank mask stay constant for a whole line. The scan sequencer
changes them only in the flyback, and holds them from before the line's
first set completes until L core_clk cycles after the pix_clk edge that
completes the line's last set. L and the two cycles of the input register
(68 cycles) fit well inside the shortest flyback of 290 cycles.

Raster scan
-----------

The block serves a raster scan of lines. A frame is one line, and every
line is followed by a flyback. The figures below are those the block is
designed for and the workload run exercises.

=========================== ================= =======================================
Figure                      Value             Reason
=========================== ================= =======================================
line                        256 sets          one zone, kind and blank mask for the
                            (4,096 ns)        whole line (Frame control)
flyback                     at least 290      the copy completes in one flyback
                            core_clk cycles   while the included set stays the
                            (257.8 ns)        same (Flyback copy)
frame mix                   4 imaging,        one learning frame of each kind, so
                            1 blanked and     the shadow bank is NEWER by the next
                            1 calibration     frame start
                            in 6 frames
pix_clk tolerance           0.1% between      the groups' receivers lock to one
                            any two groups    reference, within this margin
longest line                2,600 sets        the faster group's FIFO must not
                                              fill; a longer line is lost and
                                              counted (below)
=========================== ================= =======================================

A group whose pix_clk runs faster than the slowest included group's
completes its sets earlier by 8 x (T_slow - T_fast) per set, 16 ps at 0.1%.
Passes follow the slowest group, so the sets that the faster group gains
stay in its FIFO. The 36-cycle rule of frame control does not bound this,
because a head's wait starts again at every pass. The FIFO of four sets is
full once the faster group leads by about 55 ns, three and a half set
periods, with the pointers' synchronization counted. The bench's overflow
case at 0.1% drops its first set at set 3,418 of a line, at a lead of
55.6 ns. The frame starts may reach the pins up to 12 ns apart (interface
document, Top ports), so the faster group may begin a line 12 ns ahead. That
leaves 43.6 ns for drift, or 2,725 sets at 16 ps a set. We state 2,600 sets
as the longest line. It ends at a lead of 12 + 41.6 = 53.6 ns, which leaves
2 ns (125 sets) of margin. Every line starts afresh at its frame start, so
the lead does not add up from line to line.

Beyond the longest line the faster group's FIFO fills. The set that finds it
full is dropped, and so is every later set of that group up to its next
frame start. Passes go on with the sets already in its FIFO, which are
paired correctly, until the FIFO is empty while the other groups hold heads.
After 36 cycles frame control then loses the frame: FRAMES_LOST counts one,
the other groups discard their sets up to their next frame start, and every
group starts again together at the next line. No pixel of a mispaired set
leaves the block, and the last pass of the line starts at most about five
set periods after the first dropped set. A second group that is almost as
fast can fill its FIFO during those 36 cycles. Its sets are dropped and
discarded in the same way, and the line is still counted once.

At the line rate the block runs a pass in 16 of every 18 core_clk cycles
and makes 62.5 Mpixel/s per beam while a line streams. Over a line and its
shortest flyback the average is 62.5 x 4,096 / 4,353.8 = 58.8 Mpixel/s per
beam. A group whose pix_clk runs slower than 2 ns paces every group, so the
rate while streaming is 62.5 x 2 ns / T for the slowest period T.

Pipeline and latency
--------------------

Cycles are core_clk cycles, numbered from the cycle P in which the top starts
a pass (set_start high at the partition).

====== ===========================================================
Cycle  Event
====== ===========================================================
P      row read of beam 0 issued to the active banks
P+1    popped set in the set register; halo outputs valid
P+2    window holds beams -H..H around beam 0; row of beam 0 held
P+2+b  operands of beam b in the multiplier input registers
P+7+b  pixel of beam b at the pixel pins (pixelG_data, pixelG_valid)
====== ===========================================================

The unmixer has four register stages after its operand registers, the
partition's output register is the last of them, and pixel_out registers the
streams once more at the top. The offer of a beam leaves the partition two
cycles after its pixel.

Clocks, resets and modes
------------------------

========== ======== ================================= ===============
Clock      Period   Source                            Uncertainty
                                                      setup / hold
========== ======== ================================= ===============
core_clk   888.9 ps chip clock generator, north edge  27 / 8 ps
pix_clkG   2 ns     detector receiver, south edge     60 / 8 ps
reg_clk    10 ns    control fabric, north edge        300 / 8 ps
========== ======== ================================= ===============

All clocks are asynchronous to each other. The four pix_clk sources run at the
same average frequency. While group G is disabled, pix_clkG may stop. A
dark-offset access of group G then waits until the clock runs again, and
after the clock restarts a pix reset of group G must come before the group
is enabled. The modes are ``func`` and ``shift``; in ``shift`` every clock
pin runs at 100 MHz and scan_en is 1.

Resets
~~~~~~

Each clock domain has an active-low reset pin: core_rst_n, reg_rst_n and
pix_rst0_n to pix_rst3_n. Registers are reset synchronously from a
two-stage reset synchronizer, so the clock of a domain must run while its
reset is low. Registers that only carry qualified data have no reset (the
falling-edge ADC capture registers among them, whose half-cycle path has no
room for a reset gate). The top synchronizes core_rst_n once and sends the result,
registered, to the four partitions, so all core logic leaves reset in the
same cycle. Each partition synchronizes its own pix reset.

============= ======== =========================================================
Reset         Minimum  A reset of this domain alone
============= ======== =========================================================
core_rst_n    40 ns    Clears frame control, the register file (groups
                       disabled), the LMS engine, the slices, the FIFO read
                       sides, the windows and the pixel streams. Bank A becomes
                       active and the state RESTORE. Empties every FIFO on both
                       sides and ends an integrator's discard after a full
                       FIFO. The register port holds requests until it ends.
reg_rst_n     40 ns    Clears the register port on both sides of its crossing.
                       An access in progress in core_clk finishes without an
                       acknowledge, and the next access starts after it.
pix_rstG_n    40 ns    Clears group G's capture, integrator (with its discard
                       after a full FIFO) and dark offsets, empties its FIFO
                       on both sides and removes it from the included set. The
                       other groups go on unchanged. The group joins again at
                       the first frame start launched by the fourth or a later
                       pix_clkG edge after the pin rises (interface document,
                       Top ports).
============= ======== =========================================================

40 ns is four reg_clk cycles, 20 pix_clk cycles and 45 core_clk cycles. It
covers the two synchronizer stages of every domain that a reset must reach
(core reset into pix_clk and reg_clk, pix reset into core_clk) with a full
cycle to spare in the slowest of them. No port accepts a transfer while the
logic behind it is in reset: the register port gives no acknowledge while
core_clk logic is in reset, a dark-offset access waits while its group's pix
domain is in reset, and a coefficient access waits while the state is RESTORE.
An access whose acknowledge is already crossing to reg_clk when core_rst_n
falls may still be acknowledged, with its data, up to 3 reg_clk cycles after
the fall, and cfg_ack, once high, stays high until cfg_req falls, across a
core reset too.

Crossings
~~~~~~~~~

============================ ====================================================
Crossing                     Scheme
============================ ====================================================
set FIFO, pix to core        Gray pointers through two-stage synchronizers; set
                             words read only below the synchronized write pointer
dark offsets, core to pix    held request and data (no reset), request level
                             synchronized, acknowledge level synchronized back;
                             read data held
register port, reg to core   request level synchronized, address and data held
                             (no reset)
register port, core to reg   acknowledge level synchronized, read data held (no
                             reset)
group enable, core to pix    level synchronizer
pix reset, pix to core       level synchronizer (sts_pix_up)
core reset into pix, reg     reset synchronizers
============================ ====================================================

Scan
~~~~

Every flip-flop is on a scan chain. A partition has four chains: the rising
and the falling pix_clk registers each on their own, and two for core_clk.
The top adds two core_clk chains and one reg_clk chain, for 19 chains in all.
scan_in and scan_out are declared in the RTL, with the outputs tied low until
the chains are stitched after placement. No chain ends on the first stage of a
synchronizer.

Units
-----

========== ============== =======================================================
Level      Unit           Function
========== ============== =======================================================
partition  adc_capture    registers adc_data, adc_valid, adc_sof on the falling
                          edge of pix_clk
partition  dark_subtract  sample minus dark offset, 13-bit signed
partition  integrator     sums eight valid samples per beam, restarts on adc_sof
partition  set_fifo       Gray-pointer FIFO of four 257-bit sets
partition  window         set register, halo and the 2H+16 pixel shift register
partition  unmixer        TAPS products of 16 x 12 bits in carry-save form, adder
                          tree, rounding and saturation
partition  update_offer   rotation pointer and the offer of one blanked beam
partition  part_config    dark offsets and enable, crossed into pix_clk
top        reg_port       request/acknowledge port in reg_clk, crossed to core_clk
top        reg_file       control, status, counters, indirect access to offsets
                          and banks
top        frame_ctrl     starts passes, checks frame starts, swaps banks, runs the
                          copy
top        bank_ctrl x4   address, write data and row mux of one bank pair
top        lms_engine     offer queues, step products on two shared multipliers,
                          dither, issue
top        lms_slice x4   read-modify-write of one pair: add, saturate, same-row
                          forward, parity
top        seq_input      registers the scan sequencer inputs
top        pixel_out      output registers of the four pixel streams
========== ============== =======================================================

Wrappers hold every SRAM (coef_bank), synchronizer (sync_cell), reset
synchronizer (reset_sync) and clock gate (clock_gate).

Clock gating
------------

Release 1.1 gates the clocks of registers that hold their value in most
cycles. It changes no function, port, register or latency. Each gate is an
instance of clock_gate, written by hand beside its group, which is the kit's
integrated clock gate (ICGx2) in synthesis and a latch with an AND gate in
simulation. Synthesis inserts no gates of its own.

* A gate's enable is its group's load condition, or a wider condition taken
  from registers, ORed with the reset of its domain, because the registers
  are reset synchronously. A bank's gate has no reset term, since the macro
  has no reset.
* test_enable is scan_en at every gate, so every flip-flop shifts in the
  shift mode.
* Registers on one load condition share one gate, which serves more than ten
  flip-flops. Every gated register keeps its load condition in the RTL, so
  the design behaves the same with every gate open, and an assertion checks
  that no load finds its gate closed.
* A register that loads in every cycle (a value or zeros, a pulse, a counter,
  a delay line) is gated only where its enable also covers the cycle that
  clears it. The offer and pixel output registers are gated so, and their
  assertions check that they hold zeros while not valid.
* Enables on the LMS loop and on the bank read path are registers or ORs of
  registers: lms_pending ahead of the slices' step buffers, s1_valid ahead
  of the slice results, reg_rd_d ahead of the read words, and the bank's ce
  pin register at each bank.
* The falling-edge ADC capture registers, the synchronizers, the FIFO read
  side and the integrator are not gated.

The duty below is the share of cycles in which a gate is open. Release 1.1
measured it after reset over the whole of its power workload, which sent
118 sets in 14 short frames between long flybacks (90,860 core_clk and
40,391 pix_clk cycles, on release 1.0's RTL, the slices' gates on the gated
RTL). Release 1.2 measures it on the gated RTL in the power window of the
streaming workload ("Raster scan"), 192 set periods of a calibration line
(3,454 core_clk and 1,535 pix_clk cycles). Both come from
tests/duty/run.sh. The saving is projected as flip-flops x (p_ff + p_tree)
x (1 - duty) less the gate's own power, with p_ff 1.2 uW on core_clk and
0.5 uW on pix_clk for a held flip-flop, p_tree the leaf share of the clock
tree that the gate stops (0.30 and 0.13 uW in the partition, 0.47 uW at
the top), and 0.3 uW for a gate (release 1.1's sign-off: 12 gates draw
4 uW in the partition). A bank saves its clock-pin power,
3.03 mW x (1 - duty).

=========  ===============  ===================================================  =======  =====  ========  ==========  =========  ==========
Level      Group            Registers                                            Flops    Clock  Duty,     Saving,     Duty,      Saving,
                                                                                                 1.1       1.1, mW     1.2        1.2, mW
=========  ===============  ===================================================  =======  =====  ========  ==========  =========  ==========
partition  set              set_pixels, update_offer blank, pass_zone            276      core   0.13%     0.412       5.56%      0.391
partition  offer_choice     pointer, slot, slot_beam, slot_zone, armed           26       core   0.08%     0.037       5.56%      0.037
partition  offer_neighbors  slot_x                                               256      core   0.08%     0.382       5.56%      0.362
partition  offer_error      error                                                22       core   0.08%     0.031       5.56%      0.031
partition  offer_out        upd_valid, upd_beam, upd_zone, upd_err, upd_x        159      core   0.15%     0.236       11.12%     0.212
partition  unmixer_out      px_valid, px_data                                    23       core   2.19%     0.032       94.47%     0.002
partition  offset_read      pcfg_rdata                                           12       core   0.02%     0.016       0.00%      0.018
partition  fifo_entry x4    entries[n], one gate each                            4 x 257  pix    0.07%     0.648       3.13%      0.626
partition  offset_access    offsets, read_hold                                   204      pix    0.04%     0.128       0.00%      0.128
top        slice x4         step buffer, register word, result                   4 x 275  core   0.81%     1.822       11.14%     1.631
top        read_word x4     bank_ctrl reg_rd_data                                4 x 13   core   0.01%     0.087       0.01%      0.086
top        start            reg_file control and access fields                   57       core   0.79%     0.094       0.17%      0.095
top        request          reg_port acc_we, acc_addr, acc_wdata                 49       core   0.79%     0.081       0.17%      0.081
top        rdata            reg_port rdata_hold                                  32       core   0.79%     0.053       0.17%      0.053
top        pass             frame_ctrl pass_zone, set_zone, set_blank            72       core   0.35%     0.120       12.74%     0.105
top        bank x8          clock pin of each bank, enable ce                    macro    core   3.2-3.9%  23.386      88.9%      12.114
                                                                                                                       active,
                                                                                                                       11.1%
                                                                                                                       shadow
=========  ===============  ===================================================  =======  =====  ========  ==========  =========  ==========

At the streaming rate the data paths work in 16 of every 18 cycles, and so
do the gates on them. The unmixer_out gate is open in 94.5% of the window's
cycles and saves about 2 uW, little more than its own 0.3 uW, and the
active banks' gates (88.9%) save 0.34 mW each. Both still save, so both
stay; taking a gate out would be an RTL change after freeze with a power
report as its reason. The set, offer and pass groups load once in each
pass, 5.6% of the cycles, and the shadow banks, the slices and the offer
outputs work only for the learning line's updates, about 11%. Power at
this workload is dominated by what gating cannot reach: the unmixer's
multipliers, the window's shift register and the banks' reads.

The partition gates 2,006 of its 3,652 flip-flops behind 12 gates, and the
top 1,362 of its 4,686 behind 12 gates, with 8 more at the banks. Each
slice's groups share one gate. Until release 1.5 the LMS engine stays
ungated: its gated trees
along the north band raised the top's share of the die over its routing
capacity from 9.4% to 11.9% even with one gate for the whole engine, and
detailed routing did not close there (runs/gating-1.rst). Its groups (2,186
flip-flops, which loaded in 1.44% of the cycles of release 1.1's workload)
are the first candidates for a later release with a floorplan that leaves their
trees room. The LMS engine gains four flip-flops (lms_pending) for the
slices' enables.

Registers left ungated, with the reason:

* loaded in every cycle, and not worth a covering enable: the window's pixel
  shift register (384), the unmixer's row register and pipeline (531), the
  differences of dark_subtract (208), stages A and B of the LMS engine (296),
  the register file's counters and cleared read data (128), the pixel
  outputs and sequencer inputs at the top (163), the bank pin registers and
  delays, and every pulse, state and counter bit
* kept free by design: the ADC capture registers (194), the integrator
  (262), the FIFO read side and pointers, every synchronizer and the reset
  pipelines
* the reg_clk side of reg_port (135), where a held flip-flop at 100 MHz
  draws about 0.1 uW and a gate would save under 10 uW
* conditions of ten flip-flops or fewer, such as copy_row, s0_row and
  reg_tap_q

Release 1.1's workload kept the ungated shift register, pipeline and
differences busy in only about 2.4% of their cycles. At the streaming rate
they work in every pass cycle, and the candidates for more gating are the
LMS engine's queue and issue groups (below) and the event counters.

Projected power, in mW, against release 1.0's layouts measured at the same
workload. The conservative figure counts no saving in the clock tree:

=============== ========= ========== ============== ========= ========== ==============
Level           1.0       1.1        1.1,           1.0       1.2        1.2,
                (1.1's    projected  conservative   (1.2's    projected  conservative
                workload)                           workload)
=============== ========= ========== ============== ========= ========== ==============
xtc_partition   5.46      3.54       3.93           9.69      7.88       8.25
placitas_xtc    89.3      52.4       55.5           114.0     92.6       94.7
=============== ========= ========== ============== ========= ========== ==============

Release 1.0's figures at the streaming workload come from its own layouts
(partition-route-4, top-route-6) with the new bench, the sign-off power
check alone, and each partition counted at its own measured 9.69 mW
(runs/power-1.2.rst). At the top the projection takes off the top's
register groups (2.05 mW, 1.47 mW conservative), the banks' clock pins
(12.11 mW) and four partitions' savings (7.22 mW, 5.76 mW). The power goals
of the sign-off configurations are the conservative projections, 8.25 mW
and 94.7 mW. They replace 3.95 mW and 55.6 mW, which rested on the short
frames of release 1.1's workload and describe a mostly idle block. Each
goal lies under release 1.0's figure at the same workload because gating
only takes clock edges away: every saving term above is positive, and a
gate's own 0.3 uW is counted against it. A projection above release 1.0's
would mean a gate that costs more than it saves.

The LMS engine stays ungated in release 1.2. In the power window its queue
slots load in 19.5% of the cycles, the operand and issue registers in 22%,
the neighbor operands in 95% and the products in 89%, and stages A and B in
every cycle. The engine's 2,518 flip-flops draw 3.61 mW there, as without
gates in release 1.0 (3.62 mW), and are the largest share of the top's own
flip-flop power (4.84 mW, runs/power-1.2.rst).

Gating has three consequences in the layout. Every gated net is listed in
its level's tree call and built before the tree above it, so that the tree
is balanced against the gates' own insertion, and a gated branch that still
comes early is padded at its gate. Every gate's output drives a buffer. Each
gate's enable is timed at SS against the gate's clock pin after the tree.

LMS engine gates (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 gates the LMS engine, whose 2,518 flip-flops drew 3.61 mW in
release 1.4's power window although most of them load in a fifth of its
cycles or less. The rules above hold for each new gate. Every enable is a
register or an AND of registers, ORed with the reset, and is a superset of
its group's load condition, which stays in the RTL.

* Each queue slot has its own gate. The enable is the partition's upd_valid
  and the group's write pointer at that slot. The full and pop terms stay in
  the slot's load condition, because pop comes from the round robin over
  the four counts, which starts the engine's longest path, and the gate's
  clock pin comes too early for it.
* The operand registers load on a take. Their enable is a register set in
  the cycle before a take can happen, when a queue is not empty or an offer
  arrives, the take gap is below 2 and no take is made.
* The dither stage loads on the last product phase, and its enable is
  b_valid with b_last. The issue registers load when the dither stage moves
  on, and their enable is d_valid.
* Each product phase has its own gate, enabled by b_valid and its own phase
  index.

The duty is the share of the window's 3,454 core_clk cycles in which the
group loads, and in which its gate is open, measured on release 1.4's RTL
with the enables above (tests/duty/run.sh top). No load found its enable
low. The saving is flip-flops x 1.2 uW x (1 - open duty) less 1.2 uW for
each gate, the figure that release 1.4's gates draw at the top, and counts
nothing in the clock tree.

=============== =================================== ======== ====================== ====== ====== =======
Group           Registers                           Flops    Enable                 Load   Open   Saving,
                                                                                    duty   duty   mW
=============== =================================== ======== ====================== ====== ====== =======
slot x 8        row, err and x of one queue slot    8 x 158  upd_valid and the      2.78%  2.78%  1.465
                                                             write pointer
operand         op_err (both lanes), op_tag         60       take's forerunner      22.21% 22.21% 0.055
dither stage    d_pair, d_row, d_shift              16       b_valid and b_last     22.24% 22.24% 0.014
issue           issue_pair, lms_row, lms_q          114      d_valid                22.21% 22.21% 0.105
phase x 4       quotient, rest, fits and negative   4 x 110  b_valid and the        22.24% 22.24% 0.406
                of one phase, both lanes                     phase index
=============== =================================== ======== ====================== ====== ====== =======

The 15 gates cover 1,894 of the engine's flip-flops and are projected to
save 2.05 mW in the window. The neighbor operands (op_x, 128 flip-flops,
95% of the cycles), stages A and B (296, every cycle while not stalled),
the dither generators, counts, pointers and the round robin stay ungated.
In an imaging line the engine takes no offer, so every new gate stays closed
and the engine's clock power falls by about 2.25 mW (1,894 x 1.2 uW less
the gates' own 18 uW).

The queue slots stay with the rest of the engine in the north band, as in
release 1.4, and are not guided into a column over their own partition.
Each slot's data select is its load condition, which holds the full and
pop terms from the round robin, and in the far columns those selects
missed setup by 245 ps after the tree (runs/top-trial-13.rst). Each slot's
tree therefore spans the part of the band where its registers stand. The
placement guides are released before the trees are built, so that the
tree's buffers can stand in the band beside the registers they feed.

The power goals of release 1.5 are 7.42 mW for the partition and 89.3 mW
for the top. They count the queue slots (1.47 mW), the operand, dither and
issue registers (0.08 mW in the plan's count) and 15 gates at 1.2 uW, and a
power recovery after timing repair of 2% of the partition's logic power
(0.07 mW in each partition). The product phases and the top's own recovery
are left out as margin.

Release 1.5 also recovers power after timing repair at both levels. Where a
path has slack over the stage's repair margin, repair buffers that no
longer serve are taken out and cells move to a higher threshold voltage or
a smaller size. Clock cells, gates, spares, port buffers and the ADC
capture paths are left alone. The layouts measured 7.377 mW for the
partition and 87.33 mW for the top (runs/power-1.5.rst).

Floorplan
---------

The outline is about 1.6 times as wide as tall. The four partitions stand in
a row along the south edge, group 0 at the west, with plain channels of at
most 12 um between them. Each partition is sized to 58% utilization. Every
wide interface shares the south edge in the order that the detector receiver
and the image assembler use: group 0, group 1, the pixel outputs, group 2,
the sequencer inputs, group 3. core_clk, reg_clk, the resets, the register
port and scan enter from the north.

Inside a partition the data run north. The ADC pins and the falling-edge
capture registers sit at the south edge, then dark subtraction and the
integrator, then the FIFO. The unmixer and its row registers sit along the
north edge under the row pins, so that the macro read crosses the boundary
over a short distance. Halo pins sit on the east and west edges level with
the window.

Each pair of banks stands directly north of its partition, mirrored so that
the pins face a channel of about 14 um between them. The row mux, bank
control and LMS slice are placed in that channel. A strip between the
partitions and the banks carries the pixel outputs, the offers and the pass
controls. Partitions route on M1 to M6 and bring their supply pins out on M6.
The top routes on M1 to M7 and crosses the partitions only on M7.

Sizes are derived from the measured cell area in doc/floorplan.rst.

RTL freeze
~~~~~~~~~~

The RTL is frozen at TAPS 9. From the freeze on, a change to the RTL needs a
reason from a sign-off report, a review finding or a failing test, and its
commit names that reason. The outline below is fixed with the freeze.

=============================== =============================================
Item                            Value
=============================== =============================================
partition cell area             2,296.6 um2 after synthesis, 2,562.8 um2 with
                                scan flops
partition core                  66.474 x 66.690 um, 57.8% with scan flops
partition                       68.634 x 68.850 um (4,725.5 um2) with the
                                1.08 um margin
channels between partitions     11.718 um
die                             316.656 x 198.720 um, 62,926 um2 (1.59:1)
=============================== =============================================

The die width is four partitions, three channels and 3.456 um at each side,
and the height follows from the ratio of 1.6, because the stack of
partition, strip and banks (182 um) is lower.

Changes after the freeze:

=========================================== ======================================
Change                                      Reason
=========================================== ======================================
frame-start wait for a rejoining group      review case C4
copy outside the flyback for a held write   review case C5
pix-up levels and the wait's terms          the wait's path into the bank
registered once more                        address after the clock tree (-50.6 ps)
assertions in reg_file and frame_ctrl       mutants 12 and 100; no logic
clock gates at both levels (release 1.1)    power at the workload (5.46 mW and
                                            89.3 mW in release 1.0); no change of
                                            function, port or latency
LMS engine clock gates (release 1.5)        power report: the ungated engine drew
                                            3.61 mW in release 1.4; no change of
                                            function, port or latency
copy's wait also for a shadow write held    failing test (swap): no acknowledge
at the slice across a swap (release 1.6)    without a flyback
register port read data and held request    failing tests (core_reset): an ID read
without reset; cfg_ack held until cfg_req   returned 0, and a held request was
falls across a core reset (release 1.6)     carried out twice
dark-offset fields without reset            failing assertion (core_reset, resets):
(release 1.6)                               the fields changed at a pix_clk edge
                                            that served an access
FIFO read side reset from pix-up through    failing test (resets): a pass took a
one register, as frame control sees it      stale set of a group in pix reset;
(release 1.6)                               one more cycle from a pix reset to
                                            its FIFO's read side
=========================================== ======================================

Prefix adders written into the LMS engine and the slices were tried for the
setup margin and taken back, because their wiring crowded the routing
(runs/top-route-6.rst).

Spare cells
-----------

From release 1.4 both levels carry groups of spare cells, so that a later
fix can be made in the metal layers alone. A spare is a kit cell whose
inputs are tied to its group's own tie cells and whose output is open. It
has no function, no clock and no place on a scan chain until a fix
connects it.

Each group holds the same 16 cells, and at the top some groups also hold a
clock gate:

=============== ====== ====================================================
Kind            Cells  Function
=============== ====== ====================================================
tielo, tiehi    1 each TIELO, TIEHI
inv0, inv1      2      INV
buf             1      BUF
dly             1      HB1xp67_ASAP7_75t_R by name, the kit's delay cell,
                       which the flow bars from repair
nand0, nand1    2      NAND2
nor0, nor1      2      NOR2
aoi21           1      AOI21
oai21           1      OAI21
ao22            1      AO22 or AOI22, whichever the netlist uses more
xor, xnor       1 each XOR2, XNOR2
dff             1      SDFH, the design's scan flip-flop (SDFHx1)
icg             0 or 1 ICG, at the top only
=============== ====== ====================================================

Each master is chosen by query as the master of its function that the
level's netlist uses most, in RVT or LVT and never in SLVT. Cells are named
``spare_g<NN>_<kind>`` and the tie nets ``spare_g<NN>_lo`` and
``spare_g<NN>_hi``. The masters that each level got are listed in the
integration notes.

The NOR2 inputs are tied to the group's tie-high and all other inputs to
its tie-low, the flip-flop's CLK, D, SI and SE and the clock gate's CLK,
ENA and SE included. A spare NAND2 or NOR2 then has two off transistors in
series, which keeps its leakage low. The spare flip-flops are on no clock
tree and in no scan chain.

The groups are made in the placement stage, after the floorplan, the taps
and the power grid and before global placement. Each group stands in two
neighbouring rows on free legal sites near its centre, and its cells are
fixed. The non-sequential spares and the tie nets are dont_touch. The
flip-flops and clock gates are not, because dont_touch on a sink stops the
tree builder, and their tied clock pins keep them off the trees instead.
Repair, the tree builder and legalization neither use, move nor remove a
spare.

Partition
~~~~~~~~~

The 25 groups stand on a 5 by 5 grid over the 66.5 um core, at a pitch p
of about 13.3 um. They hold 400 cells and 43.0 um2, about 1 point of the
4,433 um2 core. The farthest point of a grid cell lies p/2 + p/2 = p, or
13.3 um, from its centre in Manhattan distance. Each logic cell must lie
within 15 um of a spare cell, which leaves 1.7 um for a group that stands
off its centre because its sites were taken.

Top
~~~

Logic at the top can stand on any site outside the partitions and banks.
These sites are sampled on a grid of 2.16 um (eight rows), and group
centres are chosen on a grid of 4.32 um, away from the macros' 2 um halos,
the channels between partitions and the hold bands beside the bank pins.
Centres are chosen greedily, each new one reaching the most points that no
earlier centre reaches within 28.08 um. A logic cell stands at most 1.08 um
from a sample point in x and in y, so a reach of 28.08 um puts every logic
cell within 30.24 um of a centre, and nearer than that to the group's
nearest cell.

Beside the partitions no group may stand. The channels between them are
68.85 um long and 11.7 um wide, and the strips at the core's edges are as
long, so their middle lies some 37 um from the nearest site where a group
can stand. Points there are reached within 43.2 um from the channels' ends.
The clock gates go to groups chosen in the same way among the centres, so
that every point lies within 57.24 um of one.

On the release 1.4 floorplan this gives 58 groups from 6,804 points and
1,189 candidate centres, 23 of them with a clock gate. The band south of the
partitions is 5.4 um tall and can only be reached along itself, so it needs
gates of its own, and more than one group in four holds one. The top holds
951 spare cells, 105.3 um2 (top-route-9).

The floorplan check measures each logic cell's Manhattan distance to the
nearest cell of a group and to the nearest spare clock gate. The limits are
30 um and 60 um, and 45 um to a group for cells beside the partitions.

Checks
~~~~~~

The floorplan check holds both levels to the following, on the placed and
on the final layout:

- each group holds each kind once, and at the top at most one clock gate,
- each input is tied to its own group's tie cell, no other output drives a
  cell or a port, and no spare is on a clock net or a scan chain,
- all spares are fixed and outside the placement blockages,
- the distance rules above,
- a final layout holds every spare of its placed layout.

The check writes the list of spares that it found. The other checks of the
project read that list and leave out exactly those instances.

Spare cells are no part of the sizing. The cell counts and areas against
the estimates in the sizing notes and the floorplan check's placement window
for the partition (55 to 61% of the core) leave them out. The utilization
check of the final partition counts them and accepts 57 to 65%.

Timing budget
-------------

================================= ===========================================
Path                              Budget at SS, 0.63 V, 100 C
================================= ===========================================
bank read to partition row        240 ps access with the 10% typical-view
register                          derate, then the row mux and about 60 um
LMS loop                          bank read, forward, subtract, saturate and
                                  register in one cycle, within 40 um
pixel output register to pin      360 ps output delay, about 90 um
seq input pin to register         445 ps input delay, about 90 um
ADC pin to falling-edge register  against the pin: data valid 0.90 to 2.10 ns
                                  after the pin's rising edge, captured at
                                  1.0 ns plus the capture insertion
halo                              partition register to partition register
                                  across one channel
================================= ===========================================

The ADC budget is taken against pix_clk at the pin. The falling-edge capture
puts the sampling point inside the data window for a capture insertion from
100 to 350 ps at SS with a 50% duty cycle. The interface allows 45% to 55%,
which moves the falling edge by 100 ps either way, so the capture registers
get at least 230 ps of insertion at SS over both levels. Every other port budget counts from the mean clock arrival at the
port's registers, so the registers of one interface stay within 30 ps of
their mean.

The skew schedule clocks the eight bank clock pins 100 ps early at SS (about
53 ps at FF), because the macros need 50 ps of hold and the bank reads gain
the same time. Further groups are added from placed timing, each at most
150 ps, and each measured within 20 ps of plan at SS.
