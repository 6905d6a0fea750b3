.. ----------------------------------------------------------------------------
.. eco-1.rst : both ECOs on the routed databases
.. ----------------------------------------------------------------------------

====================================
ECO 1: both changes on the databases
====================================

The two functional changes of the Block specification, section 12, were made
on the routed databases of the signed-off design (band-signoff-6 and
top-signoff-6). The frozen RTL, scripts and databases are unchanged. The
revised RTL is the frozen RTL with eco/first_tile_zero.patch and
eco/weight_hold.patch applied by ``make eco-sources``.

1. Band: first-tile read forcing
================================

flow/band/eco.tcl adds two flag flops (taken from the spares beside the read
register, which were already on clock leaves), their select and inverter
logic, and an AND gate ahead of each of the 64 read register bits, with four
BUFx4 for the flags' fanout. Each flag flop joins the scan chain of its
nearest stitched flop. Of its 76 cells, 16 are spares (2 SDFH, 2 AO22, 2 INV
and 10 AND2) and 60 are new. The round cleared the fill around the new cells,
legalized them with every other cell locked, routed 145 nets again and
placed the fill again::

    eco: 60 cells placed, 145 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

The read register's D inputs had 136 ps of setup slack, so the AND gate
(44 ps) changes no worst path. On the flow's extraction:

======  ============  ============  ============  ============
Corner  Setup before  Setup after   Hold before   Hold after
======  ============  ============  ============  ============
slow    +37.3 ps      +37.3 ps      +36.4 ps      +36.4 ps
fast    +139.3 ps     +139.3 ps     +12.9 ps      +13.0 ps
======  ============  ============  ============  ============

The changed band's abstract LEF is the same as the frozen one, byte for byte.

2. Top: weight write hold-off
=============================

The top's netlist has no net for the RTL's ring_full, which synthesis merged
into the ingress's blocked term. flow/eco/netsig.py simulated the frozen
netlist on 4,096 random register values and found one net that carries
blocked (``_15726_``), read by one gate. The change moves that reader onto
blocked | (head_dest & hold).

The first round took the netlist's own load start (found the same way) and
the spares beside the ingress ready register. It routed clean but missed
setup by 182.6 ps: the netlist's start arrives at 920 ps, behind an inverter
with a 170 ps slew and four buffers for its far readers, and the hold then
feeds the ingress's pop decision::

    515.21 v u_weight_loader.read_request$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
    608.56 ^ _33633_/Y (INVx1_ASAP7_75t_R)
    920.88 v _34965_/Y (AOI21x1_ASAP7_75t_R)
    973.20 ^ eco_hold_n/Y (AOI21x1_ASAP7_75t_R)
   1022.53 v eco_blocked/Y (OAI21x1_ASAP7_75t_R)
   1468.37 ^ u_ingress.in_word_left[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   -182.61   slack (VIOLATED)

The second round, which is the committed script, forms the load start again
from the loader's flip-flops: the slot compare (6 XOR2, 3 NOR2, 1 NAND3), the
arm, request and ready terms (NAND2, AND4, INV), the row count (NAND3) and
the hold (AOI21), placed beside those flip-flops, and the new blocked (INV,
OAI21) beside its reader. The spares lie 35 to 60 um away, beyond the 30 um
reach, so all 17 cells are new. The path through the change then has 30.6 ps
of slack, and the worst paths are unchanged:

======  ============  ============  ============  ============
Corner  Setup before  Setup after   Hold before   Hold after
======  ============  ============  ============  ============
slow    +14.4 ps      +14.4 ps      +25.4 ps      +25.3 ps
fast    +150.9 ps     +151.0 ps     +10.1 ps      +10.0 ps
======  ============  ============  ============  ============

3. Equivalence
==============

``make equiv-eco`` proved each changed netlist equal to the revised RTL, with
scan_en held at 0 and the scan outputs taken off (commit 0fa552b):

=====  =================================================================  =====
Level  Verdict                                                            Time
=====  =================================================================  =====
band   EQUIVALENT, mode replace, registers free, 4 macro boxes            126 s
top    EQUIVALENT, mode replace, from core_rst_n and apb_rst_n, 10 boxes  16 s
=====  =================================================================  =====

The top's first attempt named core_clk alone and no reset. It ended
undecided after 780 s ("no relation between the registers was found; name
the reset"), so the script now names both clocks and both resets for the
top. To see that the proofs can fail, the frozen band's netlist was compared
with the revised band RTL the same way, and the checker reported
NOT-EQUIVALENT at the read register's paths. The same run on the frozen top
was stopped after 240 s, undecided, to free the cores for sign-off.

4. Own checks
=============

All on the changed databases (build/eco), commit 0fa552b or later:

=========================================  ===================================
Check                                      Result
=========================================  ===================================
Flat timing, functional mode               +21.5 ps setup SS, +10.0 ps hold FF
Flat timing, shift mode                    +722.8 ps setup SS, +10.0 ps hold FF
Scan shift, ``SCAN_INPUTS=build/eco``      6 of 6 band chains, 37 of 37 top
                                           chains pass
Floorplan, utilization, SLVT rules         all pass, band 44.3%, SLVT 9.0% and
                                           7.2%
Four-state, ``FOUR_STATE_SOURCES``         FOUR-STATE PASS
``checks/eco_probes.sh``                   weight_hold 0 denied reads,
                                           stale_bank 16 banks made stale, both
                                           pass
``checks/eco_probes.sh --selftest``        stale_bank fails without the band's
                                           change (20 result errors),
                                           weight_hold fails without the top's
                                           (4 chain bounds, 1,193 denied reads)
=========================================  ===================================

The flag flops joined band chain 2, which grew from 793 to 795 flip-flops.

5. Sign-off
===========

band-eco-signoff-1 and top-eco-signoff-1 ran the whole sign-off on the
changed databases (commit 9b5c666), the band first, since the top's levels
check reads the band's verdict. Both passed::

    PASS  frozen       7 of 7 items passed, 149 s
          note: clock_tree: frozen.except allows 4 changes
          note: placement: frozen.except allows 23 changes
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS band-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    PASS  frozen       6 of 6 items passed, 368 s
    PASS  ir           2 of 2 items passed, 1082 s
    PASS  drc          3 of 3 items passed, 1552 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The main figures against the frozen design's runs:

====================  ==============  ===============  =============  ==============
Figure                band-signoff-6  band-eco-s.-1    top-signoff-6  top-eco-s.-1
====================  ==============  ===============  =============  ==============
Setup, SS             +44.5 ps        +44.5 ps         +22.8 ps       +21.9 ps
Hold, FF              +12.9 ps        +13.4 ps         +10.7 ps       +10.7 ps
Static drop           0.48%           0.48%            1.63%          1.63%
Power                 36.0 mW         36.0 mW          231.1 mW       231.3 mW
Cell area             3,853.7 um2     3,858.6 um2      6,897.7 um2    6,899.9 um2
ECO cells             --              76               --             17
====================  ==============  ===============  =============  ==============

The first band-eco run, with --only on the physical checks, failed frozen
on a listed exception that matched no change: the fill, which the check does
not count as changed. The exception was taken out.

6. Not checked
==============

The frozen top's netlist against the revised RTL was stopped undecided, so
only the band shows the proof failing on an unchanged netlist. The probe runs
and the chain bounds of weight_hold use the simulator's zero-delay models.
The revision's bench of sign-off checks op_tready and the chain bounds at the
ports, and the loader's denied reads only through the probe.
