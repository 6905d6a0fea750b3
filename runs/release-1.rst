.. ----------------------------------------------------------------------------
.. release-1.rst : release 1.0, rebuilt and signed off from a clean clone
.. ----------------------------------------------------------------------------

=========================
Release 1.0: release run
=========================

Release 1.0 is commit fb20300. ``make signoff SIGNOFF_FLAGS=--release
THREADS=6`` ran on a clean clone of that commit, with an empty build folder:
both levels were rebuilt from the RTL to GDS, both ECOs were made on the new
databases, and the four sign-off runs applied the release bars, under which
no item may be open. ``make handoff`` followed on the same databases.

1. Results
==========

Every sign-off run gave SIGNOFF PASS with the release bars, as listed below
(setup at the slow corner and hold at the fast one, worst over both modes).

==========  ============  ==========  ==========  =======  =========  ==========
Run         Verdict       Setup (ps)  Hold (ps)   IR drop  Power      ECO cells
==========  ============  ==========  ==========  =======  =========  ==========
band        SIGNOFF PASS  +44.5       +12.9       0.48%    36.0 mW    --
top         SIGNOFF PASS  +26.1       +11.8       1.79%    231.2 mW   --
band-eco    SIGNOFF PASS  +44.5       +13.4       0.48%    36.0 mW    76
top-eco     SIGNOFF PASS  +26.1       +11.8       1.79%    231.3 mW   17
==========  ============  ==========  ==========  =======  =========  ==========

The own scripts of ``make signoff`` passed on both the base and the
revision, as listed below.

=====================================  ==========================================
Script                                 Result
=====================================  ==========================================
flat timing, base and revision         func +37.3 / +12.0 ps, shift +689.0 / +12.0 ps
worst paths, base and revision         written, section 3
floorplan rules, band and top          29 and 40 passed, both variants
utilization, band                      44.3% in 43.9% to 47.9%, both variants
SLVT share, band and top               9.0% and 7.3%, both variants
scan shift, band and top               6 and 37 chains pass, both variants
four-state reset simulation            pass, 297 core and 57 APB edges, both
equivalence of the ECO netlists        EQUIVALENT, band 98 s, top 10 s
=====================================  ==========================================

The whole run took 90 minutes on six threads, the first 35 of them alongside
a CI run on another clone (16 passed, 0 failed). Every routed database equals
the one that the same commit's sources gave in the working build (runs
band-signoff-7 to top-eco-signoff-2) byte for byte, and so do the worst-path
reports. The lock check was N/A, because the clone has no shared lock folder
beside it; ``signoff lock`` passes in the working tree.

2. Hand-off read-back
=====================

``make handoff`` wrote both folders in 2 minutes. Each folder was
then read back in a fresh timer session for each mode and corner, from its
own netlists, parasitics and constraints and the kit's Liberty, as an
integrator would read them (timing.rpt):

========  =====  =====  ======  ========  ========  =====
Variant   Mode   Check  Corner  Hand-off  Sign-off  Flat
========  =====  =====  ======  ========  ========  =====
base      func   setup  slow    +33.1     +26.1     +37.3
base      func   hold   fast    +12.1     +11.8     +12.0
base      shift  setup  slow    +689.0    +691.6    +689.0
base      shift  hold   fast    +12.1     +11.8     +12.0
revision  func   setup  slow    +30.5     +26.1     +37.3
revision  func   hold   fast    +12.1     +11.8     +12.0
revision  shift  setup  slow    +689.0    +691.6    +689.0
revision  shift  hold   fast    +12.1     +11.8     +12.0
========  =====  =====  ======  ========  ========  =====

Hold matches sign-off within 0.3 ps. Setup reads 4.4 to 7.0 ps better than
sign-off in the functional mode and 2.6 ps worse in the shift mode. In the
base the worst setup paths are the same in both, op_tdata into the ingress's
skid registers, whose budget counts from the clock arrival at a reference
register. The hand-off's parasitics are the flow's extraction, while
sign-off extracts the routed layout again with its own settings, and each
picks its reference register from the arrivals it computes. On the previous
layout the difference was traced to sign-off's clock tree reading about
20 ps slower at the port stage and to a different reference register; it
was not traced again on this layout.

3. Worst paths
==============

``make worst-paths`` and ``worst-paths-eco`` time each level in one session
per mode and corner, the band alone and the top with the band's timing views,
on the flow's parasitics. Their setup figures read up to 7 ps better than
sign-off's for the reasons above, and their hold figures within 1 ps, with
the same paths ranked first.

3.1 Band
--------

The band's worst paths are listed below (flow parasitics, one session per
mode and corner).

========  =================  ==========  ===============================================  =====================================================  ===========================================================
Variant   Check              Slack (ps)  Unit                                             Startpoint                                             Endpoint                                                  
========  =================  ==========  ===============================================  =====================================================  ===========================================================
base      setup, func, slow  +37.3       PE (0,1) operands to fusion tree                 ``g_row[0].g_col[1].u_pe.int8_q$_DFF_P_/QN``           ``g_row[0].g_col[1].u_pe.u_fusion.group_q[3][5]$_DFF_P_/D``
base      setup, func, slow  +38.5       PE (1,7) operands to fusion tree                 ``g_row[1].g_col[7].u_pe.int2_q[3]$_DFF_P_/QN``        ``g_row[1].g_col[7].u_pe.u_fusion.group_q[3][6]$_DFF_P_/D``
base      setup, func, slow  +38.7       PE (0,6) operands to fusion tree                 ``g_row[0].g_col[6].u_pe.int2_q[3]$_DFF_P_/QN``        ``g_row[0].g_col[6].u_pe.u_fusion.group_q[3][6]$_DFF_P_/D``
base      setup, func, slow  +38.9       PE (1,7) operands to fusion tree                 ``g_row[1].g_col[7].u_pe.int2_q[3]$_DFF_P_/QN``        ``g_row[1].g_col[7].u_pe.u_fusion.group_q[3][5]$_DFF_P_/D``
base      setup, func, slow  +40.8       PE (1,3) operands to fusion tree                 ``g_row[1].g_col[3].u_pe.int2_q[2]$_DFF_P_/QN``        ``g_row[1].g_col[3].u_pe.u_fusion.group_q[2][6]$_DFF_P_/D``
base      hold, func, fast   +13.7       PE (0,1) psum to read register (scan)            ``g_row[0].g_col[1].u_pe.psum_out[0]$_DFF_P_/QN``      ``read_q[13]$_DFF_P_/SI``
base      hold, func, fast   +14.1       PE (1,3) psum to PE (1,4) psum (scan)            ``g_row[1].g_col[3].u_pe.psum_out[0]$_DFF_P_/QN``      ``g_row[1].g_col[4].u_pe.psum_out[9]$_DFF_P_/SI``
base      hold, func, fast   +14.6       PE (1,5) fusion tree to PE (1,6) weights (scan)  ``g_row[1].g_col[5].u_pe.u_fusion.int8_q$_DFF_P_/QN``  ``g_row[1].g_col[6].u_pe.shadow_q[8]$_DFFE_PP_/SI``
base      hold, func, fast   +15.0       PE (0,5) weights (scan)                          ``g_row[0].g_col[5].u_pe.shadow_q[23]$_DFFE_PP_/QN``   ``g_row[0].g_col[5].u_pe.shadow_q[5]$_DFFE_PP_/SI``
base      hold, func, fast   +15.1       PE (1,3) weights to operands (scan)              ``g_row[1].g_col[3].u_pe.active_q[3]$_DFFE_PP_/QN``    ``g_row[1].g_col[3].u_pe.act_prec_q[0]$_DFF_P_/SI``
base      hold, shift, fast  +13.7       PE (0,1) psum to read register (scan)            ``g_row[0].g_col[1].u_pe.psum_out[0]$_DFF_P_/QN``      ``read_q[13]$_DFF_P_/SI``
revision  setup, func, slow  +37.3       PE (0,1) operands to fusion tree                 ``g_row[0].g_col[1].u_pe.int8_q$_DFF_P_/QN``           ``g_row[0].g_col[1].u_pe.u_fusion.group_q[3][5]$_DFF_P_/D``
revision  setup, func, slow  +38.5       PE (1,7) operands to fusion tree                 ``g_row[1].g_col[7].u_pe.int2_q[3]$_DFF_P_/QN``        ``g_row[1].g_col[7].u_pe.u_fusion.group_q[3][6]$_DFF_P_/D``
revision  setup, func, slow  +38.7       PE (0,6) operands to fusion tree                 ``g_row[0].g_col[6].u_pe.int2_q[3]$_DFF_P_/QN``        ``g_row[0].g_col[6].u_pe.u_fusion.group_q[3][6]$_DFF_P_/D``
revision  setup, func, slow  +38.9       PE (1,7) operands to fusion tree                 ``g_row[1].g_col[7].u_pe.int2_q[3]$_DFF_P_/QN``        ``g_row[1].g_col[7].u_pe.u_fusion.group_q[3][5]$_DFF_P_/D``
revision  setup, func, slow  +40.7       PE (1,3) operands to fusion tree                 ``g_row[1].g_col[3].u_pe.int2_q[2]$_DFF_P_/QN``        ``g_row[1].g_col[3].u_pe.u_fusion.group_q[2][6]$_DFF_P_/D``
revision  hold, func, fast   +14.1       PE (1,3) psum to PE (1,4) psum (scan)            ``g_row[1].g_col[3].u_pe.psum_out[0]$_DFF_P_/QN``      ``g_row[1].g_col[4].u_pe.psum_out[9]$_DFF_P_/SI``
revision  hold, func, fast   +14.2       PE (0,1) psum to read register (scan)            ``g_row[0].g_col[1].u_pe.psum_out[0]$_DFF_P_/QN``      ``read_q[13]$_DFF_P_/SI``
revision  hold, func, fast   +14.6       PE (1,5) fusion tree to PE (1,6) weights (scan)  ``g_row[1].g_col[5].u_pe.u_fusion.int8_q$_DFF_P_/QN``  ``g_row[1].g_col[6].u_pe.shadow_q[8]$_DFFE_PP_/SI``
revision  hold, func, fast   +14.9       PE (0,5) weights (scan)                          ``g_row[0].g_col[5].u_pe.shadow_q[23]$_DFFE_PP_/QN``   ``g_row[0].g_col[5].u_pe.shadow_q[5]$_DFFE_PP_/SI``
revision  hold, func, fast   +15.1       PE (1,3) weights to operands (scan)              ``g_row[1].g_col[3].u_pe.active_q[3]$_DFFE_PP_/QN``    ``g_row[1].g_col[3].u_pe.act_prec_q[0]$_DFF_P_/SI``
revision  hold, shift, fast  +14.1       PE (1,3) psum to PE (1,4) psum (scan)            ``g_row[1].g_col[3].u_pe.psum_out[0]$_DFF_P_/QN``      ``g_row[1].g_col[4].u_pe.psum_out[9]$_DFF_P_/SI``
========  =================  ==========  ===============================================  =====================================================  ===========================================================

Setup is limited by the PE's path from its precision flags to the fusion
tree: int8_q or an int2_q bit drives 16 to 23 loads through one inverter
into a chain of eight or nine full adders. Duplicating int8_q per brick
group, as int2_q already is, or a stronger driver there would be tried next.
Every hold path is a direct scan link from one flop's output to the next
flop's scan input, which a delay cell on the shortest links or a chain order
that avoids neighbouring flops would lengthen.

3.2 Top
-------

The top's worst paths are listed below, with the bands as their timing
views.

========  =================  ==========  =========================================  ================================================  ================================================
Variant   Check              Slack (ps)  Unit                                       Startpoint                                        Endpoint                                       
========  =================  ==========  =========================================  ================================================  ================================================
base      setup, func, slow  +33.1       port op_tdata to ingress                   ``op_tdata[156]``                                 ``u_ingress.entry_data[0][156]$_DFFE_PP_/D``
base      setup, func, slow  +33.1       port op_tdata to ingress                   ``op_tdata[147]``                                 ``u_ingress.entry_data[0][147]$_DFFE_PP_/D``
base      setup, func, slow  +33.6       port op_tdata to ingress                   ``op_tdata[156]``                                 ``u_ingress.entry_data[1][156]$_DFFE_PP_/D``
base      setup, func, slow  +34.8       port op_tdata to ingress                   ``op_tdata[147]``                                 ``u_ingress.entry_data[1][147]$_DFFE_PP_/D``
base      setup, func, slow  +35.2       core reset synchronizer to port op_tready  ``u_core_reset_sync.reset_q$_DFF_PN1_/QN``        ``op_tready``
base      hold, func, fast   +12.0       port scan_in to APB registers (scan)       ``scan_in[36]``                                   ``u_apb_regs.prdata_q[27]$_DFFE_PP_/SI``
base      hold, func, fast   +12.6       egress (scan)                              ``u_egress.entry_data[9][106]$_DFFE_PP_/QN``      ``u_egress.entry_data[10][106]$_DFFE_PP_/SI``
base      hold, func, fast   +13.3       unpacker skew column 4 (scan)              ``u_unpacker.g_skew[4].prec_q[0][0]$_DFF_P_/QN``  ``u_unpacker.g_skew[4].prec_q[0][1]$_DFF_P_/SI``
base      hold, func, fast   +13.5       egress (scan)                              ``u_egress.entry_data[4][81]$_DFFE_PP_/QN``       ``u_egress.entry_data[0][81]$_DFFE_PP_/SI``
base      hold, func, fast   +13.5       ingress (scan)                             ``u_ingress.entry_data[1][82]$_DFFE_PP_/QN``      ``u_ingress.entry_data[1][83]$_DFFE_PP_/SI``
base      hold, shift, fast  +12.0       port scan_in to APB registers (scan)       ``scan_in[36]``                                   ``u_apb_regs.prdata_q[27]$_DFFE_PP_/SI``
revision  setup, func, slow  +30.5       core reset synchronizer to port op_tready  ``u_core_reset_sync.reset_q$_DFF_PN1_/QN``        ``op_tready``
revision  setup, func, slow  +33.7       port op_tdata to ingress                   ``op_tdata[156]``                                 ``u_ingress.entry_data[0][156]$_DFFE_PP_/D``
revision  setup, func, slow  +33.7       port op_tdata to ingress                   ``op_tdata[147]``                                 ``u_ingress.entry_data[0][147]$_DFFE_PP_/D``
revision  setup, func, slow  +34.2       port op_tdata to ingress                   ``op_tdata[156]``                                 ``u_ingress.entry_data[1][156]$_DFFE_PP_/D``
revision  setup, func, slow  +35.4       port op_tdata to ingress                   ``op_tdata[147]``                                 ``u_ingress.entry_data[1][147]$_DFFE_PP_/D``
revision  hold, func, fast   +12.0       port scan_in to APB registers (scan)       ``scan_in[36]``                                   ``u_apb_regs.prdata_q[27]$_DFFE_PP_/SI``
revision  hold, func, fast   +12.6       egress (scan)                              ``u_egress.entry_data[9][106]$_DFFE_PP_/QN``      ``u_egress.entry_data[10][106]$_DFFE_PP_/SI``
revision  hold, func, fast   +13.3       unpacker skew column 4 (scan)              ``u_unpacker.g_skew[4].prec_q[0][0]$_DFF_P_/QN``  ``u_unpacker.g_skew[4].prec_q[0][1]$_DFF_P_/SI``
revision  hold, func, fast   +13.5       egress (scan)                              ``u_egress.entry_data[4][81]$_DFFE_PP_/QN``       ``u_egress.entry_data[0][81]$_DFFE_PP_/SI``
revision  hold, func, fast   +13.5       ingress (scan)                             ``u_ingress.entry_data[1][82]$_DFFE_PP_/QN``      ``u_ingress.entry_data[1][83]$_DFFE_PP_/SI``
revision  hold, shift, fast  +12.0       port scan_in to APB registers (scan)       ``scan_in[36]``                                   ``u_apb_regs.prdata_q[27]$_DFFE_PP_/SI``
========  =================  ==========  =========================================  ================================================  ================================================

Setup is limited by the operand ingress's input ports. Their minimum input
delay of 0 ps made hold repair put four buffers (about 140 ps) on each
op_tdata path ahead of the skid register. In the revision the core reset
synchronizer's path to op_tready, which release 1.0 added, comes first
(+30.5 ps), because the first ECO's cells lengthened op_tready's gate. A realistic minimum input delay from the neighbour's
clock-to-output would let those buffers go, and the reset synchronizer's
second stage could be placed beside the ingress. Hold is limited by scan
links, and in shift mode by the APB chain's scan input, which meets the
10 ps hold margin with 2 ps to spare.

4. Failed or unchecked
======================

- release-try-1, the same command at commit 15b9ed4, stopped at each of the
  four sign-off runs with "SIGNOFF ERROR: CI and releases compare figures
  with the record; write it in a run of your own", because make signoff
  passed --record with --release. The flow stages and own scripts of that
  run passed. Commit fb20300 makes --record the default and lets
  --release replace it.
- The release bars leave nothing open and no extra bench or release fault
  is configured, so --release judged the same checks as a normal run, with
  the record compared in place of written.
- The op_tready figures of the Interface specification, section 11, come
  from the bench run weight_hold of top-eco's sign-off in this run (448 low
  cycles in 68 runs, at most 8 in a row, at least 7 high between two runs),
  printed in its log and not judged by a bound.
- The hand-off read-back's setup difference to sign-off was traced on the
  previous layout only (section 2).
- Four mutants survive the bench within the bars (13, 20, 98 and 100 of the
  draw); none changes an output after reset (README, Status).
