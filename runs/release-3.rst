.. ----------------------------------------------------------------------------
.. release-3.rst : release 1.2, rebuilt and signed off from a clean clone
.. ----------------------------------------------------------------------------

=========================
Release 1.2: release run
=========================

Release 1.2 is commit 0bcf7df. It keeps release 1.1's RTL, outlines, pins,
grid, limits and ECO patches. It changes the testbench (the access window
after a final core reset, fixed seeds, a band-level bench), the top's
route-stage hold repair (no padding of ends that meet the margin), and the
hand-off constraints and their read-back. ``make signoff
SIGNOFF_FLAGS=--release THREADS=6`` ran on a clean clone of that commit,
with an empty build folder and an empty HOME, and ``make handoff
THREADS=6`` followed on the same databases.

1. Results
==========

Every sign-off run gave SIGNOFF PASS under the release bars, and its
figures lay within 2% of runs/signoff.csv (``record`` passed: 17, 18, 18
and 19 figures)::

    SIGNOFF PASS band: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS band-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The table below gives the main figures (setup at the slow corner and hold
at the fast one, worst over both modes, in ps).

==========  ============  ==========  ==========  =======  =========  ==========
Run         Verdict       Setup (ps)  Hold (ps)   IR drop  Power      ECO cells
==========  ============  ==========  ==========  =======  =========  ==========
band        SIGNOFF PASS  +52.3       +11.9       0.485%   36.0 mW    --
top         SIGNOFF PASS  +34.8       +8.9        1.878%   231.2 mW   --
band-eco    SIGNOFF PASS  +52.3       +11.9       0.485%   36.0 mW    76
top-eco     SIGNOFF PASS  +34.9       +8.9        1.880%   231.3 mW   18
==========  ============  ==========  ==========  =======  =========  ==========

The own scripts of ``make signoff`` and ``make handoff`` passed on both the
base and the revision, as listed below.

=====================================  ================================================
Script                                 Result
=====================================  ================================================
feed list against the routed top       equal
flat timing, base                      func +34.6 / +8.9 ps, shift +710.4 / +8.9 ps
flat timing, revision                  func +34.7 / +8.9 ps, shift +710.4 / +8.9 ps
worst paths, base and revision         written, section 3
floorplan rules, band and top          29 and 40 passed, both variants
utilization, band                      45.9% in 45.1% to 46.9%, both variants
SLVT share, band and top               9.4% and 7.7%, both variants
scan shift, band and top               6 and 37 chains pass, both variants
four-state reset simulation            pass, 297 core and 57 APB edges, both
equivalence of the ECO netlists        EQUIVALENT, band 60 s, top 4 s
hand-off read-back, base and revision  24 of 24 figures equal to sign-off, section 4
=====================================  ================================================

The sign-off took 2,625 s (44 minutes) on six threads and the hand-off 178
s. Every routed DEF and GDS of both levels and both revisions, the
worst-path lists and the hand-off read-backs equal byte for byte those of
the working build of the same layout sources (signoff-10 and handoff-10 in
the run table). The lock check was N/A, because the clone has no lock
folder beside it. CI passed on another clean clone of the same commit with
an empty HOME (16 passed, 0 failed), alongside this run.

2. Release 1.2 against release 1.1
==================================

The table below sets the figures of this run against release-2 (commit
863abb7). Slack is in ps.

================================  ==============================  ==============================
Figure                            release-2 (1.1)                 release-3 (1.2)
================================  ==============================  ==============================
band setup / hold                 +52.3 / +11.9                   +52.3 / +11.9
top setup / hold                  +16.0 / +13.4                   +34.8 / +8.9
band-eco setup / hold             +52.3 / +11.9                   +52.3 / +11.9
top-eco setup / hold              +16.0 / +13.4                   +34.9 / +8.9
flat func setup / hold            +12.9 / +12.8                   +34.6 / +8.9
flat shift setup / hold           +711.0 / +12.8                  +710.4 / +8.9
flat revision func                +12.8 / +12.7                   +34.7 / +8.9
hand-off against sign-off         up to 6.0 better (setup),       equal to 0.001 at all 24
                                  3.8 worse (hold)                figures
top hold buffers                  3,460                           1,985
band hold buffers                 1,718                           1,718
wire length, band / top           168,996 / 471,647 um            168,996 / 469,954 um
placed cells, band / top          26,359 / 50,504                 26,359 / 49,029
DRC, band / top                   0 (12,038) / 0 (121,645)        0 (12,038) / 0 (121,668)
static drop, band / top           0.485% / 1.88%                  0.485% / 1.878%
mutants killed, band              30 of 30, 18 of 20              30 of 30, 18 of 20 (release);
                                                                  20 of 20 with the band bench
mutants killed, top               28 of 30, 18 of 20              28 of 30, 18 of 20; survivors
                                                                  13 and 98 proved equal
random-run seeds passing          194 of 200 (simulator),         200 of 200 and the 46 seeds
                                  187 of 200 (Verilator)          that failed, both simulators
================================  ==============================  ==============================

DRC counts the deck's judged violations, with the markers of rules that
stock blocks break too in brackets. The random-run seed counts of release
1.2 come from the runs recorded under finding 21 of the design review,
made on the 1.2 testbench before this release run; the release run itself
runs the bench's fixed seeds.

The top gained 18.8 ps of setup and is 8.7 ps above release 1.0's +26.1 ps
(top-10). Its hold at the fast corner fell from +13.4 to +8.9 ps (the flow's
own figure is +10.1 ps), because the route stage now lifts only the ends
that miss the hold margin and pads none that meet it. The band is unchanged.

3. Worst paths
==============

``make worst-paths`` and ``worst-paths-eco`` time each level in one session
per mode and corner, the band alone and the top with the band's timing
views, on the flow's parasitics. The revision's lists hold the same paths
as the base's within 0.2 ps, so the base's are listed below, five per check
and level.

=====  =================  ==========  =========================================  ====================================================  ===========================================================
Level  Check              Slack (ps)  Unit                                       Startpoint                                            Endpoint
=====  =================  ==========  =========================================  ====================================================  ===========================================================
band   setup, func, slow  +43.9       PE (0,7) operands to fusion tree           ``g_row[0].g_col[7].u_pe.int8_q$_DFF_P_/QN``          ``g_row[0].g_col[7].u_pe.u_fusion.group_q[2][6]$_DFF_P_/D``
band   setup, func, slow  +48.8       PE (1,6) operands to fusion tree           ``g_row[1].g_col[6].u_pe.int8_q$_DFF_P_/QN``          ``g_row[1].g_col[6].u_pe.u_fusion.group_q[1][6]$_DFF_P_/D``
band   setup, func, slow  +50.6       PE (0,3) weights to fusion tree            ``g_row[0].g_col[3].u_pe.shadow_q[5]$_DFFE_PP_/QN``   ``g_row[0].g_col[3].u_pe.u_fusion.group_q[1][6]$_DFF_P_/D``
band   setup, func, slow  +52.6       PE (1,1) operands to fusion tree           ``g_row[1].g_col[1].u_pe.int2_q[0]$_DFF_P_/QN``       ``g_row[1].g_col[1].u_pe.u_fusion.group_q[0][5]$_DFF_P_/D``
band   setup, func, slow  +53.7       PE (1,6) operands to fusion tree           ``g_row[1].g_col[6].u_pe.int8_q$_DFF_P_/QN``          ``g_row[1].g_col[6].u_pe.u_fusion.group_q[1][5]$_DFF_P_/D``
band   hold, func, fast   +12.1       port scan_in to bank control (scan)        ``scan_in[5]``                                        ``u_ctrl.u_roles.write_step_q[0]$_DFF_P_/SI``
band   hold, func, fast   +13.8       PE (0,0) weights (scan)                    ``g_row[0].g_col[0].u_pe.active_q[19]$_DFFE_PP_/QN``  ``g_row[0].g_col[0].u_pe.active_q[23]$_DFFE_PP_/SI``
band   hold, func, fast   +14.0       port col_in_act to PE (0,2) operands       ``col_in_act[91]``                                    ``g_row[0].g_col[2].u_pe.act_q[27]$_DFF_P_/D``
band   hold, func, fast   +14.2       port col_in_act to PE (0,2) operands       ``col_in_act[80]``                                    ``g_row[0].g_col[2].u_pe.act_q[16]$_DFF_P_/D``
band   hold, func, fast   +14.3       port col_in_wt to PE (0,2) weights         ``col_in_wt[90]``                                     ``g_row[0].g_col[2].u_pe.wt_q[26]$_DFF_P_/D``
band   hold, shift, fast  +12.1       port scan_in to bank control (scan)        ``scan_in[5]``                                        ``u_ctrl.u_roles.write_step_q[0]$_DFF_P_/SI``
top    setup, func, slow  +40.3       core reset synchronizer to port op_tready  ``u_core_reset_sync.reset_q$_DFF_PN1_/QN``            ``op_tready``
top    setup, func, slow  +41.5       port op_tvalid to ingress                  ``op_tvalid``                                         ``u_ingress.head_last$_DFFE_PP_/D``
top    setup, func, slow  +44.2       port op_tvalid to ingress                  ``op_tvalid``                                         ``u_ingress.head_dest$_DFFE_PP_/D``
top    setup, func, slow  +47.2       port op_tdata to ingress                   ``op_tdata[185]``                                     ``u_ingress.entry_data[0][185]$_DFFE_PP_/D``
top    setup, func, slow  +48.8       port op_tdata to ingress                   ``op_tdata[135]``                                     ``u_ingress.entry_data[0][135]$_DFFE_PP_/D``
top    hold, func, fast   +9.6        port op_tdata to ingress                   ``op_tdata[120]``                                     ``u_ingress.entry_data[1][120]$_DFFE_PP_/D``
top    hold, func, fast   +9.7        port op_tdata to ingress                   ``op_tdata[76]``                                      ``u_ingress.entry_data[0][76]$_DFFE_PP_/D``
top    hold, func, fast   +9.7        port op_tdata to ingress                   ``op_tdata[41]``                                      ``u_ingress.entry_data[0][41]$_DFFE_PP_/D``
top    hold, func, fast   +9.8        port op_tdata to ingress                   ``op_tdata[80]``                                      ``u_ingress.entry_data[1][80]$_DFFE_PP_/D``
top    hold, func, fast   +9.8        port op_tdata to ingress                   ``op_tdata[50]``                                      ``u_ingress.entry_data[1][50]$_DFFE_PP_/D``
top    hold, shift, fast  +9.6        port op_tdata to ingress                   ``op_tdata[120]``                                     ``u_ingress.entry_data[1][120]$_DFFE_PP_/D``
=====  =================  ==========  =========================================  ====================================================  ===========================================================

The band's setup is limited by the PE's path from its precision flags to
the fusion tree, as in releases 1.0 and 1.1, and its hold by the scan link
from scan_in[5] into the bank control and the column ports into row 0. The
top's setup is limited by the core reset synchronizer's path to op_tready
and by op_tvalid into the ingress's head registers, and its hold by the
op_tdata port paths into the ingress's skid registers, whose minimum input
delay of 0 ps still asks for hold buffers on each of them.

Flat timing finds the same worst paths as the top's sign-off: op_tvalid
into u_ingress.head_last for setup (+34.6 ps, 0.25 ps below sign-off) and
the drain's alignment registers for band 2 for hold at the fast corner
(+8.9 ps, u_drain.g_band[2].u_align.data_q[1][31] to data_q[2][31]).

4. Hand-off read-back
=====================

``make handoff`` reads each folder back flat, one session for each mode
and corner, and compares the worst slack with the top's sign-off. In the
working build of the 1.2 layouts (signoff-9), the read-back in the layout
tool's timer gave typical hold 19.068 ps against sign-off's 19.775 ps in
both modes (0.707 ps, over the 0.5 ps bar); the other ten figures lay
within 0.25 ps. The path, op_tdata[167] to u_ingress.entry_data[0][167] at
the typical corner, was traced term by term on the same hand-off files, as
listed below in ps.

======================================  ============  ===========  ==========
Term                                    Layout tool   OpenSTA      Sign-off
======================================  ============  ===========  ==========
reference register clock arrival        277.457       277.349      277.3
data arrival at D                       348.415       348.306      348.3
AO32x1 output slew                      8.24          9.56         9.6
capture clock arrival                   309.768       309.706      309.7
library hold time                       11.579        10.825       10.8
slack                                   19.068        19.775       19.775
======================================  ============  ===========  ==========

Sign-off's report gives four decimals in ns. The slew at the AO32x1
output ahead of the skid register differs by 1.3 ps, and the register's
hold time follows it (0.754 ps). The clock arrivals differ by 0.06 to 0.11
ps, which gives the data 0.05 ps more against the capture edge in the
layout tool's timer. Parasitics and constraints are the same files. The read-back now runs in OpenSTA, the timer that sign-off runs
(``tools/README.rst``), and every figure equals sign-off's to 0.001 ps:

======  =====  =======  ==========  ==========  ==========  ==========
Mode    Check  Corner   Base        Sign-off    Revision    Sign-off
======  =====  =======  ==========  ==========  ==========  ==========
func    setup  slow     34.830      34.830      34.905      34.905
func    hold   slow     28.727      28.727      28.728      28.728
func    setup  typical  106.373     106.373     106.414     106.414
func    hold   typical  19.775      19.775      19.761      19.761
func    setup  fast     143.764     143.764     143.804     143.804
func    hold   fast     8.891       8.891       8.891       8.891
shift   setup  slow     710.432     710.432     710.432     710.432
shift   hold   slow     28.727      28.727      28.728      28.728
shift   setup  typical  790.225     790.225     790.225     790.225
shift   hold   typical  19.775      19.775      19.761      19.761
shift   setup  fast     834.138     834.138     834.138     834.138
shift   hold   fast     8.891       8.891       8.891       8.891
======  =====  =======  ==========  ==========  ==========  ==========

Flat timing (``make flat-timing``) still runs in the layout tool and reads
typical hold at 19.1 ps (19.0 in the revision), 0.7 ps below sign-off,
which the flat figures keep as they are.

5. Top survivors
================

The top's draw leaves four survivors, as in release 1.1. Each was run
through ``tools/mutant_proof.sh``: the mutant RTL synthesized, and proved
against the unchanged RTL by the equivalence checker in its reset mode,
both designs after the power-up reset held for two rising core_clk edges
with the reset pins free afterwards. Only exit 0 is a proof.

=======  ==========================================  ==============  ==============================
Mutant   Run                                         Result          Time
=======  ==========================================  ==============  ==============================
13       ``13-unit``: core reset synchronizer,       EQUIVALENT      63 s
         planner, weight loader and drain
98       ``98-valid-env``: band 0's operand          EQUIVALENT      10 s
         valid is low whenever the band's
         reset register is high
98       ``98-pe``: the mutated PE behind the        EQUIVALENT      5 s
         band's reset register, its valid
         held low while that register is high
15       ``15-unit`` (killed by the bench)           NOT-EQUIVALENT  7 s, self-test of the script
20       ``20`` at the top, SRAMs as boxes           NOT-EQUIVALENT  28 s, at the bank's ce pin
100      ``100`` at the top, ``100-unit``            no answer       7 to 9 minutes each
=======  ==========================================  ==============  ==============================

13 is closed. Its unit takes every input from free ports and shows every
signal that leaves it as a port, so the proof carries over to the top. The
unit copies the weight buffer's read grant in one line in place of the
buffer, whose macro pins would be compared during reset. 98 is closed by
the two proofs together: in the top, band 0's column valid comes straight
from the unpacker, so the first proof gives the second its input rule.
Run on the whole band or the whole top, 98 gave no answer within 16 to 19
minutes.

20 stays open. With the SRAMs as boxes the check fails at pair 1's enable
pin, and with the SRAM model in place the idle reads reach band 0's
operand inputs while their valid is low, which no port or stated register
shows. 100 stays open: a load starts only with ``armed`` or ``load_arm``,
and ``load_arm`` follows a tile issue, which needs weights_ready, set by
the same last read that clears read_request, so read_request is never high
when a load can start. The checker found no relation between the loader's
and planner's registers within its budget, on the unit with each of three
settings of its unset registers (the default, chosen after reset, and
coupled); the last run, on eight threads, also found no run in which the
designs part, and left 205 registers of the RTL unrelated. The run at the top held the reset for one edge
only and was not repeated with two. Neither has a test that kills
it.

6. Failed or unchecked
======================

- Mutants 20 and 100 of the top stay survivors (section 5), within the
  sign-off bars.
- The random-run seed sweep (200 seeds in both simulators) was not run
  again on this release commit; the testbench is that of the sweep.
- Flat timing reads typical hold 0.7 ps below sign-off, from the layout
  tool's timer (section 4).
- The block does not realign on op_tlast after a core reset, the first
  ECO's hold-off starts with the load, and paths through the SRAMs rest on
  typical-only views, as in release 1.1.
- The lock check is N/A in a clone without the lock folder.

7. Next
=======

A minimum input delay on op_tdata from the neighbour's clock-to-output
would remove the hold buffers ahead of the skid registers and return setup
there. A duplicated int8_q per brick group in the PE would lift the band's
worst setup. For mutant 100, a proof on a smaller unit with the planner's
arm register as a stated invariant would be tried next.
