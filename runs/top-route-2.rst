.. ----------------------------------------------------------------------------
.. top-route-2.rst : band clock pins late on the routed top
.. ----------------------------------------------------------------------------

=============================================
Top route 2: band trunk set on the tree's estimate
=============================================

The second routed top (commit e65a9b1) met timing, but the band clock pins
came out late against the top's registers.

1. Observation
==============

The trunk to the band pins is balanced in the clock stage on estimated
wires: delay cells ahead of its root bring the band pins to the top's mean
register arrival less the band's insertion delay (128.0 ps at the slow
corner, 77.2 ps at the fast one). After routing the gap had grown.

================ ============ ============
Point            gap (slow)   gap (fast)
================ ============ ============
clock stage      +6.6 ps      -2.7 ps
routed           +37.4 ps     +12.3 ps
================ ============ ============

On extracted wires the top's register tree came out 44 ps faster than its
estimate at the slow corner (mean 424 ps to 380 ps), while the trunk, eight
delay cells and a short tree, gained only 14 ps. The global route estimate
did not foresee it either: it read the gap as +0.4 ps. A band 37 ps late
takes that much setup from every path from a band to the top's registers
(the sums into the drain).

2. Fix
======

After detailed routing the stage now extracts, measures the gap at the
slow corner, takes out the delay cells that the routed clock no longer
needs, and routes the trunk again (commit e5ca3d5). The earlier band pins
then took hold slack from the paths out of the bands (-0.9 ps at the fast
corner), so hold is repaired again on extracted wires and the touched nets
are routed anew (commit eb0b5a3).

The table below gives the routed top of the final build.

==================== ============ ============
Figure               slow         fast
==================== ============ ============
band pin gap         -5.8 ps      +0.4 ps
setup WNS            16.4 ps      143.8 ps
hold WNS             32.0 ps      15.0 ps
router markers       0            0
==================== ============ ============

One delay cell of three went in that build. The gap at the fast corner
differs from the slow one by the cells' own spread across corners, about
6 ps.
