.. ----------------------------------------------------------------------------
.. release-4.rst : release 1.3, rebuilt and signed off at both grades
.. ----------------------------------------------------------------------------

=========================
Release 1.3: release run
=========================

Release 1.3 is commit 02f3e9b. It keeps release 1.2's RTL, testbench,
outlines, pins, macro placement, grid, limits of the 1060 grade and ECO
patches. It adds the 1150 speed grade: one layout of each level and revision,
synthesized and closed at 869 ps, signed off at 943 and 869 ps. ``make
signoff SIGNOFF_FLAGS=--release THREADS=6`` ran on a clean clone of that
commit, with an empty build folder and an empty HOME, and ``make handoff
THREADS=6`` followed on the same databases.

1. Results
==========

Every sign-off run gave SIGNOFF PASS under the release bars, and its
figures lay within 2% of runs/signoff.csv (``record`` passed). The eight
runs and the own scripts of ``make signoff`` took 89 minutes on six
threads::

    SIGNOFF PASS band: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS band_1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS top_1150: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS band-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS band_1150-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS top_1150-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Its databases, GDS, views and netlists equal those of signoff-11 byte for
byte, and its SPEFs do but for the date line. ``make handoff`` then failed
its read-back at the slow corner's hold (section 4).

The table below gives the main figures (setup at the slow corner and hold
at the fast one, worst over both modes, in ps).

==============  ============  ==========  ==========  =======  =========  ==========
Run             Verdict       Setup (ps)  Hold (ps)   IR drop  Power      ECO cells
==============  ============  ==========  ==========  =======  =========  ==========
band            SIGNOFF PASS  +71.3       +12.2       0.382%   36.0 mW    --
band_1150       SIGNOFF PASS  +31.6       +12.2       0.414%   39.0 mW    --
top             SIGNOFF PASS  +38.3       +15.0       1.878%   231.3 mW   --
top_1150        SIGNOFF PASS  +12.3       +15.0       2.034%   250.6 mW   --
band-eco        SIGNOFF PASS  +71.6       +12.2       0.382%   36.0 mW    76
band_1150-eco   SIGNOFF PASS  +31.2       +12.2       0.414%   39.0 mW    76
top-eco         SIGNOFF PASS  +38.4       +15.0       1.879%   231.5 mW   18
top_1150-eco    SIGNOFF PASS  +12.4       +15.0       2.035%   250.8 mW   18
==============  ============  ==========  ==========  =======  =========  ==========

The drop limits are the band's 0.5% and the top's 2.5% at 943 ps, and 0.55%
and 2.45% at 869 ps. The top's analysis takes the bands' power from the
band's own run at the same grade (36.0 and 39.0 mW a band).

The own scripts of ``make signoff`` and ``make handoff`` passed on both the
base and the revision, as listed below.

=====================================  ==========================================================
Script                                 Result
=====================================  ==========================================================
feed list against the routed top       equal
flat timing, base, 943 ps              func +38.3 / +14.1 ps, shift +760.4 / +14.1 ps
flat timing, base, 869 ps              func +12.3 / +14.1 ps, shift +686.4 / +14.1 ps
flat timing, revision, 943 / 869 ps    func +38.4 / +12.4 ps setup, +14.1 ps hold
worst paths, base and revision         written at 869 ps, section 3
floorplan rules, band and top          29 and 40 passed, both variants
utilization, band                      45.9% (base) and 46.0% (revision) in 45.1% to 46.9%
SLVT share, band and top               7.7% and 9.2%, both variants
scan shift, band and top               6 and 37 chains pass, both variants
four-state reset simulation            pass, 297 core and 57 APB edges, both
equivalence of the ECO netlists        EQUIVALENT, both levels
hand-off read-back, base and revision  FAIL, 20 of 24 figures each within 0.5 ps, section 4
band budgets against the routed top    FAIL: band 0's col_in, section 4
=====================================  ==========================================================

Flat timing reads the functional hold at the fast corner 0.9 ps below the
top's sign-off (14.1 against 15.0 ps), because it also times the bands'
own paths, and over the top's paths alone it equals sign-off at every
grade, mode and corner.

2. Release 1.3 against release 1.2
==================================

Release 1.2's layouts were closed at 943 ps. Timed at 869 ps, its top read
+8.8 ps of setup and its revision -4.6 ps (``--only timing`` on the layouts
of release-3 with the grade's configurations), and its band about -21.7 ps
inside the band (the flat reading of its fusion tree paths at 869 ps, which
the band's 52.3 ps at 943 ps less 74 ps also gives). The table below gives
both releases at each grade.

==================================  ================  ================  ================
Figure                              1.2 at 943 ps     1.3 at 943 ps     1.3 at 869 ps
==================================  ================  ================  ================
setup, band / top                   +52.3 / +34.8     +71.3 / +38.3     +31.6 / +12.3
hold, band / top                    +11.9 / +8.9      +12.2 / +15.0     +12.2 / +15.0
setup, band-eco / top-eco           +52.3 / +34.9     +71.6 / +38.4     +31.2 / +12.4
hold, band-eco / top-eco            +11.9 / +8.9      +12.2 / +15.0     +12.2 / +15.0
flat, func setup / hold             +34.6 / +8.9      +38.3 / +14.1     +12.3 / +14.1
flat, shift setup / hold            +710.4 / +8.9     +760.4 / +14.1    +686.4 / +14.1
power, band / top (mW)              36.0 / 231.2      36.0 / 231.3      39.0 / 250.6
static drop, band / top             0.485% / 1.878%   0.382% / 1.878%   0.414% / 2.034%
SLVT share, band / top              9.4% / 7.7%       7.7% / 9.2%       same layout
band utilization                    45.9%             45.9%             same layout
cells, band synthesized / placed    22,102 / 26,359   22,310 / 26,302   same layout
cells, top own / placed / all       29,542 / 49,029   29,823 / 49,326   same layout
                                    / 117,887         / 119,008
hold buffers, band / top            1,718 / 1,985     1,575 / 2,068     same layout
wire length, band / top (um)        168,996 /         166,849 /         same layout
                                    469,954           463,267
==================================  ================  ================  ================

Synthesis and every repair at 869 ps left the band's area within 2 um2 of
release 1.2's (3,845.0 against 3,843.4 um2) and its SLVT share lower, so the
closure came from synthesis and repair aimed at 869 ps, not from threshold
swaps. The band's drop at 943 ps fell to 0.382% with the same power. The top
holds 83 more hold buffers than release 1.2.

3. Worst paths at 869 ps
========================

The five worst setup paths at the slow corner and hold paths at the fast
corner of each level at 869 ps, as ``make worst-paths`` wrote them
(``build/paths.rst``, generated by ``flow/lib/paths.py``), are given below.
The flow's timer reads them on the SPEF that OpenROAD extracted, and the
worst figures equal sign-off's within 0.1 ps.

=====  =================  ==========  ===========================================  ======================================================  =========================================================
Level  Check              Slack (ps)  Unit                                         Startpoint                                              Endpoint
=====  =================  ==========  ===========================================  ======================================================  =========================================================
band   setup, func, slow  +31.5       port scan_in to PE (1,0) weights (scan)      ``scan_in[4]``                                          ``g_row[1].g_col[0].u_pe.wt_q[20]$_DFF_P_/SI``
band   setup, func, slow  +33.8       port scan_in to command registers (scan)     ``scan_in[2]``                                          ``steps_q[0]$_DFF_P_/SI``
band   setup, func, slow  +37.1       port scan_in to bank control (scan)          ``scan_in[3]``                                          ``u_ctrl.u_roles.read_step_q[5]$_DFF_P_/SI``
band   setup, func, slow  +38.7       PE (1,5) fusion tree                         ``g_row[1].g_col[5].u_pe.u_fusion.int8_q$_DFF_P_/QN``   ``g_row[1].g_col[5].u_pe.u_fusion.product[15]$_DFF_P_/D``
band   setup, func, slow  +40.5       PE (1,3) fusion tree                         ``g_row[1].g_col[3].u_pe.u_fusion.int8_q$_DFF_P_/QN``   ``g_row[1].g_col[3].u_pe.u_fusion.product[13]$_DFF_P_/D``
band   hold, func, fast   +12.2       port col_in_act to PE (0,3) operands         ``col_in_act[112]``                                     ``g_row[0].g_col[3].u_pe.act_q[16]$_DFF_P_/D``
band   hold, func, fast   +13.6       port col_in_act to PE (0,1) operands         ``col_in_act[36]``                                      ``g_row[0].g_col[1].u_pe.act_q[4]$_DFF_P_/D``
band   hold, func, fast   +13.6       port col_in_tile_start to PE (0,1) operands  ``col_in_tile_start[1]``                                ``g_row[0].g_col[1].u_pe.act_start_q$_DFF_P_/D``
band   hold, func, fast   +13.7       port col_in_act to PE (0,1) operands         ``col_in_act[58]``                                      ``g_row[0].g_col[1].u_pe.act_q[26]$_DFF_P_/D``
band   hold, func, fast   +14.1       PE (0,3) weights (scan)                      ``g_row[0].g_col[3].u_pe.shadow_q[23]$_DFFE_PP_/QN``    ``g_row[0].g_col[3].u_pe.shadow_q[21]$_DFFE_PP_/SI``
band   hold, shift, fast  +12.2       port col_in_act to PE (0,3) operands         ``col_in_act[112]``                                     ``g_row[0].g_col[3].u_pe.act_q[16]$_DFF_P_/D``
top    setup, func, slow  +12.2       port op_tvalid to ingress                    ``op_tvalid``                                           ``u_ingress.head_last$_DFFE_PP_/D``
top    setup, func, slow  +12.6       core reset synchronizer to port op_tready    ``u_core_reset_sync.reset_q$_DFF_PN1_/QN``              ``op_tready``
top    setup, func, slow  +13.3       port op_tdata to ingress                     ``op_tdata[161]``                                       ``u_ingress.entry_data[0][161]$_DFFE_PP_/D``
top    setup, func, slow  +14.0       port op_tdata to ingress                     ``op_tdata[120]``                                       ``u_ingress.entry_data[0][120]$_DFFE_PP_/D``
top    setup, func, slow  +14.4       port op_tdata to ingress                     ``op_tdata[141]``                                       ``u_ingress.entry_data[0][141]$_DFFE_PP_/D``
top    hold, func, fast   +15.0       ingress (scan)                               ``u_ingress.entry_data[1][234]$_DFFE_PP_/QN``           ``u_ingress.entry_data[1][236]$_DFFE_PP_/SI``
top    hold, func, fast   +15.1       ingress (scan)                               ``u_ingress.entry_data[0][84]$_DFFE_PP_/QN``            ``u_ingress.entry_data[0][102]$_DFFE_PP_/SI``
top    hold, func, fast   +15.1       drain alignment of band 1 to egress (scan)   ``u_drain.g_band[1].u_align.data_q[4][46]$_DFF_P_/QN``  ``u_egress.entry_data[15][70]$_DFFE_PP_/SI``
top    hold, func, fast   +15.1       egress (scan)                                ``u_egress.res_tdata[124]$_DFFE_PP_/QN``                ``u_egress.entry_data[2][111]$_DFFE_PP_/SI``
top    hold, func, fast   +15.1       drain alignment of band 3 (scan)             ``u_drain.g_band[3].u_align.data_q[0][23]$_DFF_P_/QN``  ``u_drain.g_band[3].u_align.data_q[0][31]$_DFF_P_/SI``
top    hold, shift, fast  +15.0       ingress (scan)                               ``u_ingress.entry_data[1][234]$_DFFE_PP_/QN``           ``u_ingress.entry_data[1][236]$_DFFE_PP_/SI``
=====  =================  ==========  ===========================================  ======================================================  =========================================================

The band's worst setup ends are scan inputs in functional mode, whose 650 ps
budget leaves the band 191 ps, then the PE fusion trees (+38.7 ps), where
release 1.2 failed the grade. The top's are the op_tvalid and op_tdata ports
into the ingress and the reset synchronizer to op_tready. Hold is set by
port paths into the band's PE registers and by scan hops in the top, each
repaired to its margin.

4. Hand-off read-back
=====================

The base folder was read back in OpenSTA at each grade, mode and corner
and compared with the top's sign-off of that grade. Every setup figure and
every hold figure at the typical and fast corners equal sign-off's to
0.001 ps. The slow corner's hold misses the 0.5 ps rule::

    grade  mode   check  corner         all       top  sign-off     diff       all       top  result
    1060   func   hold   slow        34.983    34.983    35.489   -0.506    34.983    34.983  MISS SIGN-OFF
    1150   func   hold   slow        34.983    34.983    35.489   -0.506    34.983    34.983  MISS SIGN-OFF
    timing: FAIL, 4 of 24 figures differ from sign-off or flat timing by more than 0.5 ps

The shift mode misses alike. The revision reads 34.991 against 35.498 ps (0.507 ps) at the same four figures, and equals sign-off to 0.001 ps elsewhere. The full tables are in the
Integration notes, section 1.1.

The path is band 1's sum_data[17] register into the drain's alignment
register for band 1. Sign-off times it with the band's slow timing view:
the band's clock pin at 188.0 ps and the view's clock-to-output arc of
226.4 ps put the data at the drain at 422.9 ps. The flat session times the
band's routed netlist on the band's own parasitics and puts it there at
422.3 ps, and the capture side agrees to 0.1 ps. The view's arc is
interpolated from the band's tables, and the release 1.2 layouts read equal
on their own worst hold path. Flat timing (``make flat-timing``) reads the
same 34.983 ps and passes, since it reads no kinder than sign-off.

The check is left as it is: the integrator times the folder flat and sees
the lower figure, 34.98 ps of hold against the 8 ps uncertainty.

The band budgets were measured again on the base folder
(``flow/lib/bundles.tcl``, run by hand as section 7 says). Every bundle
fits at both grades but col_in, which fails::

    bundle    dir band     I|O      W   band |  now  b869  s869 |  now  b943  s943
    col_in    in  band    537.1  397.2  248.1 |  449   548   293 |  470   548   367  now869 short of I|O by 88.1; now943 short of I|O by 67.1
    Error: bundles.tcl, 331 bundles: budgets under the routed top's share: col_in at 869 ps, col_in at 943 ps

On release 1.3's top, band 0's col_in pins are reached from the top's skew
and load registers 537 ps after the band's mean clock arrival, against
439 ps on release 1.2's top, from which the budgets were derived. The
paths still meet, since the band uses 248 ps of its side and the top's
sign-off and flat timing time them whole (+12.3 ps at 869 ps), but the
split no longer covers the top's share. col_in would need 548 ps at both
grades, leaving the band 293 ps at 869 ps, and the band would be signed off
again on it. That is left open for the next release.

5. Mutant proofs after the move
===============================

The proofs' patches and wrappers moved from ``tools/mutants/`` to
``tests/mutants/``, and each proof that release-3 records was run again once
with ``tools/mutant_proof.sh`` (4 threads, GRADE=1060 for synthesis). Each
gave release-3's verdict and exit code, as the table below lists.

==============  =========================================  ====  ===================================  =======
Proof           Settings                                   Exit  Verdict                              Seconds
==============  =========================================  ====  ===================================  =======
13-unit         default                                    0     EQUIVALENT                           35
98-valid-env    default                                    0     EQUIVALENT                           7
98-pe           default                                    0     EQUIVALENT                           3
15-unit         default (self-test, a killed mutant)       1     NOT-EQUIVALENT at weight_read_addr   4
20              default                                    1     NOT-EQUIVALENT at the bank's ce pin  15
100             budget 600 s                               2     no answer, budget spent at 442 s     447
100             one-edge reset, budget 1200 s              2     no answer                            357
100-unit        default                                    2     no answer                            352
98-env          one-edge reset, budget 1200 s              2     no answer, budget spent              1,060
98-top-env      default                                    2     no answer                            661
==============  =========================================  ====  ===================================  =======

The checker's list of differing points is not repeatable between runs on
the same inputs (20 listed 2 points before and 1,722 now, led by
apb_prdata), while the verdict and the first differing output are. The two
runs of 100-unit with hand-edited unset-register settings were not
repeated, since the script does not make them.

6. What would be tried next
===========================

The hand-off's slow-corner hold would equal sign-off once the band's slow
view carries its clock-to-output arcs at the loads that the top gives its
sum\_ pins, or once the top's sign-off times the bands flat; either is a
change to the views or to the configuration, made and signed off again.

The grade's margins are +12.3 ps at the top and +31.6 ps in the band. The
top's limit is the op_tdata window: the ports' input delay counts from the
mean arrival without reconvergence credit, so the skid registers' early
clock at the slow corner costs setup and their late clock at the fast
corner costs hold. Clocking the skid registers by a tap of their own, set
between the two, would widen the window; the ingress could also take its
ports into a first register nearer the south pins. The band's next limit
is the scan inputs' functional setup check, which a false path on the scan
data ports with scan_en held low would remove, with a proof that the
enable is held. A faster grade would then meet the PE fusion trees, which
an RTL change that registers each PE's precision flags beside its tree
would shorten.

7. Not run or noted
===================

- ``make handoff`` in the working build (handoff-11) ran with make's ``-o``
  on the routed databases and views, because a refactor of the flow's hold
  options after signoff-11 changed a stage input. The refactor was shown
  neutral by a rebuild at six threads whose DEFs equalled signoff-11's.
- After the base folder failed, the revision's hand-off and the bundles
  session were run by hand in the release clone (``make -k
  handoff-revision`` and the ``bundles`` rule's command), since make stops
  at the first failed folder and the bundles rule needs the base manifest,
  which the failed rule does not write.
- The 200-seed sweep of the random run was not repeated at this commit.
  The testbench is the released one.
