============================
lahn-mxu integration notes
============================

1 Block
=======

lahn_mxu is delivered as one hard block that contains four instances of the
hardened band. Its die is 168.642 x 422.55 um and the band's 144.504 x
73.44 um, the outlines fixed at RTL freeze, as in release 1.0 (releases 1.1
to 1.3.1 had 166.374 x 413.91 um and 144.234 x 71.28 um).
The block routes signals on M1 to M7 and carries its power mesh on M8 and M9.
Ingress pins are on the south edge, egress pins on the east edge, and
descriptor, APB, clock, reset and test pins on the west edge.

The block comes in two speed grades on one layout: 1060 runs core_clk at
1.06 GHz (943 ps) and 1150 at 1.15 GHz (869 ps). Each level and each revision
is closed at 869 ps and signed off at both periods, so the grades differ only
in their constraints.

The hand-off holds the views of the base design, of the revision with both
ECOs and of the revision with the third ECO. ``make handoff`` writes them to
build/handoff/base, build/handoff/revision and build/handoff/revision3, and
section 1.1 lists what each folder contains. The
netlist, parasitics and layout come for both levels, since the four band
instances are hard macros inside the block.

1.1 Hand-off files
------------------

Each hand-off folder contains the files in the table below.

========================  ======================================================
File                      Contents and use
========================  ======================================================
lahn_mxu.gds              layout of the block with the bands merged in, for the
                          chip's GDS
mxu_band.gds              layout of the band alone, for checks level by level
lahn_mxu.lef              abstract of the block, for the chip's floorplan and
                          routing
mxu_band.lef              abstract of the band, for the top timed or checked
                          with the band as a macro
lahn_mxu_slow.lib,        timing model of the block at each corner, for the
lahn_mxu_typical.lib,     chip's timing
lahn_mxu_fast.lib
lahn_mxu.v, mxu_band.v    routed netlists of both levels, for flat timing,
                          simulation and equivalence checks
lahn_mxu.spef,            parasitics that sign-off extracted at each level. The
mxu_band.spef             top's file holds the nets of the top alone, and the
                          band's file is read once for each of u_band_0 to
                          u_band_3 (``read_spef -path``).
lahn_mxu.odb,             routed databases, for a later change on the layout
mxu_band.odb
top_GRADE_MODE_CORNER     constraints of each grade (1060, 1150), mode (func,
.sdc                      shift) and corner (SS, TT, FF), twelve files, for
                          timing with the netlists and parasitics
equivalence.txt           summary lines of the proof of each ECO against the
                          revised RTL (revision only)
timing.rpt                worst slack of the folder read back flat at each
                          grade, mode and corner, against the sign-off of the
                          top at that grade
manifest.txt              size and SHA-256 of every file, the commit that the
                          folder was built from and the verdicts of its
                          sign-off runs
========================  ======================================================

A timing session reads the files of one grade and one corner only, as listed
in the table below. The flat netlists take the kit's standard-cell Liberty of
that corner. The block models and the parasitics serve both grades, since the
layout is the same. ASAP7 has one set of extraction rules, so sign-off's
parasitics are the same at every corner and one file for each level serves
all three.

=======  ==================  ====================  =======================  ==============
Corner   Kit Liberty         Block model           Constraints, grade G     Parasitics
=======  ==================  ====================  =======================  ==============
slow     asap7sc7p5t_*_SS_*  lahn_mxu_slow.lib     top_G_func_SS.sdc,       lahn_mxu.spef,
                                                   top_G_shift_SS.sdc       mxu_band.spef
typical  asap7sc7p5t_*_TT_*  lahn_mxu_typical.lib  top_G_func_TT.sdc,       lahn_mxu.spef,
                                                   top_G_shift_TT.sdc       mxu_band.spef
fast     asap7sc7p5t_*_FF_*  lahn_mxu_fast.lib     top_G_func_FF.sdc,       lahn_mxu.spef,
                                                   top_G_shift_FF.sdc       mxu_band.spef
=======  ==================  ====================  =======================  ==============

An integrator who times the 1.06 GHz part reads top_1060_*.sdc, and one who
times the 1.15 GHz part reads top_1150_*.sdc. The Liberty models hold no
period or budget, so the chip's own constraints set the grade when the block
is timed by its models.

Each Liberty model is written in a session with its corner alone, from the
constraints without their port drivers. The constraints are written by the
timer from the routed top with the band's timing view of the corner and
sign-off's parasitics, so they need no script beyond SDC. Every port delay
counts from the clock arrival at a named register clock pin
(``-reference_pin``), the register that sign-off picks nearest the mean
arrival of its clock at that corner. The files of one mode differ only in
these registers, which the table below lists for the base design in both
modes and both grades, since the layout and its clock arrivals are the same.
The revisions pick other registers near the same mean arrival, which their
own constraint files name.

=======  ================================================  ==============================================
Corner   core_clk reference register                       apb_clk reference register
=======  ================================================  ==============================================
slow     ``u_egress.entry_data[0][83]$_DFFE_PP_``          ``u_apb_regs.prdata_q[9]$_DFFE_PP_``
typical  ``u_egress.entry_data[6][20]$_DFFE_PP_``          ``u_apb_regs.u_rdata_sync.q[24]$_DFF_P_``
fast     ``u_ingress.entry_data[0][88]$_DFFE_PP_``         ``u_apb_regs.u_rdata_sync.q[24]$_DFF_P_``
=======  ================================================  ==============================================

``make handoff`` reads each folder back in one OpenSTA session for each
grade, mode and corner, from its netlists, parasitics and constraints and
the kit's Liberty, and writes the worst slack to timing.rpt, over all paths
and over the top's paths (those that start at the top's registers or ports,
or leave a band through its pins). OpenSTA is the timer that sign-off runs.
The rule fails if the top's figure differs from the top's sign-off of the
grade by more than 0.5 ps, or either figure from flat timing, and also if
sign-off's parasitics or constraints as read are missing or older than the
layout. The table below gives the base's figures over the top's paths in
ps, as the hand-off of release 1.4 (handoff-15) read them. The revisions'
figures each equal their own sign-off in the same way.

=====  =====  =======  ==========  ==========  ==========  ==========
Grade  Mode   Corner   Setup,      Setup,      Hold,       Hold,
                       hand-off    sign-off    hand-off    sign-off
=====  =====  =======  ==========  ==========  ==========  ==========
1060   func   slow     45.506      45.506      39.087      39.087
1060   func   typical  118.070     118.070     24.169      24.169
1060   func   fast     155.795     155.795     12.810      12.810
1060   shift  slow     712.161     712.161     39.087      39.087
1060   shift  typical  791.246     791.246     24.169      24.169
1060   shift  fast     837.512     837.512     12.810      12.810
1150   func   slow     15.926      15.926      39.087      39.087
1150   func   typical  92.070      92.070      24.169      24.169
1150   func   fast     129.795     129.795     12.810      12.810
1150   shift  slow     638.161     638.161     39.087      39.087
1150   shift  typical  717.246     717.246     24.169      24.169
1150   shift  fast     763.512     763.512     12.810      12.810
=====  =====  =======  ==========  ==========  ==========  ==========

Every figure equals sign-off's to 0.001 ps. The band's timing views, by
which sign-off times the top, read the band's output arcs up to 1.2 ps
kinder than flat timing for hold, because a view loads each port with a
lumped capacitance (run record views-1). The top's layout holds every band
output to its minimum budget, so its worst hold paths do not run through
those arcs, and the read-back equals sign-off. An integrator whose own
paths start at a band's outputs should time them flat. Over all paths the
fast corner's hold reads 12.031 ps, below the top's 12.810 ps, from a path
inside a band that the top's sign-off does not see and the band's own
sign-off does (+11.7 ps at both grades).

The SRAM macros have a typical timing view only, which every corner reads.
Every setup or hold figure of a path that starts or ends at an SRAM pin is
therefore an estimate at the slow and fast corners, in the sign-off reports
as in timing.rpt. The top's constraints derate its banks (fakeram_256x128)
by 10%, twice the OCV derate. The band's macros (fakeram7_128x64) carry the
same 10% in the band's own constraints and timing views, but the top's
constraints do not name them, so flat timing derates them by the OCV derate
of 5% alone.

1.2 Outline and pins
--------------------

The die's lower left corner is the origin. The table below gives where the
pins of each group lie, in um along their edge, as read from the routed DEF.
Every pin, supply pins included, stands where it stood in release 1.0, the
layout of the outline fixed at RTL freeze. The last column gives how far
each group moves against releases 1.1 to 1.3.1.

=====================================  ======  ======  ====================  ==============
Pins                                   Edge    Layer   Along edge            Moved
=====================================  ======  ======  ====================  ==============
op_tdata, op_tvalid, op_tlast,         south   M5      x 1.932 to 148.524    +0.19 to +2.11
op_tdest, op_tready
res_tdata, res_tvalid, res_tlast,      east    M4, M6  y 85.584 to 118.608   none
res_tready
desc_*, apb_*, core_clk, core_rst_n,   west    M4, M6  y 88.400 to 115.792   none
apb_clk, apb_rst_n
test_mode, scan_en, scan_in, scan_out  west    M4      y 148.332 to 162.732  +1.10
=====================================  ======  ======  ====================  ==============

The ingress pins are spread over the bank channels, which follow the bank
pitch of 27.75 um. The test pins stand beside band 0. The east edge, and
with it the egress pins, lies at x = 168.642 um. The block's supply pins are
its M9 straps (section 5), under ten columns of the chip's connections.

1.3 Revision with the third ECO
-------------------------------

The revision with the third ECO, from release 1.4, is the layout of the
revision with the first ECO changed in metal only. Its outline, pins, cells,
fill, clock tree and power grid are those of release 1.4's revision, so
sections 1.2, 3, 5 and 6 hold for it unchanged. It adds CTRL.WEIGHT_HOLD,
which turns the ingress hold-off of the first ECO on and off (section 7). Its
views come in a hand-off folder of their own with the files of section 1.1.

The masks that change against release 1.4's revision are listed below.

=====  ==========================================================================
Mask   Change
=====  ==========================================================================
M1     enclosures of the new V1 vias on the pins of the joined cells
V1     168 vias on the 37 changed nets, 157 before
M2     13.0 um of wire on the changed nets, 30.5 um before
V2     197 vias, 125 before
M3     311.0 um of wire, 61.5 um before
V3     152 vias, 19 before
M4     58.4 um of wire, 4.6 um before
=====  ==========================================================================

Every other mask, the base layers with V0 and V4 to the pad layer, is the
revision's of release 1.4.

2 Ports and budgets
===================

The chip must meet the port budgets below. A delay is the part of the core_clk
or apb_clk period spent outside the block, counted from the mean clock arrival
at the block's port registers in functional mode. Every neighbour closes at
the grade's clock, so each core_clk budget keeps its share of the period at
1.15 GHz, rounded up. The input and output delays of a port are equal.

===================  ====================================  ========  ==========  ==========  =====
Interface            Ports                                 Clock     1060 grade  1150 grade  Edge
===================  ====================================  ========  ==========  ==========  =====
operand ingress      op_tdata, op_tvalid, op_tlast,        core_clk  615 ps      567 ps      south
                     op_tdest, op_tready
result egress        res_tdata, res_tvalid, res_tlast,     core_clk  425 ps      392 ps      east
                     res_tready
descriptors          desc_data, desc_valid, desc_ready     core_clk  380 ps      351 ps      west
APB                  apb_paddr, apb_psel, apb_penable,     apb_clk   5 ns        5 ns        west
                     apb_pwrite, apb_pwdata, apb_prdata,
                     apb_pready, apb_pslverr
test                 test_mode, scan_en, scan_in,          shift     5 ns        5 ns        west
                     scan_out
===================  ====================================  ========  ==========  ==========  =====

Inside the block the ingress keeps 300 ps at 943 ps and 274 ps at 869 ps, the
egress 490 and 449 ps, and the descriptors 535 and 490 ps, each after the
28 ps setup uncertainty.

The block's constraints assume that every input is driven by BUFx4_ASAP7_75t_R
and that every output drives 10 fF. Every port of the ingress, egress and
descriptor interfaces is registered at the boundary, so none of them has a path
through the block. The port behaviour is given in the Interface specification,
sections 1 to 9.

3 Clocks
========

The block takes core_clk at 1.06 GHz in the 1060 grade and at 1.15 GHz in the
1150 grade, and apb_clk at 100 MHz in both, with no phase relation between
them. The crossings between the two clocks are bounded by one core_clk period
of the grade. It generates and divides no clock. Its only crossings
are synchronized inside the APB register block, so the chip treats the two
clocks as asynchronous. In shift mode both clocks run at 100 MHz.
Core-side register accesses need core_clk at least three times as fast as
apb_clk.

The block builds its own trees. The chip balances its core_clk tree against
the block's insertion delay, which the Liberty view gives at the clock pin.

Inside the block, the band's insertion delay is measured on the band's routed
layout and handed to the top. The top delivers core_clk to each band's clock
pin earlier than to its own registers by that delay, through a separate trunk.
When a band is rebuilt, its insertion delay is measured again and the top's
trunk is rebuilt to match. Flat timing across the hierarchy checks the result
at every corner.

4 Resets
========

core_rst_n and apb_rst_n are active low. In functional mode each passes a
two-stage synchronizer inside the block in both directions, so the chip may
assert and release either of them alone at any point of the clock cycle.
op_tready, desc_ready and res_tvalid fall on the second rising edge of
core_clk after core_rst_n falls, and apb_pready and apb_pslverr on the third
edge of apb_clk after apb_rst_n falls. Each falls on a path from a register
that is timed against the port budgets, so a neighbour that keeps running sees
a clean fall. A reset of one domain alone must be low across at least two
rising edges of that domain's clock, so that the synchronizer's first stage
samples it low once outside its setup and hold window. Both pins low together
are the power-up reset: it acts at once and asynchronously, and the chip
asserts it only while the block's neighbours are in reset too, since the
handshake outputs then fall between clock edges. The effect of each reset is
given in the Specification, section 7.2.

In shift mode test_mode bypasses both synchronizers, so the reset pins act
directly on the logic. The test controller holds both resets high while it
shifts.

5 Power
=======

The chip must connect its grid to the block's M9 straps at a pitch of 35 um or
less for each rail (VDD and VSS). The block's M9 straps are laid for the
pattern in the table below, and the block's IR analysis models each connection
as a 10 um square footprint at these places. The block keeps its static IR
drop within 3% per rail from these connections, shared as 0.5% inside each
band and 2.5% in the top at 1.06 GHz, and as 0.55% and 2.45% at 1.15 GHz,
where power grows with the clock by at most 943/869. The drop of the chip's grid above the connections is
outside this budget.

The connection pattern is given by the following table, in um from the
block's lower left corner. It is centred on the die with every footprint
inside it, so the die of release 1.1 takes nine columns of connections (five
of VSS and four of VDD, ten before) and twelve rows of each rail.

======  ==============  ==============  =====  ===========================
Rail    First x         First y         Pitch  Release 1.0 first x, y
======  ==============  ==============  =====  ===========================
VSS     13.187          5.705           35.0   5.571, 10.025
VDD     30.687          23.205          35.0   23.071, 27.525
======  ==============  ==============  =====  ===========================

The SRAM macros draw 96 mW in the analysis at 1.06 GHz and 104.3 mW at
1.15 GHz. At most 25% of each level's cells
are SLVT, to keep within the chip's leakage budget.

6 Scan
======

The chains are stitched by location after global placement. Each holds one
clock domain and at most about 1,000 flip-flops. The reset synchronizers and
the first stage of every other synchronizer are not scanned.

The chains are numbered at the top's scan pins as listed below.

=======================  ========  ==========================================
scan_in and scan_out     Clock     Chain
=======================  ========  ==========================================
6b + i (0 to 23)         core_clk  band b (u_band_b) chain i, b 0 to 3, i 0 to 5
24 + j (24 to 35)        core_clk  top core chain j, j 0 to 11
36                       apb_clk   top APB chain
=======================  ========  ==========================================

Shift mode sets test_mode and scan_en to 1.

7 Operand stream
================

The DMA neighbour that drives the operand ingress must keep the stream order of
the Interface specification, section 5.2. It sends the segment of every
descriptor, refused ones included, ends each with op_tlast, and transfers each
descriptor no later than the first beat of its segment. op_tready means room in
the block's skid buffer whatever the destination of the next beat. A stream
that breaks the order can stop the ingress until a core reset.

To reach the stated INT2 rate on layers without input reuse, the neighbour must
deliver one beat every cycle. The Specification, section 3.3, gives the limit.

In the revision with the first ECO, op_tready can be low for up to eight
cycles during each weight load (Interface specification, section 5.1). In the
revision with the third ECO this holds only while CTRL.WEIGHT_HOLD is 1. The
bit is 0 after every core reset and power-up reset, and the ingress then takes
weight beats as the base design does.

Software that wants the hold-off on the revision with the third ECO takes the
following steps after every core reset and power-up reset.

1. Read CTRL until the access ends without apb_pslverr. The APB side then sees
   the core's ready level high.
2. Write CTRL with bit 1 set and bit 0 clear.

If the write ends with apb_pslverr, a core reset came in between and the steps
start again. The weight loads that start before the write are not held. An APB
reset alone leaves the bit as it is.

Every write of CTRL writes both bits, so a counter clear must keep bit 1. To
clear the counters, software reads CTRL, sets bit 0 and writes the value back,
which is safe because COUNT_CLEAR reads 0. A write of 0x1, as a driver of the
base design makes, turns the hold-off off.

8 Open items
============

Both revisions are delivered, because neither change is approved yet. The DMA
neighbour has not accepted the ingress hold-off of the first ECO, and the
descriptor change behind the second ECO awaits the customer. From release 1.4
the revision with the third ECO lets software choose the hold-off, so that
one set of base masks serves whichever way the neighbour decides.

The first ECO differs from its change request in one point that the neighbour
must accept. The change request holds weight writes from up to 16 cycles
before the next load is due. The revision holds them from the cycle in which
the load starts to its last read, so op_tready falls only during a load, for
at most eight cycles. The Interface specification, section 11, gives when
op_tready can fall and for how long.

The SRAM macros have typical timing views only, so every timing figure
that rests on them is an estimate.

The sign-off status of each level is kept in the README.

9 Release history
=================

Release 1.0 is the first release of the block, release 1.1 recovers the
band's area, release 1.2 recovers the top's setup margin and makes the
hand-off read back as sign-off, release 1.3 adds the 1.15 GHz grade on one
layout, release 1.3.1 makes its hand-off pass its own checks, and release
1.4 counts DONE_COUNT at the result port, returns to the outlines fixed at
RTL freeze and makes the hold-off of the first ECO switchable in metal only.
The table below lists the six with the earlier sign-off points that they
build on.

=========  ==================  ===========================================================
Release    Commit              Contents
=========  ==================  ===========================================================
           cb49e97             RTL freeze, both outlines frozen, band signed off
           eec0179             top signed off on the frozen band
           9b5c666             revision with both ECOs signed off at both levels
1.0        fb20300             reset of one domain alone asserted on a clock edge (top
                               relaid out, band unchanged), complete hand-off views with
                               stand-alone constraints and a manifest, base and revision
                               signed off under the release bars
1.1        863abb7             band core derived again for 46% (die 144.234 x 71.28 um),
                               top following it (die 166.374 x 413.91 um), feed pattern
                               and pins moved (section 1.2), both ECOs made again on the
                               new databases, RTL and testbench as in 1.0, base and
                               revision signed off under the release bars
1.2        0bcf7df             top's route-stage hold repair pads no end that meets the
                               margin (top setup +34.8 ps), hand-off constraints for
                               each mode and corner from sign-off's reference registers
                               and parasitics, read back in OpenSTA (section 1.1),
                               testbench checks of the access window after a core reset
                               and a band-level bench; RTL, outline, pins and ECO
                               patches as in 1.1, base and revision signed off under
                               the release bars
1.3        02f3e9b             1150 grade (core_clk at 869 ps) on one layout of each
                               level and revision, closed at 869 ps and signed off at
                               943 and 869 ps, band port budgets derived from the
                               routed top, hand-off constraints of both grades
                               (sections 1.1 and 2), RTL and testbench as in 1.2,
                               all eight configurations signed off under the
                               release bars
1.3.1      5e9af52             top and both revisions closed again on the band's views
                               held to its port budgets (band 0's col_in 338 ps of
                               its 449 ps budget, sums held to their minimum budget),
                               bundle checks at both corners, grades and modes on
                               the base and the revision, band shift scan budgets
                               from the top's wire, hand-off read-back equal to
                               sign-off at every figure (section 1.1); RTL, band
                               layout, outline, pins and ECO patches as in 1.3, all
                               eight configurations signed off under the release bars
1.4        8b47110             DONE_COUNT counts a LAST = 1 descriptor when its last
                               result beat leaves the result port (RTL change in the
                               base and both revisions); outlines, pins and feed
                               pattern fixed at RTL freeze again (section 1.2), band
                               utilization 44.3% against 46%; a second spare cluster
                               at the register block; CTRL.WEIGHT_HOLD (bit 1) in the
                               revision with the third ECO, the first revision's
                               layout changed in metal only (section 1.3); every
                               level and revision laid out again, SIGNOFF PASS
                               for all ten configurations from a clean clone; not
                               signed off, the band's utilization missed
=========  ==================  ===========================================================
