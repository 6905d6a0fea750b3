.. ----------------------------------------------------------------------------
.. release-5.rst : release 1.3.1, rebuilt, signed off and handed off
.. ----------------------------------------------------------------------------

==========================
Release 1.3.1: release run
==========================

Release 1.3.1 is commit 5e9af52. It keeps release 1.3's RTL, testbench,
outlines, pins, macro placement, grid, band layout, limits and ECO patches.
The top and both revisions are closed again on the band's views held to its
port budgets (`split-1`_), and the bundle sessions read both sides of every
band bundle inside ``make signoff``. ``make signoff SIGNOFF_FLAGS=--release
THREADS=6`` ran on a clean clone of that commit, with an empty build folder
and an empty HOME, and ``make handoff THREADS=6`` followed on the same
databases.

1. Results
==========

Every sign-off run gave SIGNOFF PASS under the release bars, and its
figures lay within 2% of runs/signoff.csv (``record`` passed). The eight
runs and the own scripts of ``make signoff`` took 102 minutes on six
threads::

    SIGNOFF PASS band: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS band_1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS top_1150: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS band-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS band_1150-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS top_1150-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Its databases, GDS, views and netlists equal those of signoff-12 byte for
byte, and its SPEFs do but for the date line. The band's equal release-4's.
``make handoff`` then passed on both folders, with its read-back and the
bundle sessions, in 13 minutes (handoff-14).

The table below gives the main figures (setup at the slow corner and hold
at the fast one, worst over both modes, in ps).

==============  ============  ==========  ==========  =======  =========  ==========
Run             Verdict       Setup (ps)  Hold (ps)   IR drop  Power      ECO cells
==============  ============  ==========  ==========  =======  =========  ==========
band            SIGNOFF PASS  +71.3       +12.2       0.382%   36.0 mW    --
band_1150       SIGNOFF PASS  +31.6       +12.2       0.414%   39.0 mW    --
top             SIGNOFF PASS  +55.9       +15.0       1.877%   231.2 mW   --
top_1150        SIGNOFF PASS  +29.9       +15.0       2.034%   250.5 mW   --
band-eco        SIGNOFF PASS  +71.6       +12.2       0.382%   36.0 mW    76
band_1150-eco   SIGNOFF PASS  +31.2       +12.2       0.414%   39.0 mW    76
top-eco         SIGNOFF PASS  +56.1       +15.0       1.879%   231.3 mW   18
top_1150-eco    SIGNOFF PASS  +30.1       +15.0       2.035%   250.6 mW   18
==============  ============  ==========  ==========  =======  =========  ==========

The drop limits are the band's 0.5% and the top's 2.5% at 943 ps, and 0.55%
and 2.45% at 869 ps. The own scripts of ``make signoff`` and ``make
handoff`` passed on both the base and the revision, as listed below.

=====================================  ==========================================================
Script                                 Result
=====================================  ==========================================================
feed list against the routed top       equal
flat timing, base, 943 ps              func +55.9 / +14.1 ps, shift +721.5 / +14.1 ps
flat timing, base, 869 ps              func +29.9 / +14.1 ps, shift +647.5 / +14.1 ps
flat timing, revision, 943 / 869 ps    func +56.1 / +30.1 ps setup, +14.1 ps hold
bundles, base and revision             every bundle fits at both grades, modes and corners
worst paths, base and revision         written at 869 ps, section 3
floorplan rules, band and top          29 and 40 passed, both variants
utilization, band                      45.9% (base) and 46.0% (revision) in 45.1% to 46.9%
SLVT share, band and top               7.7% and 8.4%, both variants
scan shift, band and top               6 and 37 chains pass, both variants
four-state reset simulation            pass, 297 core and 57 APB edges, both
equivalence of the ECO netlists        EQUIVALENT, both levels
hand-off read-back, base and revision  PASS, all 24 figures of each equal to sign-off
bundles on both hand-off folders       PASS, every bundle fits on both folders
=====================================  ==========================================================

2. Release 1.3.1 against release 1.3
====================================

The table below gives both releases at each grade, release 1.3 from
release-4. Shares are in ps after the band's mean clock, max at the slow
corner against the max budget, min at the fast corner against the min
budget of 0 ps, the worst over the four bands.

====================================  ===============  ===============  ===============  ===============
Figure                                1.3 at 943 ps    1.3.1 at 943 ps  1.3 at 869 ps    1.3.1 at 869 ps
====================================  ===============  ===============  ===============  ===============
setup, band / top                     +71.3 / +38.3    +71.3 / +55.9    +31.6 / +12.3    +31.6 / +29.9
hold, band / top                      +12.2 / +15.0    +12.2 / +15.0    +12.2 / +15.0    +12.2 / +15.0
setup, band-eco / top-eco             +71.6 / +38.4    +71.6 / +56.1    +31.2 / +12.4    +31.2 / +30.1
hold, band-eco / top-eco              +12.2 / +15.0    +12.2 / +15.0    +12.2 / +15.0    +12.2 / +15.0
flat, func setup / hold               +38.3 / +14.1    +55.9 / +14.1    +12.3 / +14.1    +29.9 / +14.1
flat, revision setup / hold           +38.4 / +14.1    +56.1 / +14.1    +12.4 / +14.1    +30.1 / +14.1
col_in max, budget 470 / 449          537.1            338.0            537.1            338.0
col_out max, budget 470 / 421         220.5            223.4            220.5            223.4
ctl max, budget 550 / 553             476.8            378.8            476.8            378.8
core_rst max, budget 600 / 544        508.7            325.7            508.7            325.7
sum max, budget 700 / 604             504.0            329.1            504.0            329.1
scan_in max, budget 650               585.1            492.7            585.1            492.7
scan_out max, budget 518              442.0            421.7            442.0            421.7
scan_in / scan_out max in shift,      5,335.1 /        5,242.7 /        the same         the same
budget 5,350 / 5,210                  5,192.0          5,171.7
min, col_in / col_out / ctl           40.2 / 30.0 /    23.0 / 28.6 /    the same         the same
                                      60.5             32.6
min, core_rst / sum                   62.3 / -17.6     63.3 / +27.1     the same         the same
min, scan_in / scan_out               18.7 / 19.0      24.3 / 62.6      the same         the same
read-back, largest difference,        0.506 / 0.507    <0.001 / <0.001  0.506 / 0.507    <0.001 / <0.001
base / revision
power, band / top (mW)                36.0 / 231.3     36.0 / 231.2     39.0 / 250.6     39.0 / 250.5
static drop, band / top               0.382% / 1.878%  0.382% / 1.877%  0.414% / 2.034%  0.414% / 2.034%
SLVT share, band / top                7.7% / 9.2%      7.7% / 8.4%      same layout      same layout
band utilization                      45.9%            45.9%            same layout      same layout
cells, band synthesized / placed      22,310 / 26,302  22,310 / 26,302  same layout      same layout
cells, top own / placed / all         29,823 / 49,326  29,823 / 48,867  same layout      same layout
                                      / 119,008        / 119,008
hold buffers, band / top              1,575 / 2,068    1,575 / 2,808    same layout      same layout
wire length, band / top (um)          166,849 /        166,849 /        same layout      same layout
                                      463,267          456,052
====================================  ===============  ===============  ===============  ===============

Release 1.3's shares were read with this release's bundle sessions on its
hand-off folder, at 869 ps (split-1). A share does not depend on the period.
The revision's shares lie within 0.6 ps of the base's.

The band is release 1.3's, so its figures are unchanged. The top gained
17.6 ps of setup at both grades, because its placement no longer spends the
band's share on long read-register wires, and lost 459 cells and 7,215 um
of wire. It holds 740 more hold buffers, which keep the sums and the bands'
inputs at their minimum budgets, and its hold figure is unchanged.

3. Worst paths at 869 ps
========================

The five worst setup paths at the slow corner and hold paths at the fast
corner of each level at 869 ps, as ``make worst-paths`` wrote them
(``build/paths.rst``, generated by ``flow/lib/paths.py``), are given below.
The flow's timer reads them on the SPEF that OpenROAD extracted.

=====  =================  ==========  ==============================================  =====================================================  =========================================================
Level  Check              Slack (ps)  Unit                                            Startpoint                                             Endpoint
=====  =================  ==========  ==============================================  =====================================================  =========================================================
band   setup, func, slow  +31.5       port scan_in to PE (1,0) weights (scan)         ``scan_in[4]``                                         ``g_row[1].g_col[0].u_pe.wt_q[20]$_DFF_P_/SI``
band   setup, func, slow  +33.8       port scan_in to command registers (scan)        ``scan_in[2]``                                         ``steps_q[0]$_DFF_P_/SI``
band   setup, func, slow  +37.1       port scan_in to bank control (scan)             ``scan_in[3]``                                         ``u_ctrl.u_roles.read_step_q[5]$_DFF_P_/SI``
band   setup, func, slow  +38.7       PE (1,5) fusion tree                            ``g_row[1].g_col[5].u_pe.u_fusion.int8_q$_DFF_P_/QN``  ``g_row[1].g_col[5].u_pe.u_fusion.product[15]$_DFF_P_/D``
band   setup, func, slow  +40.5       PE (1,3) fusion tree                            ``g_row[1].g_col[3].u_pe.u_fusion.int8_q$_DFF_P_/QN``  ``g_row[1].g_col[3].u_pe.u_fusion.product[13]$_DFF_P_/D``
band   hold, func, fast   +12.2       port col_in_act to PE (0,3) operands            ``col_in_act[112]``                                    ``g_row[0].g_col[3].u_pe.act_q[16]$_DFF_P_/D``
band   hold, func, fast   +13.6       port col_in_act to PE (0,1) operands            ``col_in_act[36]``                                     ``g_row[0].g_col[1].u_pe.act_q[4]$_DFF_P_/D``
band   hold, func, fast   +13.6       port col_in_tile_start to PE (0,1) operands     ``col_in_tile_start[1]``                               ``g_row[0].g_col[1].u_pe.act_start_q$_DFF_P_/D``
band   hold, func, fast   +13.7       port col_in_act to PE (0,1) operands            ``col_in_act[58]``                                     ``g_row[0].g_col[1].u_pe.act_q[26]$_DFF_P_/D``
band   hold, func, fast   +14.1       PE (0,3) weights (scan)                         ``g_row[0].g_col[3].u_pe.shadow_q[23]$_DFFE_PP_/QN``   ``g_row[0].g_col[3].u_pe.shadow_q[21]$_DFFE_PP_/SI``
band   hold, shift, fast  +12.2       port col_in_act to PE (0,3) operands            ``col_in_act[112]``                                    ``g_row[0].g_col[3].u_pe.act_q[16]$_DFF_P_/D``
top    setup, func, slow  +20.1       core reset synchronizer to port op_tready       ``u_core_reset_sync.reset_q$_DFF_PN1_/QN``             ``op_tready``
top    setup, func, slow  +29.8       port op_tdata to ingress                        ``op_tdata[40]``                                       ``u_ingress.entry_data[0][40]$_DFFE_PP_/D``
top    setup, func, slow  +30.6       port op_tdata to ingress                        ``op_tdata[40]``                                       ``u_ingress.entry_data[1][40]$_DFFE_PP_/D``
top    setup, func, slow  +33.0       egress to port res_tdata                        ``u_egress.res_tdata[130]$_DFFE_PP_/QN``               ``res_tdata[130]``
top    setup, func, slow  +33.4       port op_tdata to ingress                        ``op_tdata[160]``                                      ``u_ingress.entry_data[0][160]$_DFFE_PP_/D``
top    hold, func, fast   +15.1       tile planner (scan)                             ``u_tile_planner.port_data[61]$_DFF_P_/QN``            ``u_tile_planner.port_data[55]$_DFF_P_/SI``
top    hold, func, fast   +15.1       ingress (scan)                                  ``u_ingress.entry_data[0][64]$_DFFE_PP_/QN``           ``u_ingress.write_data[47]$_DFF_P_/SI``
top    hold, func, fast   +15.1       unpacker skew column 6 to skew column 7 (scan)  ``u_unpacker.g_skew[6].operand_q[4][20]$_DFF_P_/QN``   ``u_unpacker.g_skew[7].operand_q[5][3]$_DFF_P_/SI``
top    hold, func, fast   +15.1       unpacker skew column 7 to weight bank 0 (scan)  ``u_unpacker.g_skew[7].operand_q[5][6]$_DFF_P_/QN``    ``u_weight_buffer.u_bank_0.rdata[95]$_DFF_P_/SI``
top    hold, func, fast   +15.1       ingress (scan)                                  ``u_ingress.write_data[192]$_DFF_P_/QN``               ``u_ingress.write_data[207]$_DFF_P_/SI``
top    hold, shift, fast  +15.1       tile planner (scan)                             ``u_tile_planner.port_data[61]$_DFF_P_/QN``            ``u_tile_planner.port_data[55]$_DFF_P_/SI``
=====  =================  ==========  ==============================================  =====================================================  =========================================================

The band's are release 1.3's. The top's worst setup end in the flow's list
is op_tready, at +20.1 ps, which sign-off reads at +43.6 ps: the two
sessions take the port's output budget from different reference registers
(``u_ingress.entry_data[0][228]`` in the flow's, ``[1][220]`` in
sign-off's), whose reconvergence credit against the reset synchronizer
differs. Sign-off's worst setup end is op_tdata[40] into the ingress,
+29.9 ps, which the flow's list reads at +29.8 ps. The flow's final report
carries the same pessimism (+20.5 ps). Hold is set by scan hops in the top and by port paths into
the band's PE registers, each repaired to its margin.

4. Bundles
==========

``make bundles-base`` and ``make bundles-revision`` timed the routed build
flat inside ``make signoff``, and ``make bundles`` both hand-off folders,
at both grades and modes. The base's functional sessions at 869 ps read::

    col_in    in  band                          338.0                  449    421    420  fits, 111.0 ps spare
    ctl       in  band                          378.8                  553    389    452  fits, 174.2 ps spare
    sum       out band                          329.1                  604    340    501  fits, 274.9 ps spare
    scan_out  out band                          421.7                  518    432    409  fits, 96.3 ps spare
    sum       out band                  27.1             0  fits

At 943 ps ctl keeps 171.2 ps over its share. The least spare of any bundle
is scan_out's in shift mode, 38.3 ps on the base and 38.1 ps on the
revision. The sessions were seen to fail on release 1.3's top, with its
col_in 88.1 ps over the budget and its sums 17.6 ps under the minimum
(split-1)::

    col_in    in  band                          537.1                  449    548    293  FAILS, -88.1 ps spare
    bundles: FAIL, col_in share 537.1 ps, budget 449 ps

5. Hand-off read-back
=====================

Both folders were read back in OpenSTA at each grade, mode and corner and
compared with the top's sign-off of that grade and with flat timing of the
build. Every figure of both folders equals sign-off's and flat timing's to
0.001 ps. The base read, at 869 ps::

    grade  mode   check  corner         all       top  sign-off     diff       all       top  result
    1150   func   setup  slow        29.942    29.942    29.942   +0.000    29.942    29.942  ok
    1150   func   hold   slow        30.861    30.861    30.861   +0.000    30.861    30.861  ok
    1150   func   hold   typical     21.425    21.425    21.425   +0.000    21.425    21.425  ok
    1150   func   hold   fast        14.120    15.035    15.035   +0.000    14.120    15.035  ok
    timing: PASS, all 24 figures within 0.5 ps of sign-off and flat timing

The revision reads 30.074 ps of setup and 30.989 ps of hold at the slow
corner, each equal to its own sign-off. The full tables are in the
Integration notes, section 1.1. The slow corner's worst hold path is no
longer a band output into the drain. The sums, which release 1.3's top
padded only through the band's clock-to-output, now meet hold with the band
switching 8 ps after its mean clock (+27.1 ps at the fast corner), so their
paths lie above the top's worst at every corner, and the band views' error
on those arcs (`views-1`_) does not reach the figures. Over all paths the
fast corner's hold reads 14.120 ps, from a path inside a band that the
band's own sign-off holds (+12.2 ps).

6. What would be tried next
===========================

The band's views read their output arcs up to 1.2 ps kinder than flat
timing for hold, from the lumped port load (`views-1`_). The read-back
equals sign-off because the top's worst paths no longer cross those arcs,
not because the views are exact. A view characterized against the top's
own wire on each band output, or a top sign-off that times the bands
flat, would close that gap for any top.

The grade's margins are +29.9 ps at the top and +31.6 ps in the band. The
top's limit is the op_tdata window, whose input delay counts from the mean
arrival without reconvergence credit; a tap of its own for the skid
registers would widen it. The band's next limit is the scan inputs'
functional setup check, then the PE fusion trees.

7. Not run or noted
===================

- The typical corner was not part of the bundle sessions, which read the
  slow corner for max and the fast corner for min.
- The flow's own final report reads the top's worst setup 9.4 ps below
  sign-off's (+20.5 against +29.9 ps), on op_tready, as section 3 gives.
- The band's timing views miss the 0.1 ps aim (`views-1`_), and the dense
  tables were not taken into the flow.
- The 200-seed sweep was not run again, and mutants 20 and 100 remain
  survivors, as in release 1.3.

.. _split-1: split-1.rst
.. _views-1: views-1.rst
