.. ----------------------------------------------------------------------------
.. band-route-1.rst : setup repair at global route on the band
.. ----------------------------------------------------------------------------

===============================================
Band route 1: setup repair on met paths at GRT
===============================================

The first routed band (before commit 4a72a39) met timing, but with less
setup slack after routing than after the tree, although no path had failed
on the way.

1. Observation
==============

The route stage ran setup repair at a margin of 0 after global routing,
then hold repair. The slack summaries of the stage read as follows.

==================== ============ ============
Point                setup (slow) hold (fast)
==================== ============ ============
after the tree       29.6 ps      14.2 ps
global route         27.8 ps      8.3 ps
after repair         8.4 ps       15.0 ps
routed, extracted    9.5 ps       12.1 ps
==================== ============ ============

The repair log shows why. With every end met, the repair sized all cells
together for area and slack, mostly down in threshold voltage::

    [INFO RSZ-0051] Resized 662 instances: 2 up, 0 up match, 87 down, 573 VT
    [INFO RSZ-9969] Before detailed routing all cells are sized together, for
    slack and area, whichever ends fail: most of these are on paths that met.

2. Fix
======

Setup repair after global routing now runs only where the worst slack is
under the setup margin (10 ps), and hold repair keeps that margin too. The
routed band then kept 35.0 ps of setup slack at the slow corner and 11.9 ps
of hold at the fast corner, and its first sign-off read 40 ps and 11.6 ps.
