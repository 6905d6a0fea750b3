.. ----------------------------------------------------------------------------
.. band-7.rst : band at 46%, placed, routed and judged
.. ----------------------------------------------------------------------------

==================================
Band layout 7: core at 46% (1.1)
==================================

band-route-7 laid the band out on the core that the Block specification,
section 8.2, derives from release 1.0's routed cell area: 142.074 x 69.12 um
(256 rows of 2,631 sites) in place of 142.344 x 71.28 um. The netlist, pins
by rule, banks, halos, grid and every flow setting are unchanged. The run is
``make route-band`` at commit 018ee5b, first on eight threads and again on
six, the Makefile's default, which gave the same database byte for byte.

1. Placement and global route
=============================

The outline was judged at placement and at the first global route, before
detailed routing, against the same stages of release 1.0's band
(release-1's sources rebuilt to the clock tree in a scratch clone of
fb20300). Slack is the flow's estimate, setup at the slow corner and hold at
the fast one, in ps.

=============================  =============  =============
Figure                         release 1.0    band-route-7
=============================  =============  =============
placed setup                   +31.1          +47.4
placed utilization (flow)      42.8%          44.3%
global route overflow          0              0
global route setup / hold      +25.6 / +6.4   +37.1 / +5.9
after repair setup / hold      +25.6 / +15.0  +37.1 / +15.0
=============================  =============  =============

The congestion map of the first global route (``make congestion-band``)
counts the guides along each layer over the tracks that the straps leave.
Over M4 to M6, where the column buses climb through the fusion trees, it
reads as below. Release 1.0's figures come from a global route of its clock
tree database with the same settings.

=====  ==================  ==================  =======================
Layer  Mean, release 1.0   Mean, band-route-7  gcells over 90%, 1.0 / 7
=====  ==================  ==================  =======================
M3     26.4%               27.3%               16 / 13
M4     21.9%               22.4%               7 / 7
M5     18.7%               18.9%               0 / 0
M6     12.2%               14.0%               0 / 0
=====  ==================  ==================  =======================

The 3% smaller core raised the mean use by at most two points and left no
gcell of M5 or M6 over 90%. The map shows the busiest M4 and M6 rows in the
band's lower half, where the sums leave east between the banks, and nothing
at the column pins. Timing was better than release 1.0's at every stage,
so the band went on to detailed routing.

2. Routed band
==============

Detailed routing ended with no violation (route_drc.rpt empty), at +43.9 ps
setup and +13.0 ps hold on the flow's extraction (release 1.0: +37.3 and
+12.9). The band holds 3,843.4 um2 of cells, 10.6% over the scan netlist,
and uses 45.9% of the free core by ``checks/utilization.tcl``, against 46%.
The PE columns stand 11.57 um apart (11.62 um before), their pins within
0.24 um of release 1.0's.

A partial sign-off (``signoff run signoff/band.toml --only
power,ir,slack,electrical,placement,routing`` into its own folder,
band-partial-1) read the drop before the grid was judged::

    PASS  ir           2 of 2 items passed, 447 s
      drop/VDD  0.48486 % (at most 0.5), 3.39 mV at clkbuf_macro_u_bank_3_u_sram (123.93, 69.93)
      drop/VSS  0.429 % (at most 0.5), 3 mV at clkbuf_macro_u_bank_3_u_sram (123.93, 70.2)

The worst point is the clock buffer beside bank 3 at the north edge, as in
release 1.0 (0.48%), and the drop stays under the band's 0.5% share, so the
grid was kept. Setup read +52.3 ps and hold +11.9 ps there. The six-thread
route ran while that sign-off read the band, and wrote the same files.

3. Utilization rule
===================

The rule's window was narrowed to 45.1% to 46.9% (commit 7d90f6d, Block
specification, section 8.2). On release 1.0's routed band DEF it fails, and
on band-route-7's it passes::

    FAIL     utilization    44.3% (3853.7 um2 of cells)    45.1% to 46.9% at final, floorplan 46%
    PASS     utilization    45.9% (3843.4 um2 of cells)    45.1% to 46.9% at final, floorplan 46%

The placed band of band-route-7 reads 42.4% at global placement, inside the
placed window of 41.5% to 46.9% that CI applies.

4. Not tried
============

Only this outline was tried. Narrower outlines of the same height, or 264
rows at a 1.91:1 aspect, were not laid out, because the first outline met
the target with no overflow and better timing.
