=======================
lahn-mxu specification
=======================

1 Overview
==========

lahn-mxu is a precision-scalable matrix core for a data-center inference
accelerator, built in ASAP7 for 1.06 GHz. The chip carries 256 of these cores.
An 8x8 weight-stationary array multiplies INT8, INT4 or INT2 operands and
accumulates 32-bit partial sums. A streaming tile retires 1,024 INT2, 256 INT4
or 64 INT8 multiply-accumulates per cycle.

The array is cut into four identical bands of two PE rows. The band is a
hardened partition, placed four times in a vertical stack above the SRAM banks
of the top level. Operands arrive on a 256-bit AXI4-Stream port, results leave
on another, layer descriptors arrive on a 128-bit valid/ready port, and the
registers are reached over a 32-bit APB port. What is seen at the ports and
registers is defined in the Interface specification.

The design has two levels, and every configuration, report and pending key uses
their names.

=====  ========  ========================  =================  =================  ========
Level  Module    Instances                 Estimated cells    Macros             Layers
=====  ========  ========================  =================  =================  ========
band   mxu_band  4 (u_band_0 to u_band_3)  24,000             4 fakeram7_128x64  M1 to M6
top    lahn_mxu  1                         14,000 of its own  6 fakeram_256x128  M1 to M7
=====  ========  ========================  =================  =================  ========

The number of PE columns (``COLUMNS``) is 8. Section 13 gives the reasons. The
first synthesis count is recorded against these estimates, and a miss corrects
the planned size and outline, not the column count.

2 Function
==========

2.1 Array
---------

Row r of band b is array row 2b + r. Activations enter band 0 at its south edge
and climb one row a cycle. The top delays column c by c cycles in skew
registers, so the operand of one step reaches each column one cycle after the
column to its west. Weights climb the same column buses. Partial sums move one
PE east per cycle along each row and are stored in the band's psum banks. For
output tile n, array row r holds the weights of output 8n + r.

2.2 PE and brick fusion
-----------------------

A PE holds an activation register (32 bits, also the pass-through to the next
row), a weight pipeline register, a weight shadow register, an active weight
register, sixteen 2-bit by 2-bit bricks, a two-level shift-add fusion tree and
a 32-bit psum adder and register. A 32-bit column operand carries E elements of
B bits, and a PE adds the E products of one step into one sum.

The element widths and rates of the three precisions are listed below.

====  =========  ============  ============  ===================  ================
PREC  Precision  Element bits  Elements (E)  Bricks per product   MACs per step
====  =========  ============  ============  ===================  ================
0     INT8       8             1             16                   64
1     INT4       4             4             4                    256
2     INT2       2             16            1                    1,024
====  =========  ============  ============  ===================  ================

A brick multiplies one 2-bit part of an activation element by one 2-bit part of
a weight element. The part holding an element's top two bits is signed and the
other parts are unsigned. The fusion tree shifts each brick product by the
weight of its parts and adds them. The PE pipeline has four stages: operand
registers, bricks and first fusion level, second fusion level into the product
register, and the psum add. Operands are two's complement. Sums wrap modulo
2^32.

The psum add is the only stage in the psum hop, so a sum moves one PE east in
exactly one cycle. The sum of PE (r, c) is the sum of PE (r, c - 1) plus its
own product, and column 0 adds to the old sum read from a psum bank or from the
bypass buffer.

2.3 Weight load
---------------

A weight load sends eight words up the column buses, one a cycle, row 7's word
first with a hop count of 7 and row 0's word last with a hop count of 0. Each
row passes a word on with the count reduced by one, and the row that sees a
count of zero captures the word into its shadow registers. All eight rows
capture in the same cycle.

The tile-start tag travels with step 0 of each tile. As it passes a PE, the PE
copies its shadow weights into its active weight register, so the new weights
and the first step of the new tile arrive together. The next load may start
only in the cycle after the current tile's tag has passed PE (7, 7), which sets
the shortest tile at 23 cycles (section 13.4).

2.4 Precision tags
------------------

Each column operand carries its precision as a 2-bit tag, and every pipeline
stage works at the precision of its own operands. Layers of different
precision therefore follow each other with no pause in the array. The tile
planner changes tile shapes and bank addresses at the first tile of a layer of
new precision.

2.5 Top units
-------------

The top holds the buffers, the planner and the port logic listed below.

=================  =====================================================================
Unit               Function
=================  =====================================================================
mxu_ingress        port registers and a two-entry skid buffer for the operand stream,
                   writes input beats into an input pair and weight beats into the
                   weight ring
mxu_input_buffer   four 256x128 input banks as two ping-pong pairs of 256 bits
mxu_weight_buffer  two 256x128 weight banks as one 256-bit ring of 32 tile slots
mxu_unpacker       slices each input word into eight column operands and skews them
mxu_weight_loader  reads eight weight words a tile and sends them up with hop counts
mxu_tile_planner   forms tiles from descriptors, assigns banks and issues each band's
                   commands, delayed by 2b cycles for band b
mxu_drain          issues drain steps, aligns the four bands' sums and joins them
mxu_egress         egress buffer and the result port registers
mxu_apb_regs       registers in the APB domain and the request/acknowledge handshake
                   to the core domain
=================  =====================================================================

3 Tiling
========

3.1 Tile shapes
---------------

A descriptor describes one layer of M output rows, N = 8 x NT outputs and
K = Kt x KT input values, where Kt is the K tile size of its precision. The
planner cuts the rows into m tiles of D = 128 steps with a shorter last tile,
and runs the tiles in order of m tile, then output tile n, then K tile k. The
K tiles of one output tile are chained, so each continues the sums of the one
before it.

The tile shapes of the three precisions are listed below for D = 128.

=========  ====  ==============  =======================  ===================
Precision  Kt    Steps per word  Input words per K tile   Largest resident K
=========  ====  ==============  =======================  ===================
INT8       8     4               32                       64
INT4       32    2               64                       128
INT2       128   1               128                      256
=========  ====  ==============  =======================  ===================

3.2 Chunks and input reuse
--------------------------

An input pair holds 256 words. A K tile of D steps takes WPT = ceil(D / SPW)
words, where SPW is the number of steps per word, so a pair holds
CK = min(KT, floor(256 / WPT)) K tiles. If CK equals KT, all inputs of an m
tile fit in one chunk, which is filled once and read by all NT output tiles.
Otherwise the inputs are sent again for every output tile, as ceil(KT / CK)
chunks. Chunks go to the two pairs in turn, and the ingress fills one pair
while the array reads the other. A pair is released only after the unpacker's
last read of the last tile that uses it.

Inputs are reused when CK equals KT and NT is greater than 1.

3.3 Ingress bandwidth
---------------------

The ingress takes one beat a cycle. A tile needs WPT input beats, unless its
inputs are reused, and eight weight beats. An INT2 tile of D steps therefore
needs D input beats plus 8 weight beats, and without reuse the array streams at
most 128 of every 136 cycles (94%). An INT4 tile needs 72 beats and an INT8
tile 40 beats per 128 cycles, so only INT2 is limited by the ingress. The
throughput figures are measured over streaming tiles, and each layer's
sustained rate is reported separately with its limiting cause.

4 Partial sums
==============

4.1 Banks and states
--------------------

Each band has four single-port psum banks of 128 words by 64 bits. u_bank_0
and u_bank_1 stand at the west end and u_bank_2 and u_bank_3 at the east end.
Word s holds the sums of both rows for step s (row 0 in bits 31:0), so a bank
holds up to 128 steps. Every bank can take every role. Three 64-bit buses cross
the band for this: read data to column 0, write data from column 7, and drain
data to the east pins.

Each bank is in one of the states below.

=====  ==================================================================
State  Meaning
=====  ==================================================================
ZERO   all 128 words are zero
FILL   being zero-filled, one word a cycle for 128 cycles, then ZERO
FREE   contents do not matter
READ   accumulate-read bank of the current output tile
WRITE  accumulate-write bank of the current output tile
HELD   holds the sums of an output tile that a later descriptor continues
WAIT   last write of a finished output tile not yet landed
DRAIN  queued for drain or draining, with its word count D
=====  ==================================================================

4.2 Roles
---------

The band controller assigns the roles as follows.

* After reset, all four banks are filled in parallel and become ZERO.
* A first K tile reads the lowest-numbered ZERO bank. It writes the
  lowest-numbered FREE bank other than that one, or else the lowest-numbered
  ZERO bank other than that one. The read bank is marked as zero-read, since it
  is still zero while it is only read.
* A continuing K tile reads the previous tile's write bank and writes the
  previous tile's read bank. The new write bank loses its zero mark.
* When the last write of a last K tile lands, the write bank joins the drain
  queue. The read bank is ZERO again if it carries the zero mark, and is
  otherwise filled over all 128 words, because an earlier layer may have left
  sums above this layer's D.
* When the last write of an unchained tile with the last-tile flag clear lands,
  both banks are HELD for the continuing descriptor.
* A drain step reads the next word of the oldest DRAIN bank. After D words the
  bank is FREE.
* While two or more banks are FREE, the lowest-numbered one is zero-filled,
  except in a cycle in which a first K tile starts. One FREE bank is always
  left for the next first tile's write bank.

First tiles of single-K output tiles take FREE banks, or else ZERO ones, as
write banks, and a drained bank is FREE. Without the last rule a run of
single-K tiles would leave a single ZERO bank, and every output tile of a
following multi-K layer would wait for the 128-cycle fill of its last read
bank. Filling every drained bank is no better, because a bank cannot be
written while it fills. A stream of single-K tiles with D = 128 turns three
banks over between write, drain and free, with the fourth as its zero bank, so
it never holds two FREE banks at once and never waits for a fill.

A role change reaches the write side L cycles after the read side. The planner
runs a copy of the role logic (mxu_bank_roles), fed with its own commands
before the band delays. Band b sees every command 2b cycles later, so its bank
states equal the copy's states shifted by that constant, and a decision taken
on the copy holds in every band.

The planner decides a tile 6 cycles before the copy sees its command (five
command stages and one register), so the copy judges a first tile that far
ahead from its registered roles. A bank counts as ZERO if it is ZERO, if its
fill ends in time, or if it is the zero-marked read bank of a last K tile
whose last read comes in time. A bank counts as FREE once its last drain step
reaches the copy, because later drain steps depend on room in the egress
buffer. The tile is issued when the copy finds a ZERO bank and a distinct FREE
or ZERO bank. No other tile can start in between, and fills always leave a
FREE bank, so the banks are ready when the command arrives. The zero bank has
then finished filling and the write bank has finished draining in every band,
and a bank is never given two roles.

4.3 Read-to-write latency
-------------------------

The bank read to bank write latency L is 12 cycles, against the specification's
bound of 13. The psum banks have no read register of their own. The column-0
read register is the only one.

The table counts clock edges from the edge at which the read bank samples the
address of step s, for row 0.

======  =============================================================================
Edge    Event
======  =============================================================================
-1      PE (0, 0) captures step s, and for step 0 the band's command registers capture
0       the read bank samples address s
1       the column-0 read register captures the old sums (row 1 one edge later)
2 to 9  the psum registers of columns 0 to 7 capture (row 1 one edge later)
10      the row-0 alignment register captures, as row 1 leaves column 7
11      the write register captures both rows
12      the write bank samples word s
======  =============================================================================

4.4 Bypass buffer
-----------------

A K tile writes step s 12 cycles after reading it, so its last 12 writes
overlap the first 12 reads of a tile that starts right after it. When the next
tile reads the bank this tile writes, both would need the single-port bank in
the same cycle. A chained tile therefore writes steps D - 12 to D - 1 into a
12 x 64-bit bypass buffer in place of the bank, and the next tile reads those
steps from the buffer. Chained K tiles of one output tile thus stream with no
gap. A tile that is not chained writes every step into its bank.

4.5 Tile spacing
----------------

The planner starts a tile only when all of the following hold.

* The previous tile started at least max(D, 23) cycles earlier, where D is the
  previous tile's step count.
* For a tile that continues an unchained tile (the first tile of a continuing
  descriptor), its first bank read comes at least 13 cycles (L + 1) after the
  previous tile's last read. The previous tile writes its last step 12 cycles
  after reading it, in the bank that the continuation reads first.
* For a first K tile, the planner's copy of the role logic finds its banks
  ready (section 4.2). The tile starts in the first cycle in which they are,
  except that a write bank freed by a drain is used 5 cycles late.
* The tile's whole input chunk is in its pair, and its weights sit in the
  shadow registers of all eight rows.

Once started, a tile streams D steps on D consecutive cycles and never stalls.
In the base design, and in the revision with the third ECO while
WEIGHT_HOLD is 0, each weight beat that the ingress writes during a load
delays that load by one cycle, and the next tile can start that much later.

5 Drain and egress
==================

The planner issues drain steps through each band's 2b-cycle command delay, so
band b drains as soon as its own writes end. A band captures a drain step at
edge Y, its drain bank samples the address at Y + 1, and the sum output
registers capture at Y + 2. mxu_drain delays band b's sums by 2(3 - b) cycles,
so the four bands' words of one step meet in the same cycle, and joins them
into one 256-bit beat with band b in bits 64b + 63 to 64b.

The egress buffer holds 16 beats in flip-flops. A drain step is issued only
against a free entry, and an entry is returned when the result port register
takes its beat. A held res_tready therefore stops the drain. A tile that needs
a new write bank waits until that bank has drained, so undrained sums are never
overwritten and the array stalls instead.

6 Descriptors
=============

A descriptor carries the precision, the first-tile flag (start from zero or
continue the sums left by the previous descriptor), the last-tile flag (drain
the results or leave them in the banks), M, KT and NT. Descriptors are queued
and processed in order. A descriptor that breaks a rule is refused, counted and
flagged, and its operand beats are discarded. A descriptor with the last-tile
flag clear covers one output tile, because each such output tile holds two
banks until the next descriptor continues it. The fields, the refusal rules and
the layouts of operands and results are given in the Interface specification,
sections 3 to 6.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

core_clk runs at 1.06 GHz (943 ps) with an uncertainty of 28 ps for setup and
8 ps for hold. Setup is met at the SS corner (0.63 V, 100 C) and hold also at
the fast corner. The 1150 speed grade runs core_clk at 1.15 GHz (869 ps) with
the same uncertainties on the same layout, so each level is closed at 869 ps
and signed off at both periods. The constraints take the grade from the
variable GRADE (1060 or 1150). apb_clk runs at 100 MHz and is asynchronous to core_clk. There
are no generated or divided clocks. Signals cross between the domains only
inside mxu_apb_regs, through two-flop synchronizers.

Clock gates, synchronizers and reset synchronizers are instantiated through
wrappers: mxu_clock_gate (ICGx1_ASAP7_75t_R), mxu_sync and mxu_reset_sync.

7.2 Resets
----------

Each domain has its own active-low reset pin (core_rst_n, apb_rst_n). In
functional mode a reset of one domain alone is asserted and released
synchronously, through a two-stage reset synchronizer in its domain. The
domain is reset from the second rising edge of its clock after the pin falls,
and released two edges after the pin rises. Both pins low together are the
power-up reset, which sets both synchronizers asynchronously, because the
clocks may not yet run. The reset synchronizers hold the only asynchronously
set flip-flops, because the ASAP7 scan flip-flop has no set or reset pin.
Every other control and state register has a synchronous reset, and datapath
registers have no reset.

The handshake outputs op_tready, desc_ready and res_tvalid are gated low by
the reset. Before release 1.0 a reset of one domain alone was asserted
asynchronously, so these outputs fell at any point of the clock cycle. A
neighbour that keeps running samples them on its own core_clk edge, so an edge
of core_rst_n in that register's setup or hold window could make it metastable,
or make two of its registers disagree about whether a beat was sent. A chip
rule was considered in place of the change: a core reset alone asserted from a
core_clk register, with the path from core_rst_n through the synchronizer's
clear to each handshake output timed against the port's output budget. On the
routed frozen top that path takes 250 ps to op_tready at the slow corner, which
misses the 615 ps output budget by 3.7 ps with no delay at all outside the
block, and leaves nothing for the launching register (run reset-path-1). The
synchronizer therefore asserts the reset on a clock edge. The outputs then
fall on a path from a register of the domain, which sign-off times against
their budgets in every mode and corner, and the logic behind them is cleared
by its synchronous reset on the next edge, while they are already low.

No port accepts a transfer while the logic behind it is in reset. The effect of
a reset of one domain alone is listed below.

=======  =========================================================================
Reset    Effect
=======  =========================================================================
core     Every descriptor, tile, operand beat, result beat and partial sum in
         flight is discarded. op_tready, desc_ready and res_tvalid are low from
         the second core_clk edge after the pin falls. The core-side registers
         return to their reset values. APB accesses to them end with an error
         until the APB side sees the core's ready level, which rises 32 core
         cycles after the release and then passes two apb_clk flops (53 to 64
         core cycles in all at the bench's clocks). After the release each band
         fills all four psum banks before the first tile, and the first chunk
         goes to input pair 0.
APB      The core keeps running its current work, and results stay correct.
         apb_pready and apb_pslverr are registers with a synchronous reset, so
         they are low from the third apb_clk edge after the pin falls until
         the release. ID and SCRATCH return to their reset values. An access
         still pending at that edge ends without a response.
=======  =========================================================================

The timing of these effects at the ports is given in the Interface
specification, section 9.

7.3 Modes
---------

The design has two modes, set by case analysis in the constraints of each
mode.

=====  =========  =======  ======================================================
Mode   test_mode  scan_en  Clocks
=====  =========  =======  ======================================================
func   0          0        core_clk at 943 ps, apb_clk at 10 ns
shift  1          1        both at 10 ns
=====  =========  =======  ======================================================

In shift mode test_mode bypasses both reset synchronizers, so the reset pins
act directly, and scan_en drives the test enable of every clock gate.

8 Floorplan
===========

8.1 Memories
------------

The design has 22 single-port SRAM macros, each behind a wrapper. Their pins
are all on the left edge on M4, so each macro is oriented with that edge facing
the logic it serves.

The macros are listed below.

===================  ================  =====  =============  ==============
Group                Macro             Count  Words x bits   Size (um)
===================  ================  =====  =============  ==============
psum banks           fakeram7_128x64   16     128 x 64       16.72 x 21.60
input banks          fakeram_256x128   4      256 x 128      16.72 x 84.00
weight banks         fakeram_256x128   2      256 x 128      16.72 x 84.00
===================  ================  =====  =============  ==============

The macros have typical timing views only (access 218 ps, setup 50 ps). They
are derated by 10% in timing, and every figure that rests on them is an
estimate. The top's banks have a read data register next to the macro.

8.2 Band
--------

The band is about 2:1 wide at 46% standard-cell utilization. Utilization is the
placed standard-cell area, without fill and decap, over the core area less the
macro area. The first estimate is 3,300 um2 of cells before growth and
3,800 um2 after tree, repair and hold buffers. At 46% the cells need
about 8,300 um2, and the four psum macros add 4 x 16.72 x 21.60 = 1,445 um2,
so the core is about 9,700 um2, or about 140 x 70 um.

The first synthesis gave 22,094 cells and 4,757 flip-flops in 3,127 um2 for
the band, close to the estimate. The swap to scan flip-flops adds about
347 um2, so the scan netlist holds 3,474 um2. The outline fixed at RTL freeze
plans 15% growth for the tree, repair and hold buffers, which gives a core of
142.344 x 71.28 um and, with a 1.08 um margin, a die of 144.504 x 73.44 um
(1.97:1). The height is a whole number of 2.16 um steps (264 rows), so that
stacked bands keep their pins on the top's M4 tracks and rows. The rows'
free core is 8,701.7 um2.

The routed band grows by about 11% over the scan netlist, not 15%, so it
uses 44.3% of the free core, and 41.2% while placed. The 46% target is
therefore missed by 1.7 points. The outline is the one that the chip's
floorplan, abutment, pins and grid connections are planned on, and it is
kept.

The utilization rule holds the routed band to the window of the 46% target:
the scan netlist's 3,474 um2 with 8.7% to 13.0% growth (the range seen
in the layouts, with a point of tolerance) over the 8,375.5 um2 of free core
that 46% asks for, or 45.1% to 46.9%. While placed, the band may lie between
the scan netlist alone (41.5%) and the same upper bound. The rule fails
every band outside its window, and so fails the band of the frozen outline.
That miss stands on the project's pending list with its figure and cause,
and the block is not signed off while it stands.

The west banks are mirrored, so their pins face east, and stacked against the
west edge. The east banks are unmirrored, with their pins facing west, against
the east edge. The eight PE columns stand between them, each at the x position
of its column pins, 11.57 um apart. A column's south and north pins line up,
so stacked bands connect across a channel of a few micrometres. The sums run
east on M4 and M6, and the column buses run north on M3 and M5.

The band's pins are placed by edge as listed below.

=====  =====================================================================
Edge   Pins
=====  =====================================================================
south  ``col_in_`` (column buses in), each column's pins at that column's x
north  ``col_out_`` (column buses out), at the same x positions as the south pins
west   ``ctl_`` commands, core_clk, core_rst, test_mode, scan_en, scan_in, scan_out
east   ``sum_`` (drained sums)
=====  =====================================================================

8.3 Top
-------

The top is about 1:2.6 tall, 168.6 um wide and 422.6 um high. From south to
north it holds the six banks in one row, a strip of 34 um, and the four bands
stacked with band 0 at the bottom. The banks' pins face west, and every bank
has an 11 um channel on that side for its pins and its 128 read data
registers. The strip holds the ingress, unpackers, skew registers and weight
loader, right below band 0's column pins. A 10 um west channel carries the
``ctl_`` bundles up to the bands, and a 12 um east channel carries the
``sum_`` buses down to the drain and egress at the south-east corner.

Ingress pins are on the south edge, spread over the bank channels, egress
pins on the east edge near the drain, and descriptor, APB, clock, reset and
test pins on the west edge.

The first synthesis of the top's own logic gave 28,777 cells and 9,717
flip-flops, twice the estimate of 14,000. Most of the difference is registers
that the function needs: the 16-entry egress buffer (4,128 flip-flops), the
port registers and skid buffer of the ingress, the read data registers at the
six banks, the column skew registers and the drain's deskew registers. The
planned size of the top's own logic was corrected to this count before RTL
freeze.

The width is one band (144.504 um) between the west and east channels, or
166.482 um (3,083 sites), which the six banks share at a pitch of 27.75 um.
The height is the bank row (84 um), the strip, four band heights with
2.16 um channels between them and 2.16 um above the last, or 420.39 um
(1,557 rows). With a 1.08 um margin the die is 168.642 x 422.55 um (1:2.51).

The outlines fixed at RTL freeze (commit cb49e97) are listed below (um).
They are the delivered outlines, and the locked limits hold each die's width
and height to within 1 nm.

=====  ====================  ====================  =======
Level  Core                  Die                   Ratio
=====  ====================  ====================  =======
band   142.344 x 71.28       144.504 x 73.44       1.97:1
top    166.482 x 420.39      168.642 x 422.55      1:2.51
=====  ====================  ====================  =======

The band's height is a whole number of 2.16 um steps, and the top's follows
from four band heights, the bank row and the strip between them, so neither
ratio is free. The floorplan rule holds each die within 5% of its planned
ratio, which takes both outlines (1.6% and 3.6% from 2:1 and 1:2.6) and
refuses a band or top that is laid out differently.

8.4 Band port budgets
---------------------

Every band input is captured by a register on its first edge and every output
comes from a register. Each budget therefore splits one register-to-register
path between the band and its neighbour in the top floorplan, counted from the
mean clock arrival. The minimum delay of every budget is 0.

The top's wires do not get faster with the clock. At 869 ps each budget was
therefore derived as the routed top's measured share of its bundle on release
1.2's top, 10 ps added, and the band keeps the rest of the period less the
28 ps setup uncertainty. At 943 ps the budgets of the top floorplan stay,
except for the scan ports, whose column budget lay under the top's share.

The budgets are listed below (functional mode, in ps), with the top's share
of release 1.4 at the slow corner (max) and at the fast corner (min), as
``make bundles-base`` read them in release-6.

==============================  =========  ======  ======  =====  =====  ============================================
Ports                           Direction  943 ps  869 ps  Max    Min    Derivation at 869 ps
==============================  =========  ======  ======  =====  =====  ============================================
``col_in_*``                    in         470     449     319.0  33.0   band 0 reads the top's skew, load and bank read registers
``col_out_*``                   out        470     421     234.7  32.5   the channel takes under 1 ps, (869 - 28 + 1) / 2
``ctl_*``                       in         550     553     417.7  42.5   band 0's commands cross the west channel
``core_rst``                    in         600     544     329.2  65.2   the synchronizer's wire to band 3
``sum_*``                       out        700     604     417.9  52.1   band 1's sums to the drain
``scan_in*``                    in         650     650     511.2  32.8   the top's 250 ps port budget and band 3's wire
``scan_out*``                   out        518     518     440.9  87.3   band 3's chain to the top's port
``scan_en``, ``test_mode``      in         470     449                   held by case analysis, the column budget
==============================  =========  ======  ======  =====  =====  ============================================

The max share is the latest data arrival at an input pin after the band's
mean clock arrival, or for an output the time from the pin to the capturing
register, its setup time and the capture clock's lead over the band's mean
arrival. The min share is the earliest arrival at an input pin after the
mean clock, or for an output the hold slack left at the capturing register
were the band to switch the pin 8 ps after its mean clock, the earliest that
its own hold check allows. At 869 ps the band keeps 392 and 420 ps on its
column paths, 288 ps behind ctl\_, 297 ps behind core_rst and 237 ps ahead
of sum\_.

A share is time after the band's mean clock, so it does not depend on the
period, and the smaller budget of the two grades binds the top. The top's
layout holds every bundle to it from global placement to the repair stage,
and in the revision's change, by timing the bands through copies of the
band's slow and fast views that ``flow/lib/budget_view.py`` bounds by the
budgets. The slow copy raises each input's setup arc to the period less the
uncertainty, the band's mean insertion delay and the budget, and each
output's clock-to-output arc to the insertion delay plus the band's side,
before the top's late derate. The fast copy raises each input's hold arc so
that data must reach the pin after the band's mean clock, and lowers each
output's clock-to-output arc, except col_out's, to that clock plus the 8 ps
hold uncertainty. col_out feeds only the next band's col_in across the
2.16 um channel, whose split both bands' own sign-offs hold. Wherever the
band meets its budgets the copies are tighter than its own views, so no
layout stage is kinder than sign-off. Sign-off, the flow's reports and the
hand-off read the band's own views.

Release 1.3's top was closed on the band's own views, which left band 0's
col_in 150 ps of slack. Its placement put 15 of bank 0's read registers
beside the bank, up to 192 um from their band pins, and the bundle took
537 ps of the top against its 449 ps budget. Its sums met hold at the drain
only through the band's clock-to-output, 17.6 ps short of their minimum
budget. The top, closed on the bounded copies, takes 319.0 ps of col_in, and every
bundle keeps at least 77 ps over its share at both grades (run records
bundles-1, split-1 and release-6).

In shift mode every band port has 5,000 ps but the scan ports, which follow
the top's 5,000 ps scan port budget and its wire up the west channel:
5,350 ps before scan_in and 5,210 ps after scan_out. These are the shares of
release 1.3's top (5,335 and 5,192 ps), 10 ps added and rounded up. Release
1.4's top takes 5,261.2 and 5,190.9 ps.

``make bundles`` reads every bundle flat on both hand-off folders, and ``make
signoff`` on the routed build after each top's sign-off, at both grades and
modes: the latest arrival at the slow corner against each max budget, which
must stand at least 10 ps over the share, and the earliest at the fast
corner against each min budget.

9 Power grid and IR drop
========================

The band's grid uses M1 and M2 rails and M5 and M6 straps, and its supply pins
are its M6 straps. The top adds M7 straps across the bands' M6 pins and a mesh
on M8 and M9. The top is fed at the chip's grid connections on the M9 straps,
at 35 um per rail, and each connection is modelled as its footprint, not as a
point.

The top's layers are sized as given in the following table. Every M9 strap
lies under one column of connections, and the M8 straps of its rail cross it
every 8.75 um, so a connection's current runs only a few micrometres along the
thin M9. The drop analysis draws a band's current from the
middle of each of its M6 supply pins, so a VSS and VDD pair of M7 straps
straddles each band's centre line.

=====  ==========  ====================  ===========================================
Layer  Width (um)  Pitch per rail (um)   Placement
=====  ==========  ====================  ===========================================
M7     0.544       5.4 over the bands,   a pair 64 nm to each side of a band's
                   10.8 elsewhere        centre line
M8     2.0         8.75                  a quarter of the feed pitch
M9     2.0         35.0                  under each column of connections
=====  ==========  ====================  ===========================================

The static IR limit of 3% per rail is shared between the levels, because their
drops add. The band gets 0.5% from its pins, and the top gets 2.5% from its
feeds to the band pins and its own cells. The band's drop lies close to its
share, worst at the clock buffer beside bank 3 at the north edge, where the
banks' M5 straps at half pitch already feed the macros.

Macro power in the analysis is 3 mW per fakeram7_128x64 and 8 mW per
fakeram_256x128. The macros alone draw 96 mW, which is 1.5 W/mm2 over the top
and 3.6 W/mm2 over the bank row, so the bank row gets the densest straps.

At most 25% of the cells of each level are SLVT.

10 Clock structure
==================

Each level builds its own core_clk tree. The band's insertion delay is measured
on its routed layout. The top delivers core_clk to each band's clock pin
earlier than to its own registers by that delay, through a separate trunk to
the band pins. The top's SRAMs are hung on the register tree after the tree is
built. Skew between the levels is checked by flat timing across the hierarchy
at every corner. apb_clk has its own small tree.

11 Design for test
==================

Every flip-flop is a scan flip-flop (SDFHx1_ASAP7_75t_R) except those of the
reset synchronizers and the first stage of every other synchronizer. The
flip-flops are swapped for scan flip-flops after the floorplan and stitched by
location after global placement. A chain holds one clock domain and at most
about 1,000 flip-flops.

A band has about 4,800 flip-flops in six chains, which the top brings out as
separate chains. The top's own 9,700 core_clk flip-flops form twelve chains of
about 810, and its apb_clk flip-flops one chain. The scan ports stand in the RTL of both levels. scan_en reaches the scan
flip-flops through a buffer tree, timed in shift mode. The numbering of the
chains at the top's pins is given in the Integration notes, section 6.

12 ECOs
=======

12.1 Provisions
---------------

Two functional changes follow netlist freeze, and both revisions ship. Spare
cells are placed near each band's column-0 read register and near the top's
op_tready logic, with 5% free area around them. At most 300 cells may be added
or moved per level. New flip-flops join existing clock leaves and scan chains,
and macros, pins, grid and clock tree stay as frozen. Each change is proved
equivalent to its revised RTL and signed off again with the same limits.

The frozen RTL, scripts and databases stay as they are, and make rebuilds
them. The revised RTL and testbench are the frozen ones with the patches of
eco/ applied to a copy. Each change is a script on its level's routed
database (flow/band/eco.tcl, flow/top/eco.tcl, run by flow/lib/eco.tcl), and
the revision has its own sign-off configurations (signoff/band_eco.toml,
signoff/top_eco.toml) with the same limits and a table of what stays frozen.

12.2 Weight write hold-off (ECO 1, top)
---------------------------------------

In the base design an ingress write to the weight buffer wins over the weight
loader's read in the same cycle, so a weight beat that arrives during a load
stretches the load. In the revision the ingress takes no weight beat from its
skid buffer from the cycle in which the loader starts a load until the cycle
of its last read. The load starts once the planner's arm counter has run out
and its slot is filled, so its eight reads fall on eight consecutive cycles.
A held weight beat also holds the beats behind it, and op_tready falls once
both skid entries are full, for at most eight cycles a load.

The change request asked for a hold when the next load is due within 16
cycles, from a 5-bit counter. The hold starts with the load instead. A weight beat taken
before the load starts is written to the buffer no later than the cycle in
which the load starts, before its first read, so a hold that started earlier
would only keep op_tready low for longer. The loader's row counter bounds the
hold at eight cycles, so no counter is added, and the change takes 17 cells
against the change request's estimate of about 40 gates and a 5-bit counter.

12.3 First-tile read forcing (ECO 2, band)
------------------------------------------

In the base design a layer's first K tile reads a psum bank that the band
controller has zero-filled. In the revision each band forces the read data to
zero at its column-0 read register for every step of a tile whose first-tile
flag is set, so a first tile's sums start from zero whatever the bank holds.
The flag comes with the tile command at the band's west edge and is valid
only with the tile start, so two flip-flops hold it for the tile, one for each
row's half of the read register. They load at the edge that ends the tile
start cycle, in which step 0 is read, so they hold the tile's flag from the
cycle in which step 0's data reaches the read register until the next tile
starts. The controller still fills the banks as before.

12.4 Implementation
-------------------

Each change is made on the routed database in one incremental round. Its
cells are taken from the spares where one of the master lies within 30 um of
the cell's place, and made new otherwise. New cells are legalized with every
other cell locked, the fill gives way only around them, only the nets whose
pins changed are routed again, and the fill is placed again.

The band's change gates the D input of each read register bit. In the top's
netlist no wire carries the RTL's ring_full, which synthesis merged into the
ingress's blocked term, so the change joins the net that carries blocked. A
simulation of the frozen netlist on random register values finds that net by
its function (flow/eco/netsig.py, with the function in flow/top/eco.points).
The netlist's own load start arrives late at the ingress, behind buffers for
its far readers, so the change forms the load start again from the loader's
flip-flops and places those gates beside them.

The following table gives the cells of each change.

=========  ===================================================  =====  ======
Change     Cells                                                Total  Spares
=========  ===================================================  =====  ======
ECO 2      2 flag flip-flops, 2 AO22, 4 INV, 4 BUFx4 and 64     76     16
           AND2, one for each read register bit
ECO 1      6 XOR2, 3 NOR2, 2 NAND3, 1 NAND2, 1 AND4, 1 AOI21,   17     0
           2 INV and 1 OAI21
=========  ===================================================  =====  ======

The band's spares lie beside the read register, and the change takes 2
flip-flops, 2 AO22, 2 INV and 10 AND2 from them. The top's spares lie beside
the ingress ready register, 35 to 60 um from the loader's flip-flops and from
the readers of blocked, and gates there would lengthen the pop path, so the
top's change uses new cells.

12.5 Hold-off enable (ECO 3, top, metal only)
---------------------------------------------

The hold-off of ECO 1 still awaits the DMA neighbour, and the revision's base
layers are taken as released to the fab. ECO 3 makes the hold-off switchable
by software in metal only, so that one set of base masks serves whichever way
the neighbour decides. CTRL bit 1, WEIGHT_HOLD, is a core-side register with
reset value 0, and the ingress holds weight beats only while it is 1. A CTRL
write loads the bit from bit 1 of the write data, a core reset clears it, and
CTRL reads it back at bit 1. Its behaviour at the ports and registers is given
in the Interface specification, sections 5.1, 7 and 9.1. The change is proved
equivalent to the revised RTL, which applies the patch of ECO 1 and then that
of ECO 3.

Only the top's first revision changes. ECO 3 starts from its routed and
filled database of release 1.4, with the changed band of ECO 2 as its
macro, and gives one layout signed off at both grades. The base top, the
bands and both earlier revisions are not changed.

Every cell, fill and tap cell keeps its master, place and orientation. The
change takes its flip-flop, decode and read-back gates from the spares beside
the register block's command synchronizer, and the gate on the ingress's wait
term from the spares beside the ingress ready register, which ECO 1 left
unused, and connects them by wires and vias only. The power grid, the clock tree, the pins and every signal wire that the
change does not need stay as they are. The route of ECO 1 and ECO 2 would not
keep them, because its detailed router runs over the whole database, moves
neighbouring wires and clock trunks, and places the fill again. ECO 3
therefore makes every held net special with its own shapes, routes only the
changed nets on the layers chosen for them, and splices their wiring into the
patched database with its fill kept. The nets routed again must be exactly
the changed nets. Each changed mask costs money at the fab, so the change uses
as few routing layers as it can close on, and the frozen table of its
sign-off holds the layers that it leaves alone. A spare keeps its name where
it can, and one that must take an RTL register's name for the equivalence
proof is listed in the frozen table's except list with its reason. No tie
cell is removed, even where none of its spares is left.

The stall of ECO 1 joins the wait of a weight beat at the head, which comes
from the ingress flip-flops early in the cycle, with the loader's hold, which
arrives last. Gates among the spares would lengthen the ingress pop path if
they took the hold, so the bit gates the wait term, where the path has slack.
A metal-only change adds no cell, so a spare BUFx4f beside the register
drives the enable over the 135 um to the ingress's spares. The paths through
the bit are ordinary core_clk paths, timed at both grades with no exception,
and its read-back joins the core-side read data path.

The spare flip-flop that holds the bit already sits on a leaf of core_clk. It
has no reset pin, so its reset is a gate on its D input from the core's
synchronized reset, which stays asserted for at least two core_clk edges. It
is not on a chain, so it joins the core chain that runs through the command
synchronizer, just ahead of its second stage u_command_sync.q[6], by metal, and the shift-mode constraints and netlist of the
hand-off follow.

The figures of the change are listed below.

==============================================  ==========================================
Figure                                          Value
==============================================  ==========================================
Spares taken                                    15 of 130, the SDFH flip-flop and a BUFx4f
                                                among them
Masks changed                                   M1 (V1 enclosures only), V1, M2, V2, M3,
                                                V3 and M4
Nets routed again                               37: 16 new, 11 joined, 10 tie nets
Wire of the changed nets on M2, M3 and M4       13.0, 311.0 and 58.4 um
Worst slack through the changed nets at 869 ps  setup +11.8 ps, hold +25.1 ps (layout
                                                tool's report, run eco3-route-2)
==============================================  ==========================================

Only M1 to M4 and the vias between them change, although the change was
planned on M2 and M3 alone. The command register's data bit reaches the
spares on net _03654_, whose wiring in the first revision takes an M4
segment, and no copy of that bit is wired lower, so routing the net again
changes M4 whatever layers the new wire takes. Every V1 via on a cell pin
adds its M1 enclosure, so M1 changes wherever a pin is joined.

The read-back takes one term of the last read select gate of the read
data's bit 1, and holds it low while a CTRL read finds the bit set. Its
path keeps 270.6 ps of setup at 869 ps.

13 Main sizes and margins
=========================

13.1 Ingress budget
-------------------

The operand ingress has 615 ps of input and output delay, because the shared
buffer crossbar outside spends most of the cycle arbitrating. That leaves
943 - 615 - 28 = 300 ps inside the block. op_tdata, op_tvalid, op_tlast and
op_tdest go straight into port registers, and op_tready comes straight from a
register. A registered op_tready lets one more beat arrive in the cycle after
the block decides to stop, so the ingress has a two-entry skid buffer. The
descriptor and result ports are registered the same way.

At the 1150 grade every neighbour closes at 869 ps and keeps its share of the
period. The port budgets and the time left inside are given below (ps).

=============  ======================  ======================
Interface      Budget, 943 / 869 ps    Inside, 943 / 869 ps
=============  ======================  ======================
op\_           615 / 567               300 / 274
res\_          425 / 392               490 / 449
desc\_         380 / 351               535 / 490
=============  ======================  ======================

13.2 Read-to-write latency
--------------------------

The latency table (section 4.3) gives L = 4 + COLUMNS: the bank read, the
column-0 read register, one edge per column, the alignment register and the
write register. With 8 columns L is 12, one cycle inside the bound of 13.

The bank read to the column-0 read register leaves about 675 ps for the read
data bus across the band, after 240 ps of derated access time and the clock
uncertainty (estimate).

13.3 Column count
-----------------

Eight columns of 32-bit operands fill a 256-bit bank pair exactly, and
8 x 128 gives the required 1,024 INT2 multiply-accumulates per cycle. Ten
columns would need 320 bits per INT2 step and give L = 14, over the bound. Six
columns would retire 768 INT2 multiply-accumulates per cycle, and a 48-bit
INT8 step does not divide a 256-bit word.

13.4 Tile spacing
-----------------

The tile-start tag reaches PE (7, 7) 14 cycles after PE (0, 0), by seven
columns of skew and seven rows. The next weight load starts one cycle later
and takes eight cycles, so the next tile can start 23 cycles after the current
one. A tile of D steps streams for D cycles, so tiles follow each other every
max(D, 23) cycles. In the base design, and in the revision with the third
ECO while WEIGHT_HOLD is 0, each weight beat that the ingress writes during
a load delays that load by one cycle, and the next tile can start that much
later.

A continuation after an unchained tile reads word 0 of the bank that the
previous tile wrote. Counting edges from the previous tile's first read, that
tile reads its last step at edge D - 1 and writes it at edge D + 11. The
continuation may read at edge D + 12 at the earliest, 13 cycles after the last
read.

13.5 Buffer sizes
-----------------

A psum bank of 128 words holds the longest tile, and the bypass buffer holds
the L = 12 steps by which a chained tile's writes overlap the next tile's
reads. Two weight banks of 256 words hold 32 tile slots of eight words.

The drain round trip runs from a drain step's issue to the return of its egress
credit. It takes about 14 cycles: 6 for band 3's command delay, then the band's
command register, the bank read, the sum output register, the join register,
the egress buffer write, the port register load, the credit register and the
planner's decision, one cycle each. The egress buffer holds 16 beats, so the
drain runs at one beat a cycle with two entries to spare.
