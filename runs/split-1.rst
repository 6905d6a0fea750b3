.. ----------------------------------------------------------------------------
.. split-1.rst : top closed on views held to the band's budgets
.. ----------------------------------------------------------------------------

=====================================================
Split 1 to 3: the top held to the band's port budgets
=====================================================

Run record `bundles-1`_ traced band 0's col_in share of 537.1 ps on release
1.3's top to the top's own placement: 15 of bank 0's read registers stood
beside the bank, up to 192 um from their band pins, because the top's
layout stages timed each path whole through the band's view and the band
left them 150 ps of slack. The budget of 449 ps stays, and the top's layout
stages now see it.

From global placement to the repair stage, and in the revision's ECO, the
top reads copies of the band's slow and fast views written by
``flow/lib/budget_view.py``. In the slow copy every setup arc of an input
bundle is raised to the period less the setup uncertainty, the band's mean
insertion and the bundle's budget, and every clock-to-output arc of an
output bundle to the band's insertion plus its own side of the budget,
divided by the top's late derate. A path through such a view meets only
where the top's share is within the smaller budget of the two grades. In
the fast copy every hold arc of an input bundle is raised so that data
must arrive after the band's mean clock, and the clock-to-output arcs of
the output bundles are lowered to the band's mean clock plus the hold
uncertainty. Sign-off, the flow's final report, the views and the hand-off
read the band's own views.

The three trials ran at commit 960e9ab with the changes of this record,
on release 1.3's band and its views, four threads, in a build of their own.
The figures of the flow's final report are on the band's own views. The
bundle sessions (``flow/lib/bundles.tcl``) read each trial flat on the
flow's parasitics, with release 1.3's hand-off constraints of the 1150
grade.

1. Results
==========

The table below gives release 1.3's top and the three trials at 869 ps.

=================================  ===========  ========  ========  ========
Figure                             release 1.3  split-1   split-2   split-3
=================================  ===========  ========  ========  ========
fast-corner bounds                 --           inputs    all       all but col_out
setup, flow's final report         +12.4        +18.8     +24.0     +20.5
hold, flow's final report (fast)   +15.0        +15.1     +14.6     +15.0
col_in share, budget 449           537.1        349.8     --        338.0
ctl share, budget 553 and 550      476.8        388.5     --        378.8
sum share, budget 604              504.0        319.3     --        329.1
sum at the fast corner, budget 0   -17.6        -10.8     --        +27.1
col_in at the fast corner          40.2         23.4      --        23.0
cells                              49,292       48,255    48,708    48,833
SLVT share                         9.2%         8.9%      8.4%      8.4%
=================================  ===========  ========  ========  ========

Release 1.3's figures are those of its sign-off (release-4) and of the
bundle sessions on its hand-off folder. Split-1's sum figure at the fast
corner was read with the session's first form, which counted the hold
uncertainty on both sides of the split, and is given corrected.

2. Findings
===========

Split-1 held the setup budgets and the input hold budgets. Band 0's col_in
came to 349.8 ps and every max budget fitted with 99 ps or more to spare,
while the top's own setup rose from +12.4 to +18.8 ps. The new minimum
session found the sums short at the fast corner, on release 1.3's top as
well::

    sum       out band                 -17.6             0  FAILS
    bundles: FAIL, sum share -17.6 ps under its min budget of 0 ps

The sums' hold at the drain relied on the band's clock-to-output, which
its budget does not promise. Split-2 lowered every output's clock-to-output
at the fast corner to the band's mean clock plus the hold uncertainty. The
col_out bundle then met the col_in floor of the next band with only the
uncertainty less the skew between the bands, and the repair stage could not
lift 1,884 such ends to its 15 ps margin across the 2.16 um channel::

    u_band_1/col_in_act[74] (mxu_band)    183.61  186.29    2.68 (MET)
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

col_out feeds only the next band's col_in, whose split the two bands' own
sign-offs hold, so split-3 leaves col_out's clock-to-output as written.
Split-3 met every max and min budget of the functional mode, with the
sums at +27.1 ps, and kept +20.5 ps of setup and +15.0 ps of hold.

3. Not run
==========

The trials were not signed off, and their shift-mode bundles were not read.
The band's views of release 1.3 were replaced next (run record `views-1`_),
so the top was closed again on the new views.

.. _bundles-1: bundles-1.rst
.. _views-1: views-1.rst
