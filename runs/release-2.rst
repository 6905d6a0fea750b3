.. ----------------------------------------------------------------------------
.. release-2.rst : release 1.1, rebuilt and signed off from a clean clone
.. ----------------------------------------------------------------------------

=========================
Release 1.1: release run
=========================

Release 1.1 is commit 863abb7. It changes the band's outline, the top's
outline that follows it, the top's feed list and the top ECO's search, with
the RTL, testbench and ECO patches of release 1.0. ``make signoff
SIGNOFF_FLAGS=--release THREADS=6`` ran on a clean clone of that commit, with
an empty build folder and an empty HOME: both levels were rebuilt from the
RTL to GDS, both ECOs were made on the new databases, and the four sign-off
runs applied the release bars, under which no item may be open and every
figure must lie within 2% of the record that band-signoff-8 to
top-eco-signoff-3 wrote. ``make handoff`` followed on the same databases.

1. Results
==========

Every sign-off run gave SIGNOFF PASS with the release bars, and its figures
lay within 2% of the record (``record`` passed: 17, 18, 18 and 19 figures),
as listed below (setup at the slow corner and hold at the fast one, worst
over both modes, in ps)::

    SIGNOFF PASS band: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS band-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

==========  ============  ==========  ==========  =======  =========  ==========
Run         Verdict       Setup (ps)  Hold (ps)   IR drop  Power      ECO cells
==========  ============  ==========  ==========  =======  =========  ==========
band        SIGNOFF PASS  +52.3       +11.9       0.485%   36.0 mW    --
top         SIGNOFF PASS  +16.0       +13.4       1.88%    231.3 mW   --
band-eco    SIGNOFF PASS  +52.3       +11.9       0.485%   36.0 mW    76
top-eco     SIGNOFF PASS  +16.0       +13.4       1.88%    231.5 mW   18
==========  ============  ==========  ==========  =======  =========  ==========

The own scripts of ``make signoff`` passed on both the base and the
revision, as listed below.

=====================================  ==========================================
Script                                 Result
=====================================  ==========================================
feed list against the routed top       equal
flat timing, base                      func +12.9 / +12.8 ps, shift +711.0 / +12.8 ps
flat timing, revision                  func +12.8 / +12.7 ps, shift +711.0 / +12.7 ps
worst paths, base and revision         written, section 3
floorplan rules, band and top          29 and 40 passed, both variants
utilization, band                      45.9% in 45.1% to 46.9%, both variants
SLVT share, band and top               9.4% and 7.4%, both variants
scan shift, band and top               6 and 37 chains pass, both variants
four-state reset simulation            pass, 297 core and 57 APB edges, both
equivalence of the ECO netlists        EQUIVALENT, band 89 s, top 8 s
=====================================  ==========================================

The whole run took 80 minutes on six threads. Every routed database and GDS
of both levels and both revisions, the worst-path reports and the hand-off
read-backs equal those of the working build (runs band-signoff-8 to
top-eco-signoff-3) byte for byte. The lock check was N/A, because the clone
has no shared lock folder beside it; ``signoff lock`` passes in the working
tree. CI passed on another clean clone of the same commit with an empty
HOME (16 passed, 0 failed, 26 minutes), alongside the first 26 minutes of
this run.

2. Release 1.1 against release 1.0
==================================

The table below sets the figures of this run against release-1 (commit
fb20300). Slack is sign-off's worst over the corners, setup at the slow
corner and hold at the fast one, in ps. Overflow is the router's at the
first global route, and DRC counts the deck's violations, with the markers of
rules that stock blocks break too in brackets.

==============================  =========================  =========================
Figure                          release-1 (1.0)            release-2 (1.1)
==============================  =========================  =========================
band die                        144.504 x 73.44 um,        144.234 x 71.28 um,
                                10,612.4 um2               10,281.0 um2 (-3.1%)
top die                         168.642 x 422.55 um,       166.374 x 413.91 um,
                                71,259.7 um2               68,863.9 um2 (-3.4%)
band utilization                44.3%                      45.9%
band setup / hold               +44.5 / +12.9              +52.3 / +11.9
top setup / hold                +26.1 / +11.8              +16.0 / +13.4
band-eco setup / hold           +44.5 / +13.4              +52.3 / +11.9
top-eco setup / hold            +26.1 / +11.8              +16.0 / +13.4
flat func setup / hold          +37.3 / +12.0              +12.9 / +12.8
flat shift setup / hold         +689.0 / +12.0             +711.0 / +12.8
flat revision func              +37.3 / +12.0              +12.8 / +12.7
overflow, band / top            0 / 0                      0 / 0
DRC, band / top                 0 (11,778) / 0 (131,012)   0 (12,038) / 0 (121,645)
static drop, band / top         0.48% / 1.79%              0.485% / 1.88%
power, band / top               36.0 / 231.2 mW            36.0 / 231.3 mW
wire length, band / top         164,546 / 454,988 um       168,996 / 471,647 um
placed cells, band / top        26,565 / 49,377            26,359 / 50,504
cell area, band / top           3,853.7 / 6,908.8 um2      3,843.4 / 7,040.9 um2
synthesized cells, band / top   22,102 / 29,911            22,102 / 29,542
ECO cells, band / top           76 / 17                    76 / 18
hand-off setup, base / rev.     +33.1 / +30.5              +22.0 / +22.1
hand-off hold, base / rev.      +12.1 / +12.1              +9.6 / +9.1
==============================  =========================  =========================

The band lost 3.1% of its die and gained 7.8 ps of setup. Its utilization
rose to 45.9%, inside the window of 45.1% to 46.9% derived from the measured
growth, and its drop stayed under its 0.5% share (band-7). The top lost 3.4%
of its die and 10.1 ps of setup. Its worst paths are the same op_tdata port
paths as in release 1.0, and the loss comes with its new synthesis and
placement: the top was synthesized again on the new band's timing view
(369 cells fewer), and hold repair placed 3,460 buffers against 2,651 in
release 1.0, spread over the drain, egress, ingress and APB registers, which
also lengthened the wires by 3.7%. That increase was not traced further.
Flat timing lost 24.4 ps, because its worst setup path is now the core
reset synchronizer to op_tready, whose output budget counts from a band
register (section 3.3).

3. Worst paths
==============

``make worst-paths`` and ``worst-paths-eco`` time each level in one session
per mode and corner, the band alone and the top with the band's timing
views, on the flow's parasitics. The revision's lists hold the same paths
as the base's within 0.2 ps, so the base's are listed.

3.1 Band
--------

The band's worst paths are listed below.

=====  =================  ==========  ====================================  ====================================================  ===========================================================
Level  Check              Slack (ps)  Unit                                  Startpoint                                            Endpoint
=====  =================  ==========  ====================================  ====================================================  ===========================================================
band   setup, func, slow  +43.9       PE (0,7) operands to fusion tree      ``g_row[0].g_col[7].u_pe.int8_q$_DFF_P_/QN``          ``g_row[0].g_col[7].u_pe.u_fusion.group_q[2][6]$_DFF_P_/D``
band   setup, func, slow  +48.8       PE (1,6) operands to fusion tree      ``g_row[1].g_col[6].u_pe.int8_q$_DFF_P_/QN``          ``g_row[1].g_col[6].u_pe.u_fusion.group_q[1][6]$_DFF_P_/D``
band   setup, func, slow  +50.6       PE (0,3) weights to fusion tree       ``g_row[0].g_col[3].u_pe.shadow_q[5]$_DFFE_PP_/QN``   ``g_row[0].g_col[3].u_pe.u_fusion.group_q[1][6]$_DFF_P_/D``
band   setup, func, slow  +52.6       PE (1,1) operands to fusion tree      ``g_row[1].g_col[1].u_pe.int2_q[0]$_DFF_P_/QN``       ``g_row[1].g_col[1].u_pe.u_fusion.group_q[0][5]$_DFF_P_/D``
band   setup, func, slow  +53.7       PE (1,6) operands to fusion tree      ``g_row[1].g_col[6].u_pe.int8_q$_DFF_P_/QN``          ``g_row[1].g_col[6].u_pe.u_fusion.group_q[1][5]$_DFF_P_/D``
band   hold, func, fast   +12.1       port scan_in to bank control (scan)   ``scan_in[5]``                                        ``u_ctrl.u_roles.write_step_q[0]$_DFF_P_/SI``
band   hold, func, fast   +13.8       PE (0,0) weights (scan)               ``g_row[0].g_col[0].u_pe.active_q[19]$_DFFE_PP_/QN``  ``g_row[0].g_col[0].u_pe.active_q[23]$_DFFE_PP_/SI``
band   hold, func, fast   +14.0       port col_in_act to PE (0,2) operands  ``col_in_act[91]``                                    ``g_row[0].g_col[2].u_pe.act_q[27]$_DFF_P_/D``
band   hold, func, fast   +14.2       port col_in_act to PE (0,2) operands  ``col_in_act[80]``                                    ``g_row[0].g_col[2].u_pe.act_q[16]$_DFF_P_/D``
band   hold, func, fast   +14.3       port col_in_wt to PE (0,2) weights    ``col_in_wt[90]``                                     ``g_row[0].g_col[2].u_pe.wt_q[26]$_DFF_P_/D``
band   hold, shift, fast  +12.1       port scan_in to bank control (scan)   ``scan_in[5]``                                        ``u_ctrl.u_roles.write_step_q[0]$_DFF_P_/SI``
=====  =================  ==========  ====================================  ====================================================  ===========================================================

Setup is still limited by the PE's path from its precision flags to the
fusion tree, as in release 1.0: int8_q or an int2_q bit drives 16 to 23 loads
into a chain of full adders. These paths gained 6.6 ps over release 1.0's
with the same logic, which was not traced further. Duplicating int8_q per brick group, or a stronger driver there, would be
tried next. Hold is limited by the scan link from scan_in[5] into the bank
control and by the column ports into row 0, which meet the 10 ps margin with
2 ps to spare.

3.2 Top
-------

The top's worst paths are listed below, with the bands as their timing
views.

=====  =================  ==========  ====================================  ====================================================  ===========================================================
Level  Check              Slack (ps)  Unit                                  Startpoint                                            Endpoint
=====  =================  ==========  ====================================  ====================================================  ===========================================================
top    setup, func, slow  +22.0       port op_tdata to ingress              ``op_tdata[144]``                                     ``u_ingress.entry_data[0][144]$_DFFE_PP_/D``
top    setup, func, slow  +22.8       port op_tdata to ingress              ``op_tdata[71]``                                      ``u_ingress.entry_data[0][71]$_DFFE_PP_/D``
top    setup, func, slow  +22.9       APB registers                         ``u_apb_regs.cycles_int2[3]$_SDFFE_PP0P_/QN``         ``u_apb_regs.cycles_int2[31]$_SDFFE_PP0P_/D``
top    setup, func, slow  +23.0       port op_tdata to ingress              ``op_tdata[142]``                                     ``u_ingress.entry_data[1][142]$_DFFE_PP_/D``
top    setup, func, slow  +23.0       port op_tdata to ingress              ``op_tdata[66]``                                      ``u_ingress.entry_data[1][66]$_DFFE_PP_/D``
top    hold, func, fast   +12.1       port desc_data to tile planner        ``desc_data[84]``                                     ``u_tile_planner.port_data[84]$_DFF_P_/D``
top    hold, func, fast   +12.5       port desc_data to tile planner        ``desc_data[60]``                                     ``u_tile_planner.port_data[60]$_DFF_P_/D``
top    hold, func, fast   +12.5       port desc_data to tile planner        ``desc_data[101]``                                    ``u_tile_planner.port_data[101]$_DFF_P_/D``
top    hold, func, fast   +12.7       port desc_data to tile planner        ``desc_data[95]``                                     ``u_tile_planner.port_data[95]$_DFF_P_/D``
top    hold, func, fast   +12.8       port desc_data to tile planner        ``desc_data[47]``                                     ``u_tile_planner.port_data[47]$_DFF_P_/D``
top    hold, shift, fast  +12.1       port desc_data to tile planner        ``desc_data[84]``                                     ``u_tile_planner.port_data[84]$_DFF_P_/D``
=====  =================  ==========  ====================================  ====================================================  ===========================================================

Setup is limited by the operand ingress's input ports, whose minimum input
delay of 0 ps makes hold repair put three or four buffers (about 130 ps) on
each op_tdata path ahead of the skid register, as in release 1.0. The
reset synchronizer's path to op_tready, first in release 1.0's revision,
now keeps more than 23 ps at this level. Hold is limited by the desc_data
port paths into the tile planner's port register. A realistic minimum input
delay from the neighbour's clock-to-output would let the op_tdata buffers go.

3.3 Flat
--------

Flat timing's worst setup path (+12.9 ps) is the core reset synchronizer's
output stage to op_tready. Flat timing's constraints pick the output budget's
reference register among the registers of both levels, here a PE register of
u_band_2 whose clock runs through the band clock delay chain and the band's
own tree, so the launch and the reference share only the core_clk port and
get no reconvergence credit. The top's own worst-path session picks a top
register and reads this path above +23 ps. Picking the flat reference among the top's own
registers, or the synchronizer's output stage beside the ingress, would be
tried next.

4. Hand-off read-back
=====================

``make handoff`` wrote both folders in 3 minutes and read each back in a
fresh timer session for each mode and corner, from its own netlists,
parasitics and constraints and the kit's Liberty (timing.rpt):

========  =====  =====  ======  ========  ========  =====
Variant   Mode   Check  Corner  Hand-off  Sign-off  Flat
========  =====  =====  ======  ========  ========  =====
base      func   setup  slow    +22.0     +16.0     +12.9
base      func   hold   fast    +9.6      +13.4     +12.8
base      shift  setup  slow    +711.0    +713.3    +711.0
base      shift  hold   fast    +9.6      +13.4     +12.8
revision  func   setup  slow    +22.1     +16.0     +12.8
revision  func   hold   fast    +9.1      +13.4     +12.7
revision  shift  setup  slow    +711.0    +713.3    +711.0
revision  shift  hold   fast    +9.1      +13.4     +12.7
========  =====  =====  ======  ========  ========  =====

The difference to sign-off was traced on this layout. The read-back's and
sign-off's worst setup path is the same (op_tdata[144] into
u_ingress.entry_data[0][144]), and on that path, and on the hold path from
desc_data[84], the slack difference splits as below (ps; positive means that
the hand-off reads more slack).

==================================  =====  =====
Term                                Setup  Hold
==================================  =====  =====
reference register clock arrival    +14.7  -13.8
data path                           -0.4   +0.1
capture clock arrival               -8.8   +9.4
library setup or hold time          +0.5   -0.1
total                               +6.0   -4.2
==================================  =====  =====

External delay, uncertainty and reconvergence pessimism (none on a port
path) are equal. The hand-off's constraints count every core_clk port delay
from u_egress.entry_data[3][128], picked at the slow corner on the flow's
extraction, while sign-off picks u_ingress.entry_data[1][134] at the slow
corner and u_ingress.entry_data[1][12] at the fast one on its own. On
sign-off's extraction the hand-off's register lies 3.9 ps before the mean
arrival at the slow corner and 5.5 ps before it at the fast one. Copies of
the folder were read back with each cause removed:

======================  ========================  ===========  ==========
Parasitics              Reference registers       Setup, slow  Hold, fast
======================  ========================  ===========  ==========
flow's (as handed off)  hand-off's                22.0         9.6
sign-off's              hand-off's                19.2         8.2
flow's                  sign-off's                17.0         13.8
sign-off's              sign-off's                16.0         13.4
======================  ========================  ===========  ==========

The reference register gives 3.2 ps of setup and takes 5.7 ps of hold, and
the extraction, whose clock trunk net clknet_1_0_0_core_clk carries 31.8 fF
against sign-off's 37.4, gives 2.8 ps of setup and 1.4 ps of hold. With
both of sign-off's, the read-back equals sign-off. The bands read flat or
as their timing views gave the same arrivals within 0.01 ps. These copies
were scratch sessions of the project's own read-back script, outside the
repository. Writing the hand-off constraints with a reference register
picked at each corner would be tried next.

5. Failed or unchecked
======================

- top-eco-4 stopped because the resynthesized top has no net for blocked;
  the script now takes the stalled net (``eco-2.rst``). top-eco-5, an
  earlier form of that script, was not proved, since it was changed first.
- Each outline was tried once (band-7, top-9). Both routed with no overflow
  and met their targets, so no other outline was laid out.
- The congestion maps count route guides over the tracks that the straps
  leave, without the macros' obstructions. They are an estimate beside the
  router's own overflow, which was zero.
- The top's extra hold buffers and its 3.7% longer wires were not traced
  (section 2).
- Six mutants survive the bench within the bars, four of the top's draw and
  two of the band's (README, Status). A bench run for the band's two needs
  the testbench, which is locked for this release.
- The bench's random run fails at about 3% to 6% of its seeds, not at seed
  1, which sign-off runs, because it reads DONE_COUNT inside the specified
  window of core-side errors after its last core reset (README, Status).
- The band-eco rtl check compares one of 15,187 points over 20,000 random
  cycles rather than by proof (two in release 1.0); the changed netlists are
  proved equal to the revised RTL by ``make equiv-eco``.
