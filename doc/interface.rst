==================================
lahn-mxu interface specification
==================================

1 Top ports
===========

lahn_mxu has four interfaces on core_clk and apb_clk and a set of test pins.
Every input of the operand, result and descriptor interfaces goes straight into
a port register, and every output of those interfaces comes from a register.
op_tready, desc_ready and res_tvalid pass one gate after their register, which
holds them low during a core reset. A transfer on the operand, result and
descriptor interfaces takes place on a rising core_clk edge at which valid and
ready are both high.

The top's ports are listed below.

===========  ===  =====  ========  =====  ================================================
Port         Dir  Width  Clock     Edge   Description
===========  ===  =====  ========  =====  ================================================
core_clk     in   1                west   core clock, 1.06 GHz
core_rst_n   in   1                west   core reset, active low (section 9.1)
apb_clk      in   1                west   APB clock, 100 MHz, asynchronous to core_clk
apb_rst_n    in   1                west   APB reset, active low (section 9.2)
test_mode    in   1                west   0 in functional operation
scan_en      in   1                west   0 in functional operation
scan_in      in   37               west   scan chain inputs (Integration notes, section 6)
scan_out     out  37               west   scan chain outputs
op_tdata     in   256    core_clk  south  operand beat
op_tvalid    in   1      core_clk  south  beat valid
op_tlast     in   1      core_clk  south  last beat of a descriptor's segment
op_tdest     in   1      core_clk  south  0 input banks, 1 weight banks
op_tready    out  1      core_clk  south  the skid buffer has room
res_tdata    out  256    core_clk  east   result beat
res_tvalid   out  1      core_clk  east   beat valid
res_tlast    out  1      core_clk  east   last beat of an output tile
res_tready   in   1      core_clk  east   the receiver takes the beat
desc_data    in   128    core_clk  west   descriptor
desc_valid   in   1      core_clk  west   descriptor valid
desc_ready   out  1      core_clk  west   the descriptor queue has room
apb_paddr    in   12     apb_clk   west   byte address
apb_psel     in   1      apb_clk   west   select
apb_penable  in   1      apb_clk   west   access phase
apb_pwrite   in   1      apb_clk   west   1 write, 0 read
apb_pwdata   in   32     apb_clk   west   write data
apb_prdata   out  32     apb_clk   west   read data
apb_pready   out  1      apb_clk   west   access complete
apb_pslverr  out  1      apb_clk   west   access ended with an error
===========  ===  =====  ========  =====  ================================================

2 Band ports
============

mxu_band is instantiated four times (u_band_0 to u_band_3) with no parameter
overridden. Band b's ``col_in_`` ports are driven by band b - 1's ``col_out_``
ports, and band 0's by the top's unpacker and weight loader. Every input is
captured by a register on the first edge, and every output comes from a
register.

The band's ports are listed below by edge.

=====  ==================  ===  =====  ============================================================
Edge   Port                Dir  Width  Description
=====  ==================  ===  =====  ============================================================
west   core_clk            in   1      core clock
west   core_rst            in   1      synchronous reset, active high, from the top's synchronizer
west   test_mode           in   1      as at the top
west   scan_en             in   1      as at the top
west   scan_in             in   6      scan chain inputs
west   scan_out            out  6      scan chain outputs
west   ctl_tile_start      in   1      pulse with the tile's step 0 on column 0
west   ctl_first           in   1      with ctl_tile_start, first K tile of an output tile
west   ctl_last            in   1      with ctl_tile_start, last K tile of an output tile
west   ctl_chained         in   1      with ctl_tile_start, the next tile continues this one's sums
                                       and may start max(D, 23) cycles later
west   ctl_steps           in   7      with ctl_tile_start, D - 1
west   ctl_drain           in   1      one drain step
south  col_in_act          in   256    column c operand in bits 32c + 31 to 32c
south  col_in_act_valid    in   8      operand valid, one bit per column
south  col_in_tile_start   in   8      step 0 of a tile, one bit per column
south  col_in_prec         in   16     precision code, bits 2c + 1 to 2c for column c
south  col_in_wt           in   256    weight word for one row, column c in bits 32c + 31 to 32c
south  col_in_wt_valid     in   1      weight word valid
south  col_in_wt_hop       in   3      rows still to climb, the row that sees 0 captures
north  col_out_act         out  256    as col_in_act, two cycles later
north  col_out_act_valid   out  8      as col_in_act_valid, two cycles later
north  col_out_tile_start  out  8      as col_in_tile_start, two cycles later
north  col_out_prec        out  16     as col_in_prec, two cycles later
north  col_out_wt          out  256    as col_in_wt, two cycles later
north  col_out_wt_valid    out  1      as col_in_wt_valid, two cycles later, low for a word
                                       captured inside the band
north  col_out_wt_hop      out  3      as col_in_wt_hop, two cycles later and reduced by 2
east   sum_data            out  64     row 0 sum in bits 31 to 0, row 1 sum in bits 63 to 32
east   sum_valid           out  1      sum word valid
east   sum_last            out  1      last word of the output tile being drained
=====  ==================  ===  =====  ============================================================

A drain step captured at edge Y reads the bank at Y + 1, and its word is on the
``sum_`` pins after edge Y + 2.

3 Descriptors
=============

3.1 Format
----------

A descriptor describes one layer. It multiplies the activations A (M rows by K
values) by the weights W (N outputs by K values), where N = 8 x NT and
K = Kt x KT. Kt is 8, 32 or 128 at INT8, INT4 or INT2.

The fields of desc_data are listed below.

=========  ======  ============  ===========================================================
Bits       Field   Legal values  Meaning
=========  ======  ============  ===========================================================
1 to 0     PREC    0 to 2        precision, 0 INT8, 1 INT4, 2 INT2
2          FIRST   0 or 1        1 start from zero, 0 continue the sums left by the previous
                                 accepted descriptor
3          LAST    0 or 1        1 drain the results, 0 leave the sums in the psum banks
15 to 4    M       1 to 4095     output rows (steps)
23 to 16   KT      1 to 255      K tiles
31 to 24   NT      1 to 255      output tiles of 8 outputs
127 to 32  (none)  0             reserved
=========  ======  ============  ===========================================================

3.2 Refusal
-----------

A descriptor is refused when any of the following holds.

* PREC is 3.
* M, KT or NT is 0.
* A reserved bit is set.
* LAST is 0, and M is greater than 128 or NT is greater than 1.
* FIRST is 0, and there is no previous accepted descriptor since the core
  reset, or it had LAST = 1, or its PREC or M differ.
* FIRST is 1 while the previous accepted descriptor had LAST = 0.
* FIRST is 0, and NT is greater than 1.

A refused descriptor sets ERROR.REFUSED and increments REFUSED_COUNT. It
produces no tiles and no results, is not counted in DONE_COUNT, and does not
become the previous accepted descriptor. The ingress discards its segment of
operand beats up to and including the beat with op_tlast, so the sender must
still send that segment. The banks held by an earlier descriptor with LAST = 0
stay held until a valid continuation arrives or a core reset.

A continuing descriptor (FIRST = 0) continues one output tile.

In the revision with the second ECO, the first K tile of a descriptor with
FIRST = 1 reads zero in place of its psum bank's words, so its sums start
from zero whatever the bank holds. The results are the same as in the base
design.

3.3 Queue
---------

Descriptors are queued and processed in the order of transfer. desc_ready is
high while the queue has room, and STATUS.DESC_FULL is set while it is full.
With no operand beat sent, the block takes five descriptors before desc_ready
falls.
The refusal rules are applied in queue order, so "previous accepted descriptor"
means the last one before it in that order that was not refused.

4 Tiling and operand layout
===========================

4.1 Tiling
----------

The M rows are cut into mt = ceil(M / 128) m tiles of D = 128 steps, and the
last m tile has D = M - 128 (mt - 1). Step s of m tile m is output row
128m + s. Tiles run in the order of m tile, then output tile n from 0 to
NT - 1, then K tile k from 0 to KT - 1.

Each precision packs a fixed number of steps into a 256-bit input word, as
listed below.

=========  ===========  ===============  ================  ============  ============
Precision  Steps (SPW)  Slot width (S)   Field width (F)   Elements (E)  Bits (B)
=========  ===========  ===============  ================  ============  ============
INT8       4            64               8                 1             8
INT4       2            128              16                4             4
INT2       1            256              32                16            2
=========  ===========  ===============  ================  ============  ============

A K tile of D steps takes WPT = ceil(D / SPW) words. A chunk holds
CK = min(KT, floor(256 / WPT)) K tiles. If CK equals KT the inputs of an m tile
are resident: they form one chunk, sent once and read by all NT output tiles.
Otherwise the inputs are sent again for every output tile (m, n), as
ceil(KT / CK) chunks of CK K tiles, the last of which may be smaller. Chunk i of
the stream goes to input pair i mod 2. The count continues across descriptors,
skips refused descriptors, and restarts at pair 0 after a core reset.

4.2 Input words
---------------

Within a chunk, K tile j of the chunk (its position in the chunk, from 0)
occupies words j x WPT to j x WPT + WPT - 1. Word w of
a K tile holds steps w x SPW to w x SPW + SPW - 1. Step slot q of a word takes
bits qS + S - 1 to qS. Within the slot, column c takes bits
qS + cF + F - 1 to qS + cF, and element i of that field takes bits
qS + cF + Bi + B - 1 to qS + cF + Bi. For step s of K tile k, element i of
column c holds A[128m + s][k Kt + c E + i]. Elements are two's complement.
Slots after the last step of a short last word are not read and should be sent
as zero.

4.3 Weight words
----------------

Every tile (m, n, k) takes eight weight beats, one per array row r from 0 to 7.
In beat r, column c takes bits 32c + 31 to 32c, and element i of that field
takes bits 32c + Bi + B - 1 to 32c + Bi and holds W[8n + r][k Kt + c E + i].
At INT8 and INT4 the bits of each field above its E elements must be zero.
Weights are sent for every tile, so they are sent again for each m tile.

4.4 Segment
-----------

The operand beats of one descriptor form its segment, which ends with op_tlast.
A segment holds the weight beats of every tile in tile order, each tile's beats
in row order, and the input beats of every chunk in chunk and word order. The
two kinds may be interleaved within the stream order of section 5.2.

For every m tile, a segment holds 8 x NT x KT weight beats, and KT x WPT input
beats if the inputs are resident or NT x KT x WPT if not. (An INT2 descriptor
with M = 128, KT = 2 and NT = 4 has resident inputs and a segment of 256 input
and 64 weight beats.)

5 Operand stream
================

5.1 Flow control
----------------

op_tready is high while the two-entry skid buffer has room, whatever the
destination of the next beat. A beat waits at the head of the skid buffer until
its destination has room. An input beat needs the pair of its chunk to be
free, and a pair is released after the unpacker's last read of the last tile
that uses it. A weight beat needs a free slot in the 32-slot weight ring, and a
slot is freed once its tile's weights have been loaded into the array.
STATUS.INGRESS_WAIT is set while a head beat waits.

In the revision with the first ECO, a weight beat also waits while the weight
loader reads a slot into the array, from the cycle in which the load starts
until the cycle of its last read. The load then takes exactly eight cycles.
A waiting weight beat holds the beats behind it, and op_tready falls once both
skid entries are full, for at most eight cycles a load. STATUS.INGRESS_WAIT is
set while the weight beat waits. The results are the same as in the base
design.

In the revision with the third ECO, CTRL.WEIGHT_HOLD (section 7) turns this
hold on and off. At 0 the ingress takes weight beats as the base design does,
and at 1 as the revision with the first ECO does. A write of the bit takes
effect from the cycle after the one in which the core side performs it. A
change during a load ends or starts the hold from that cycle, so a hold still
lasts at most eight cycles a load. The results are the same in either
setting and across a change.

The ingress counts the beats of a segment against its descriptor. When
op_tlast does not mark the counted last beat, ERROR.TLAST is set and the count
wins: an early op_tlast is ignored, and a segment ends at its counted last beat
without one. A descriptor must be transferred before the first beat of its
segment, and beats that arrive earlier wait at the head of the skid buffer.

5.2 Stream order
----------------

A blocked head beat stops every beat behind it, so the sender must keep the
following order.

* Segments follow the order of the descriptors, refused ones included.
* The inputs of chunk i may not be sent before every weight beat of the tiles
  that read chunk i - 2, the previous chunk of the same pair.
* The weight beats of tile t may not be sent before the last input beat of the
  chunk that tile t - 32 reads, so weights run at most 32 tile slots ahead of
  their inputs. Tiles are counted across the accepted descriptors since the
  core reset, as chunks are (section 4.1).

Within these rules the sender may send inputs and weights as early as it likes.

5.3 Broken order
----------------

When the order is broken, the ingress can stop for ever with a beat at its head
that cannot enter. op_tready then stays low, and STATUS.INGRESS_WAIT and
STATUS.BUSY stay set. Results transferred before the stop are correct. Only a
core reset recovers the ingress.

6 Results
=========

A descriptor with LAST = 1 sends D result beats for every output tile (m, n),
in tile order. A descriptor with LAST = 0 sends none. In beat s, bits
32r + 31 to 32r hold the sum of output 8n + r for output row 128m + s, so band
b's sums lie in bits 64b + 63 to 64b. res_tlast is set on beat D - 1 of each
output tile.

Each sum is the sum over all K of A[row][k] x W[output][k], taken modulo 2^32.
For a descriptor with FIRST = 0 it also includes the sums left by the
descriptors it continues.

7 APB registers
===============

The registers are 32 bits wide at word-aligned byte offsets. ID and SCRATCH are
on the APB side and are reset by apb_rst_n. The others are on the core side and
are reset by core_rst_n.

The register map is listed below.

======  =============  ====  ======  ==========  ===========================================
Offset  Name           Side  Access  Reset       Description
======  =============  ====  ======  ==========  ===========================================
0x000   ID             APB   RO      0x4C4D5801  block identification
0x004   SCRATCH        APB   RW      0x00000000  free for software
0x008   CTRL           core  RW      0x00000000  control
0x00C   STATUS         core  RO      live        state of the core when read
0x010   ERROR          core  RW1C    0x00000000  sticky errors
0x014   REFUSED_COUNT  core  RO      0x00000000  refused descriptors
0x018   DONE_COUNT     core  RO      0x00000000  finished descriptors
0x020   MACS_INT8      core  RO      0x00000000  INT8 multiply-accumulates, 64 per step
0x024   MACS_INT4      core  RO      0x00000000  INT4 multiply-accumulates, 256 per step
0x028   MACS_INT2      core  RO      0x00000000  INT2 multiply-accumulates, 1,024 per step
0x030   CYCLES_INT8    core  RO      0x00000000  INT8 tile cycles
0x034   CYCLES_INT4    core  RO      0x00000000  INT4 tile cycles
0x038   CYCLES_INT2    core  RO      0x00000000  INT2 tile cycles
======  =============  ====  ======  ==========  ===========================================

The bits of CTRL, STATUS and ERROR are listed below. Bits not listed read 0 and
ignore writes.

========  ===  =============  ===========================================================
Register  Bit  Name           Meaning
========  ===  =============  ===========================================================
CTRL      0    COUNT_CLEAR    write 1 to clear the six MACS and CYCLES counters, reads 0
CTRL      1    WEIGHT_HOLD    read-write, reset 0, 1 holds weight beats during each
                              weight load (section 5.1), revision with the third ECO only
STATUS    0    BUSY           a descriptor, tile, fill or drain is in flight. Sums held
                              for a continuing descriptor do not set it.
STATUS    1    DESC_FULL      the descriptor queue is full
STATUS    2    INGRESS_WAIT   the ingress head beat waits for room
STATUS    3    EGRESS_WAIT    res_tvalid is high and res_tready low
ERROR     0    REFUSED        a descriptor was refused
ERROR     1    TLAST          op_tlast disagreed with the beat count
========  ===  =============  ===========================================================

DONE_COUNT counts a descriptor with LAST = 1 when its last result beat has been
transferred, and one with LAST = 0 when its last tile has streamed its last
step. A MACS counter adds the stated amount for every step streamed at its
precision. A CYCLES counter adds one for every cycle in which a tile of its
precision streams a step. The ratio of the two is the rate of streaming
tiles. The counters are 32 bits and wrap.

CTRL.WEIGHT_HOLD exists only in the revision with the third ECO, which is the
layout of the revision with the first ECO changed in metal for release 1.4
(sign-off configurations top-eco3 and top_1150-eco3). In the base design and
in the revision without the third ECO, bit 1 of CTRL reads 0 and ignores
writes, and the latter always holds weight beats as at 1.

Every write of CTRL writes both bits. Software that clears the counters
therefore reads CTRL, sets bit 0 and writes the value back, which keeps
WEIGHT_HOLD. This is safe because COUNT_CLEAR reads 0.

Writes to read-only registers are ignored and end without an error. An access
to an offset not in the map, unaligned ones included, ends with apb_pslverr,
reads 0 and changes nothing.

8 APB handshake
===============

An access to ID, SCRATCH or an offset not in the map completes with no wait
state.

An access to a core-side register crosses to the core domain. The APB side
raises a request with the address, write flag and write data held stable. The
core side synchronizes it, performs the access, and raises an acknowledge with
the read data held. The APB side synchronizes the acknowledge and completes the
access with apb_pready, then drops the request, and the core side drops the
acknowledge when it sees the request low. At the rated clocks an isolated
core-side access takes five wait states at every apb_clk phase and at both
grades, and one that follows another core-side access with no idle cycle takes
six. Core-side register accesses need core_clk at least three times as fast as
apb_clk.

The core side also holds a ready level low from the second core_clk edge after
core_rst_n falls until 32 core cycles after the release. The APB side synchronizes it.
The APB side judges an access against the level at the first rising apb_clk
edge of the access phase, and ends it with apb_pslverr if it sees the level
low from then until the acknowledge. While it is low, a pending or new
core-side access ends with apb_pslverr and the request is withdrawn. The core side acts on a request only after it has
seen the request line low since its reset, so a request from before a core
reset is never performed after it.

An access ends with apb_pslverr in exactly these cases:

* its offset is not in the map,
* it is a core-side access while the APB side sees the core's ready level
  low, or one that was pending when the level fell.

9 Reset at the ports
====================

9.1 Core reset
--------------

In functional mode a core reset alone (core_rst_n low while apb_rst_n is high)
passes the two-stage reset synchronizer. The core side is reset at the second
rising edge of core_clk after core_rst_n falls, and op_tready, desc_ready and
res_tvalid are low after that edge until the release. Up to and including that
edge the core works normally and transfers can take place. A descriptor or
operand beat transferred there is lost in the reset, and a result beat
transferred there holds a correct result. The three outputs change only on
rising edges of core_clk, also when core_rst_n falls between edges. Every beat
in the skid buffer and the input and weight banks, every queued descriptor,
every tile and partial sum, and every result beat not yet transferred is
discarded. The sender starts again after the reset with a new descriptor and
its whole segment. The core-side registers return to their reset values, and
there is no previous accepted descriptor. Both reset pins low together is the
power-up reset, which resets both domains asynchronously at once, because the
clocks may not run.

The reset synchronizer releases the core two core_clk edges after core_rst_n
rises. op_tready and desc_ready are high no later than the third core_clk cycle
after core_rst_n rises, and a beat and a descriptor can then be transferred. A
sender may hold valid high across the release. The first tile starts after the bands'
psum banks have been filled, 128 cycles after the release. Core-side APB
accesses end with apb_pslverr until the APB side sees the core's ready level
high, at least 32 core cycles after the release.

In the revision with the third ECO, a core reset alone clears CTRL.WEIGHT_HOLD
at the second core_clk edge after core_rst_n falls, as it clears every
core-side register. The power-up reset clears the bit at the first core_clk
edge after the clock starts. After either reset the part therefore takes
weight beats as the base design does until software writes the bit to 1
again. Software can write it only once the APB side sees the core's ready
level high, while beats are taken from the third cycle after the release, so
the weight loads that start before the write are not held.

The ingress keeps no record of a segment that the reset interrupted. If the
sender sends the rest of that segment after the release, and the next
descriptor is accepted, the ingress counts those beats as the first beats of
that descriptor's segment, input and weight beats separately (section 5.1). A
beat for a destination whose count is complete is discarded while the other
count is still open. The descriptor ends on its count and not on op_tlast, and
its results are computed from the beats it counted. The interrupted segment's
op_tlast then marks a beat inside the counted segment, which sets ERROR.TLAST.
The last beats of the descriptor's own segment are counted into the next
descriptor in the same way, so every later segment is shifted alike and its
results are computed from shifted beats. The beats left after the last
descriptor wait at the head of the skid buffer. op_tready stays low once both
skid entries are full, and STATUS.BUSY and STATUS.INGRESS_WAIT stay set. Only a
core reset realigns the stream.

9.2 APB reset
-------------

In functional mode an APB reset alone (apb_rst_n low while core_rst_n is high)
passes its own two-stage synchronizer on apb_clk. The APB side is reset at the
second rising edge of apb_clk after apb_rst_n falls. apb_pready and apb_pslverr
come straight from registers that take the reset one edge later. They change
only on rising edges of apb_clk, and they are low after the third edge after
apb_rst_n falls until the third edge after it rises. An access can therefore
still complete at any of the first three edges. ID and SCRATCH return to their
reset values. An access still pending at the third edge gets no response
during the reset. A master that is not itself reset and holds the access is
answered after the release: a core-side access ends with apb_pslverr, and an
access to ID or SCRATCH is performed then. Whether a core-side write whose request had reached the core is
performed is free. The core, its registers and the operand, descriptor and
result ports are not affected. Both reset pins low together is the power-up
reset of section 9.1.

The reset synchronizer releases the APB side two apb_clk edges after apb_rst_n
rises. An access to an APB-side register in the next cycle completes normally
with no wait state. The APB side sees the core's ready level again two apb_clk
cycles after the release, so a core-side access that starts earlier may end
with apb_pslverr. Later core-side accesses complete through the handshake.

9.3 Test mode
-------------

With test_mode at 1 the reset synchronizers are bypassed, and core_rst_n and
apb_rst_n reset their domains directly. op_tready and desc_ready rise with
core_rst_n, so a transfer can take place at the first rising core_clk edge
after it. A core reset in test mode must
be low across at least two rising edges of core_clk. The egress port registers
take the reset one cycle earlier than the drain and the bands, so a pulse
across a single edge can leave a stale result beat in front of the next layer's
results. In functional mode the synchronizer holds the units behind the ports
in reset over at least two edges. There, a reset of one domain alone must be
low across at least two rising edges of its clock, so that the synchronizer's
first stage samples it low once outside its setup and hold window.

test_mode 1 with scan_en 0 is the capture mode of scan test, in which both
clocks run at 100 MHz. Core-side registers are not accessed there, since
core-side accesses need the clock ratio of section 8.

10 Contention
=============

The cases in which two requests meet on one address or resource are listed
below with their outcome.

.. list-table::
 :header-rows: 1
 :widths: 40 60

 * - Case
   - Outcome
 * - A weight beat is written to the weight ring in the cycle a weight load reads it
   - The write wins and the load waits one cycle (base design).
 * - An input beat belongs to a pair that is still being read
   - The beat waits at the head until the pair is released, after the unpacker's last read of its last tile.
 * - A weight beat finds no free ring slot
   - The beat waits at the head until the oldest slot is loaded.
 * - The ingress and the unpacker need the same input pair
   - Never. The ingress fills one pair while the array reads the other.
 * - A descriptor arrives during a layer
   - It is queued and processed in order after the layers before it.
 * - An operand beat arrives before its descriptor
   - It waits at the head until the descriptor is transferred.
 * - CTRL.COUNT_CLEAR is written during a layer
   - The six counters are zero after the cycle in which the core applies the write and count on from there. An increment in that same cycle is lost.
 * - ERROR is written during a layer
   - The bits written 1 clear in the cycle in which the core applies the write. An error raised in that same cycle stays set.
 * - The drain meets a held res_tready
   - The drain stops when the egress buffer is full. The tiles of output tiles already started go on, and a first tile that needs a new write bank waits for that bank's drain.
 * - One psum bank is needed for two roles
   - Never. The planner waits until the bank is free.
 * - One psum bank is accessed twice in a cycle
   - Never. The tile spacing and the bypass buffer prevent it, and an assertion in the band checks it.
 * - A continuing descriptor is queued before an unchained last tile ends
   - Its first read of the bank comes at least 13 cycles after the last read of the previous tile.
 * - A descriptor is refused
   - ERROR.REFUSED is set, REFUSED_COUNT is incremented, and its segment is discarded through op_tlast.
 * - op_tlast disagrees with the beat count
   - ERROR.TLAST is set and the count ends the segment.
 * - A core-side APB access meets a core reset
   - It ends with apb_pslverr and is not performed afterwards.
 * - A core-side APB write meets an APB reset
   - It ends without a response, and whether it is performed is free.

11 Revisions
============

Both revisions of the design ship. The first ECO changes the operand ingress.
From the cycle in which a weight load starts until its last read, the ingress
takes no weight beat from its skid buffer (section 5.1). A held weight beat
holds the beats behind it, input beats included, and op_tready falls for up
to eight cycles a load. A weight load then never waits for an ingress write
and takes exactly eight cycles. The stream order is unchanged.

The revision's behaviour at op_tready is given in the table below, with the
figures that the testbench run weight_hold measured on the revised RTL in the
release 1.0 sign-off (release-1). That
run streams weight beats while the loader fills the array, in layer pairs and
in chains of tiles at the smallest tile spacing, and counts every cycle in
which op_tready is low, whatever its cause.

================================  ===========================================  ===========
Figure                            Revision                                     weight_hold
================================  ===========================================  ===========
When op_tready can fall for the   from the cycle in which a weight load        68 low runs,
hold                              starts to its last read, once both skid      448 cycles
                                  entries are full
Largest number of consecutive     8                                            8
low cycles
Smallest number of high cycles    not bounded by the hold: loads start at      7
between two low runs              least 23 cycles apart, but op_tready also
                                  falls for the reasons of section 5.1
================================  ===========================================  ===========

The second ECO forces the psum read data to zero at the column-0 read register
for every step of a first K tile (section 3.1). It changes nothing at the
ports or registers while the banks hold what the band controller wrote, and
every result is the same as in the base design.

The third ECO, in release 1.4, changes the first revision in metal only and
makes its hold switchable by CTRL.WEIGHT_HOLD (section 7). At 1 the part
takes weight beats as the revision with the first ECO does, and at 0, the
value after a core reset or the power-up reset, as the base design does
(sections 5.1 and 9.1).
