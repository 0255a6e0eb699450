Placitas-XTC interface
======================

This note gives what is seen at the ports and registers of ``placitas_xtc``,
fully enough to verify the block from, and the ports of the partition for
integration. The specification (doc/specification.rst) gives the function
behind them.

Top ports
---------

============================ ===== ========= ======== ===========================================
Port                         Dir   Clock     Edge     Function
============================ ===== ========= ======== ===========================================
core_clk                     in              north    1.125 GHz core clock
core_rst_n                   in    async     north    core reset, active low, at least 40 ns
reg_clk                      in              north    100 MHz register port clock
reg_rst_n                    in    async     north    register port reset, at least 40 ns
pix_clkG                     in              south    500 MHz forwarded clock of ADC group G
pix_rstG_n                   in    async     south    group G reset, at least 40 ns
adcG_data[191:0]             in    pix_clkG  south    beam 16G+i in bits 12i+11 to 12i
adcG_valid                   in    pix_clkG  south    the samples are valid
adcG_sof                     in    pix_clkG  south    first valid sample of a frame
seq_blank[63:0]              in    core_clk  south    bit n: beam n is blanked
seq_zone[3:0]                in    core_clk  south    scan-field zone
seq_kind[1:0]                in    core_clk  south    0 imaging, 1 blanked, 2 calibration, 3
                                                      reserved (taken as imaging)
seq_flyback                  in    core_clk  south    flyback in progress
pixelG_data[21:0]            out   core_clk  south    corrected pixel, zero while not valid
pixelG_valid                 out   core_clk  south    one pixel per cycle, no back-pressure
cfg_req                      in    reg_clk   north    request, four-phase
cfg_we                       in    reg_clk   north    1 write, 0 read
cfg_addr[15:0]               in    reg_clk   north    word address
cfg_wdata[31:0]              in    reg_clk   north    write data
cfg_ack                      out   reg_clk   north    acknowledge, four-phase
cfg_rdata[31:0]              out   reg_clk   north    read data while cfg_ack is high
scan_en                      in    static    north    scan shift enable
scan_in[18:0]                in    shift     north    chain inputs
scan_out[18:0]               out   shift     north    chain outputs
============================ ===== ========= ======== ===========================================

The ADC inputs are sampled on the falling edge of pix_clkG. The ADC data are
valid from 0.90 ns to 2.10 ns after the rising edge of pix_clkG at the pin.

The forwarded pix_clkG must have a duty cycle of 45% to 55% at the pin, so
that its falling edge comes 0.90 to 1.10 ns after the rising edge. The range
covers the duty-cycle distortion of a differential forwarded clock through
the receiver and the board, about 100 ps each way at 500 MHz. The early
extreme sets the capture's setup, and the capture registers are clocked late
enough to keep margin there (constraints document, ADC capture). The late
extreme only takes hold margin, of which the capture keeps about 0.8 ns.

The four groups' frame starts must reach the pins within 12 ns of each other.
With the crossing's uncertainty of two core_clk cycles, their frame-start sets
then reach frame control within 17 cycles of each other, so a group that
rejoins after its reset or enable does so at the first frame start.
After pix_rstG_n rises, group G takes a frame start whose adc_sof is
launched by the fourth or a later rising edge of pix_clkG. The release
passes the two stages of the pix reset synchronizer and the two registers of
the FIFO write-side reset, one edge more if the synchronizer's first stage
resolves late, and adc_sof reaches the integrator two edges after the edge
that launches it. A frame start launched earlier may be missed, and the group
then joins at the next one.

Chains 4G to 4G+3 run through partition G (pix rising, pix falling, core,
core), chains 16 and 17 through the top's core_clk registers and chain 18
through its reg_clk registers.

Pixel streams
~~~~~~~~~~~~~

Each live pass of group G gives sixteen pixels on pixelG_data in sixteen
consecutive cycles, beam 16G first. Passes start at least 16 cycles apart, so
the stream of a group is valid in at most 16 of every 16 cycles and on
average 16 of 18. A group that is not included has its valid low and its data
zero. The first pixel of a pass is at the pins seven cycles after the pass
starts.

Register port
-------------

All cfg signals are sampled and driven at the rising edge of reg_clk. A
transfer is a four-phase handshake:

#. With cfg_ack low, the host sets cfg_we, cfg_addr and cfg_wdata and raises
   cfg_req. It holds all four until it sees cfg_ack high.
#. The block carries out the access in core_clk and raises cfg_ack. For a
   read, cfg_rdata holds the data while cfg_ack is high. For a write it is
   zero.
#. The host lowers cfg_req. The block then lowers cfg_ack, and the host may
   start the next transfer once it sees cfg_ack low.

An access takes six to ten reg_clk cycles when the core is free, counted from
the reg_clk edge after which cfg_req is high to the first edge that samples
cfg_ack high. It waits, without acknowledge, while core_clk logic is in
reset, while a held condition below lasts, and while reg_rst_n is low. An
access whose acknowledge is already crossing to reg_clk when core_rst_n falls
may still be acknowledged, with its data, up to 3 reg_clk cycles after the
fall, and cfg_ack, once high, stays high until cfg_req falls (or reg_rst_n is
asserted), across a core reset too. Addresses are word addresses.
Unlisted addresses read as zero and ignore writes, and are acknowledged.
Unused bits read as zero.

With every clock running and no reset asserted, an access ends within the
times below, counted in the same way. The longest is a coefficient write in
OLDER, also one that waited at the slice while a frame-start pass swapped
the banks. It is held until the copy ends, and the copy then runs in every
cycle that no pass reads the active bank, also outside the flyback. Passes
read the active bank 16 cycles in every 18 on average, so the 258 cycles of
the copy fit in 2,754 cycles at full scan rate even after a frame-start wait
has queued sets.

===================================== ====================================================
Access                                Longest time, clocks running, no reset
===================================== ====================================================
register, counter, shadow read         10 reg_clk cycles
dark offset                            10 reg_clk cycles and 4 pix_clk cycles
coefficient access in RESTORE          10 reg_clk cycles and 300 core_clk cycles after
                                       core reset ends
coefficient write in OLDER             10 reg_clk cycles and 3,000 core_clk cycles
                                       (2.77 us in all)
===================================== ====================================================

A dark-offset access also waits while its group's pix reset is asserted, and
any access waits while core_rst_n or reg_rst_n is asserted. These waits end
with the reset. For these times a reset ends four reg_clk cycles after its
pin rises.

Registers
~~~~~~~~~

=============== ============ ====== ======================================================
Address         Name         Access Fields (reset value)
=============== ============ ====== ======================================================
0x0000          ID           RO     [31:0] 0x58540000 + TAPS
0x0001          CTRL         RW     [3:0] GROUP_EN (0), [4] LMS_EN (0), [5] LOAD_OPEN (0)
0x0002          STEP         RW     [5:0] SHIFT (30); a written word above 40 (all
                                    32 bits compared) stores 40
0x0003          STATUS       RO     [1:0] STATE (0 EQUAL, 1 NEWER, 2 OLDER, 3 RESTORE),
                                    [2] ACTIVE (0 bank A, 1 bank B), [7:4] INCLUDED,
                                    [11:8] PIX_UP, [24:16] COPY_ROW
0x0010          FRAMES_LOST  WC     [15:0] lost frames
0x0011          LMS_APPLIED  WC     [15:0] updates written
0x0012          LMS_DROPPED  WC     [15:0] offers dropped
0x0013          PARITY_ERRS  WC     [15:0] rows read with a parity error
0x0014          SWAPS        WC     [15:0] bank swaps
0x0100 + n      DARK[n]      RW     [11:0] dark offset of beam n, n = 0 to 63 (0)
0x8000 + a      COEF         RW     one coefficient, see below
=============== ============ ====== ======================================================

The counters (WC) saturate at 0xFFFF. A write of any data clears the counter
written, and a read does not clear it. Every reset value above is taken at
core reset, except DARK, which group G's pix reset clears for beams 16G to
16G+15.

STATUS.INCLUDED shows the groups that take part in passes, STATUS.PIX_UP the
groups whose pix domain is out of reset, and STATUS.COPY_ROW the next row of
the copy (0 to 256). COPY_ROW is 256 when no copy is due (EQUAL, NEWER).

Coefficient access
~~~~~~~~~~~~~~~~~~

The address of a coefficient is 0x8000 + a with

============= ===========================================
Bits of a     Field
============= ===========================================
[14]          ROLE: 0 shadow bank, 1 active bank
[13:12]       GROUP
[11:8]        ZONE
[7:4]         BEAM inside the group
[3:0]         TAP, 0 to TAPS-1, tap H is the center
============= ===========================================

A read returns the coefficient in bits [11:0] and its stored parity bit in
bit [12]. A write takes bits [11:0], writes that coefficient with a correct
parity bit into the shadow bank, keeps the rest of the row, and makes the
state NEWER. A write to the active role, or to a tap of TAPS or above, has no
effect. It is acknowledged without waiting for the copy in OLDER, and waits
in RESTORE like every coefficient access. The copy may advance by a row while
such a write is decoded. A read of a tap of TAPS or above returns zero.

Requests that meet
------------------

================================= =========================================================
Requests                          Outcome
================================= =========================================================
coefficient write and LMS update  both are read-modify-writes through the slice and are
on one shadow row                 carried out one after the other, the register port first
                                  when they would start in the same cycle. The order is
                                  otherwise free; the row ends as the two in that order.
coefficient write in OLDER        held without acknowledge until the copy ends (EQUAL),
                                  then written; the state becomes NEWER. While it
                                  waits the copy also runs outside the flyback.
coefficient access in RESTORE     held until the copy ends
coefficient write and frame-start no write straddles a swap. A frame-start pass waits for
pass                              the slice to be idle; a write that has not started by
                                  then goes to the new shadow after the swap, and is held
                                  there as an OLDER write
active-bank read and the unmixer  the unmixer first; the read waits for a cycle without a
                                  pass
shadow read and the flyback copy  the read first; the copy pauses for that cycle
LMS update in OLDER               dropped and counted, the shadow is unchanged
two updates of one row            applied in the order offered (same-row forward)
dark-offset write and samples     the new offset applies from a sample after the write is
                                  acknowledged; which sample in flight takes it first is
                                  free. Write offsets while the group is disabled.
dark-offset access, pix reset     waits until the group's pix domain is out of reset
counter write and its event       the order is free: the counter reads 0 or 1 after
                                  the write
CTRL write disabling a group      the group leaves at once; a pass already started
                                  finishes
set completed while its group's   the set is dropped, and the group's sets up to its next
FIFO is full (a line longer than  frame start; the sets in the FIFO pass as usual, then
the longest line)                 frame control loses the frame and FRAMES_LOST counts it
                                  once; no mispaired set reaches the pixel streams
================================= =========================================================

Partition ports
---------------

The partition's ports are timed in the clock given. All outputs towards the
top leave a register.

============================== ===== ========= ======== ===============================================
Port                           Dir   Clock     Edge     Function
============================== ===== ========= ======== ===============================================
core_clk, pix_clk              in              north,   clocks
                                               south
core_rst_sync_n                in    core_clk  north    synchronized core reset from the top
pix_rst_n                      in    async     south    pix reset pin of the group
adc_data, adc_valid, adc_sof   in    pix_clk   south    as adcG_*
row_data[13*TAPS-1:0]          in    core_clk  north    row read from the active bank, held by
                                                        the partition one cycle after the read
set_ready, set_sof             out   core_clk  north    the FIFO has a head; its frame-start flag.
                                                        They show a pop in the cycle after it.
set_pop                        in    core_clk  north    pop the head
set_start                      in    core_clk  north    start a pass; the set register takes the
                                                        popped head if set_pop is high, else zero
set_learn                      in    core_clk  north    with set_start: the set is a learning set
set_zone[3:0]                  in    core_clk  north    with set_start: the set's zone
set_blank[15:0]                in    core_clk  north    with set_start: the group's blank bits
halo_w_in, halo_e_in           in    core_clk  west,    neighbor pixels, 16*H bits, nearest
                                               east     beam last on the west, first on the east
halo_w_out, halo_e_out         out   core_clk  west,    own beams 0..H-1 and 16-H..15
                                               east
px_data[21:0], px_valid        out   core_clk  north    the group's stream, one cycle before the pins
upd_valid, upd_beam, upd_zone, out   core_clk  north    an offer: error, beam, zone and neighbors
upd_err[21:0], upd_x                                    k = -H..-1, 1..H, 16 bits each, lowest k in
                                                        the low bits
pcfg_enable                    in    core_clk  north    group enable (level)
pcfg_start                     in    core_clk  north    start an offset access (pulse)
pcfg_we, pcfg_beam, pcfg_wdata in    core_clk  north    held from pcfg_start until pcfg_done
pcfg_done, pcfg_rdata          out   core_clk  north    the access is done (pulse); the offset read
sts_pix_up                     out   core_clk  north    the pix domain is out of reset
sts_parity                     out   core_clk  north    a row of a live pass had a parity error
scan_en, scan_in[3:0],         in,   shift     north    scan
scan_out[3:0]                  out
============================== ===== ========= ======== ===============================================

halo_w_in carries the west neighbor's beams 16-H to 15 with beam 15 in the
highest bits; halo_w_out carries beams 0 to H-1 with beam 0 in the lowest
bits; halo_e_out carries beams 16-H to 15 with beam 16-H in the lowest bits;
halo_e_in carries the east neighbor's beams 0 to H-1 with beam 0 in the
lowest bits. At the block's edges the top ties halo_w_in of group 0 and
halo_e_in of group 3 to zero.
