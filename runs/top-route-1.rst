.. ----------------------------------------------------------------------------
.. top-route-1.rst : top detailed route stopped on band pin access
.. ----------------------------------------------------------------------------

==========================================
Top route 1: band pins off the top's tracks
==========================================

The first route of the top (commit 4a72a39, band origin at x = 11.070 um)
stopped in detailed routing before any net was routed. Global routing had
passed without overflow.

1. Failure
==========

The router found no access point on 4,206 band pins, every signal pin of
all four bands::

    [ERROR DRT-0073] No access point for u_band_1/col_in_act[0] (mxu_band).
    4206 pins have none ... 4206 pins of blocks lie on no track of their
    layer (place_macro puts them on tracks), or fixed metal shuts them in.

2. Cause and fix
================

The band's pins lie on the band's own tracks (M3 at 0.036 um, M5 and M4 at
0.048 um, from the band's origin). The floorplan snapped the band origin to
the site width in x (0.054 um) and to the row height in y (0.27 um), so the
pins fell between the top's tracks. The origin now moves by whole pitches:
x by 0.432 um, the least multiple of the M3 and M5 pitches and the site
width, and y by 2.16 um, the least multiple of the M4 pitch and the row
height (commit 402dff2).

The table below gives the band origin and the route before and after.

============= ================ ================ =================
Run           band origin x    band origin y    detailed route
============= ================ ================ =================
before        11.070           119.070          DRT-0073, stopped
after         11.232           118.800          0 violations
============= ================ ================ =================
