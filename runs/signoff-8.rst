.. ----------------------------------------------------------------------------
.. signoff-8.rst : sign-off of release 1.1's layouts in the working build
.. ----------------------------------------------------------------------------

======================================
Sign-off 8: release 1.1 layouts, PASS
======================================

``make signoff`` at commit 8dc439e rebuilt both levels in the working build
from the outlines of band-7 and top-9, made both ECOs (eco-2) and ran the
four sign-offs with ``--record``, which wrote runs/signoff.csv for the
release bars. Every run gave SIGNOFF PASS::

    SIGNOFF PASS band: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS band-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

1. Figures
==========

The table below lists the main figures of the four runs (band-signoff-8,
top-signoff-8, band-eco-signoff-3, top-eco-signoff-3). Slack is the worst
over the corners of the functional mode, in ps.

==========  =====  =====  ========  ========  =========  =========
Run         Setup  Hold   Drop      Power     Die (um2)  ECO cells
==========  =====  =====  ========  ========  =========  =========
band        +52.3  +11.9  0.485%    36.0 mW   10,281.0   --
top         +16.0  +13.4  1.878%    231.3 mW  68,863.9   --
band-eco    +52.3  +11.9  0.485%    36.0 mW   10,281.0   76
top-eco     +16.0  +13.4  1.880%    231.5 mW  68,863.9   18
==========  =====  =====  ========  ========  =========  =========

The drop lines of the band and the top read::

    drop/VDD  0.48486 % (at most 0.5), 3.39 mV at clkbuf_macro_u_bank_3_u_sram (123.93, 69.93)
    drop/VDD  1.878 % (at most 2.5), 13.1 mV at u_band_0 (81.189, 153.177)

In release 1.0 the top's worst VDD point was a clock buffer at the north
edge (1.79%, release-1). It is now in band 0, at 1.88% of the top's 2.5%
share, where the narrower die has four VDD feed columns in place of five.

2. Own scripts
==============

Every own script of ``make signoff`` passed on the base and on the
revision: ``check-feeds``, flat timing (func +12.9 / +12.8 ps, shift
+711.0 / +12.8 ps; revision +12.8 / +12.7 ps), the worst paths, the
floorplan rules (29 band and 40 top items), utilization (45.9% in 45.1% to
46.9%), SLVT (9.4% and 7.4%), the scan shift through 6 and 37 chains, the
four-state reset simulation (297 core and 57 APB edges) and the proofs of
both changed netlists (EQUIVALENT, band 89 s, top 10 s).

3. Notes
========

The band-eco rtl check compared one of 15,187 points over 20,000 random
cycles instead of by proof (g_row[1].g_col[4].u_pe.u_fusion.group_q[10]);
release 1.0 had two such points. ``make equiv-eco`` proves the whole netlist.
The worst paths and the hand-off read-back are listed in ``release-2.rst``,
whose clean-clone run gave the same databases.
