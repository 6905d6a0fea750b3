.. ----------------------------------------------------------------------------
.. grade-4.rst : the band's budgets derived, and the flow's extraction gap
.. ----------------------------------------------------------------------------

=====================================================
Grade trial 4: derived band budgets, extraction gap
=====================================================

1. Band budgets
===============

The band's port budgets were derived from the routed top of release 1.2
(``flow/lib/bundles.tcl`` on its hand-off files, flat at the slow corner):
the share that the top takes of each bundle, 10 ps added, and the rest of
the period less the uncertainty to the band (Block specification, section
8.4). Against the plan's first guess, ctl\_ needed 67 ps more (band 0's
commands take 543 ps), core_rst 8 ps more, col_in 16 ps more, and the scan
ports lay under the top's share at both grades (639 ps against 470 at
band 3's scan_in). The check fails with the first guess:

::

    Error: bundles.tcl, 330 bundles: budgets under the routed top's share: ctl at 869 ps

The band, synthesized again on these budgets, signed off at +31.6 ps and
+12.2 ps at 869 ps (26,278 cells, SLVT 7.8%). Its worst ends are now scan
inputs behind scan_in, whose 650 ps budget leaves the band 191 ps.

2. Top
======

The top was rebuilt on the new band views with the repair stage of
grade-3.

===========================  ===========  ===========
Point (top, ps)              setup (SS)   hold (FF)
===========================  ===========  ===========
routed, flow's extraction    +6.7         +10.2
after repair, flow           +2.3         +15.1
sign-off at 869 ps           -0.5         +5.3
===========================  ===========  ===========

Two faults showed. The repair's hold pass, allowed down to 0 ps of setup,
lifted op_tdata ends to 15 ps of hold and took their setup from 6.7 to
2.3 ps. And sign-off read hold 9.8 ps lower than the flow: on op_tdata[19]
into the skid register its clock arrivals at the fast corner came out about
25 ps later than the flow's (the skid register's at 314.8 against 286.1 ps).

Sign-off extracts the DEF in OpenROAD with the cut layers' resistance set.
The layout tool's extraction gives vias none, and setting the cut layers'
resistance in its database changed nothing (worst hold 10.48 ps and mean
fast arrival 240.30 ps, with and without). With sign-off's own SPEF of
grade-3, the layout tool read 9.45 ps of setup and 11.79 ps of hold, where
sign-off read 9.36 and 11.68 ps, so the whole gap is the extraction.

3. Fix
======

grade-5 extracts every routed stage in OpenROAD from its DEF, with the
kit's cut resistances, and the layout tool's repair, final report and the
band's timing views read that SPEF. The repair's hold pass keeps the setup
margin.
