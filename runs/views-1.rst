.. ----------------------------------------------------------------------------
.. views-1.rst : band timing views against the band timed flat
.. ----------------------------------------------------------------------------

============================================================
Views 1: the band's timing views against the band timed flat
============================================================

Release 1.3's hand-off read the slow corner's hold 0.506 ps below the top's
sign-off, on the path from band 1's ``sum_data[17]`` register into
``u_drain.g_band[1].u_align.data_q[0][17]`` (`release-4`_, section 4). The
run below found the cause, wrote the views again on dense tables and timed
the top on both kinds of view against flat timing. Every session ran in
OpenSTA, four threads, at grade 1150 in functional mode, on release 1.3's
hand-off folder (commit 02f3e9b). Release 1.3.1's band is the same layout,
so its views and their errors are the same.

1. Cause
========

Each output arc of the view has two timing groups. The one with
``sdf_cond`` holds the early times and the other the late ones, both
without derate; the top applies its own 0.95 and 1.05. The table below
follows the failing path at the slow corner.

=================================================  ====================
Figure at the slow corner                          Value
=================================================  ====================
top net at u_band_1/sum_data[17]                   13.3 fF, 12.84 of it wire
effective load the top gives the view's arc        9.975 fF fall
clock slew at u_band_1/core_clk                    32.0 ps
view's early fall arc there, derated               226.44 ps
band timed alone, lumped 9.975 fF on the port      226.97 ps
capture D arrival, flat                            422.289 ps
capture D arrival, sign-off on the view            422.870 ps (+0.58)
capture D arrival, on the dense view               423.481 ps (+1.19)
=================================================  ====================

Two errors meet on this arc. The band timed alone with a lumped load on
its port is 1.19 ps slower than flat timing of both levels: about 0.99 ps
on the data side, where flat timing drives the band's and the top's wire
together from the band's port buffer (effective load 9.13 fF), and about
0.20 ps on the clock side, where the view's core_clk pin is a lumped
9.67 fF in place of the band's clock net. The layout tool's model writes
its early arcs about 0.55 ps below the band timed alone, on its own grid
points too, which offsets part of it. Interpolation on the model's sparse
load axis (0.155, 2.88, 11.52, 46.08 and 92.16 fF) adds little here.

The timer does not renew a port net's reduced parasitics after set_load,
which left arcs up to 0.38 ps off in a single session, so each load of the
sweeps below reads the band's parasitics again.

2. Dense tables
===============

``flow/lib/view_tables.tcl`` writes every table of a view again on 25 clock
slews and 20 loads (20 data slews for the checks), from the band timed
alone. ``flow/lib/view_error.tcl`` compares a view with the band at
9 x 9 points off both grids and fails above 0.1 ps. The table below gives
the worst error in ps, arcs as the top sees them after its derate.

=======  =====  ========  ======  ======  ===============  ========  ===========
Corner   View   Arcs      Setup   Hold    Arcs to 4.1 fF   13.3 fF   83.3 fF
=======  =====  ========  ======  ======  ===============  ========  ===========
slow     model  -5.58     +0.52   +0.55   -1.23            -1.09     -5.58
slow     dense  -3.40     +0.07   -0.07   -0.06            +0.30     -3.40
typical  model  -5.73     +0.43   +0.58   -0.84            -0.87     -5.73
typical  dense  -3.40     -0.11   +0.07   -0.04            +0.32     -3.40
fast     model  -5.63     +0.30   -0.20   -0.64            -0.74     -5.63
fast     dense  -3.44     +0.05   +0.05   -0.02            +0.31     -3.44
=======  =====  ========  ======  ======  ===============  ========  ===========

Both kinds of view fail the 0.1 ps bar. The dense tables meet it on the
checks and on arcs up to 4 fF, the loads of the band-to-band bundles. What
remains comes from steps in the timer's own delay of single output buffers
as the load grows (0.3 ps near 10 to 14 fF, 2 to 5 ps above 46 fF, for
example 4.8 ps on col_out_prec[15] between 69.1 and 74.9 fF), which lie at
a different load on each port, so that no shared grid brackets them. Each
dense view took 271 to 310 s and is 32 MB, against the model's 3 MB.

3. The top on either view
=========================

The top was timed on each view against flat timing. The table gives the
failing path, the worst slack over the top's paths, and the most by which
any top register's hold slack reads kinder on the view than flat.

======  =====  =========  ======  ==========  ==========  ============
Corner  View   Path hold  Flat    Worst hold  Flat        Most kinder
======  =====  =========  ======  ==========  ==========  ============
SS      model  35.489     34.983  35.489      34.983      +0.505
SS      dense  36.145     34.983  36.145      34.983      +1.233
TT      model  24.996     24.927  23.336      23.336      +0.260
TT      dense  25.502     24.927  23.336      23.336      +0.870
FF      model  15.965     15.934  14.993      14.993      +0.166
FF      dense  16.218     15.934  14.993      14.993      +0.493
======  =====  =========  ======  ==========  ==========  ============

Setup figures equal flat timing on both views. The dense tables make
sign-off kinder than flat for hold at every corner, because they remove
the writing error that offset the lumped load's. They are therefore not
used: the top keeps reading the layout tool's model, and
``make views-band-dense`` writes the dense tables beside it for comparison.

4. Fix
======

The lumped port load cannot be written away in the view, since the error
depends on the top's wire on each net. The top's layout now holds every
band output to its minimum budget (run record `split-1`_): the top must
meet hold at its capturing registers with the band switching its outputs
8 ps after its mean clock, where release 1.3's top relied on the band's
clock-to-output (the sums were 17.6 ps short). The sums' hold paths thereby
gain their padding, and the top's worst hold at each corner moves off the
band's output arcs. On split-3's top the top's worst hold and setup on the
views equal flat timing at the slow and fast corners to 0.001 ps (34.755
and 9.312 ps of hold, 22.011 and 140.871 ps of setup, on the flow's
parasitics with release 1.3's hand-off constraints). The hand-off's
read-back of release 1.3.1 is in the release record.

5. Not done
===========

- The view's error stays above 0.1 ps on arcs into loads over 4 fF and
  reaches 5.7 ps at 83 fF, so the views miss the 0.1 ps aim. The loads
  that release 1.3.1's top puts on each band output were not listed
  against it.
- No margin or derate on the band's early output arcs was tried. It would
  keep every path from reading kinder than flat, but would move the
  top's figures away from flat timing by as much.
- The typical corner of split-3 was not timed.

.. _release-4: release-4.rst
.. _split-1: split-1.rst
