.. ----------------------------------------------------------------------------
.. band-1.rst : first full sign-off of the routed band
.. ----------------------------------------------------------------------------

================================================
Band sign-off 1: clock pin slew under the banks
================================================

The first full sign-off of the routed band (commit 4a72a39) passed slack,
electrical, placement, grid, routing, drc and lvs. Of the layout and timing
checks only clocks failed. The function checks could not build the bench,
which is not a fault of the layout, and ir had no power figure without it.

1. Failure
==========

Sign-off reported the clock pin slew at the typical corner::

    FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 66.489 ps (at most 60),
          g_row[1].g_col[6].u_pe.u_fusion.group_q[2][1]$_DFF_P_/CLK; 106 of 4761 pins over

2. Cause
========

The worst pins share one leaf, clknet_leaf_153_core_clk, a BUFx8 driving
26 registers and the clock pin of u_bank_3, 14 to 24 um away at the bank's
pin edge. The flow hung each bank on the nearest register leaf after the
tree. A bank clock pin carries 25 fF, as much as the 26 register pins of
the leaf together, so the leaf's edges slowed to 94 ps at the slow corner
on the routed wires, against 50 ps in the tree builder's estimate. A tighter
slew aim (40 ps) only took the worst pin to 80 ps, and smaller clusters (20
sinks) made it worse (130 ps), since the bank's share of the leaf grew.

3. Fix
======

Each bank now gets its own buffer, a twin of the nearest leaf buffer on that
leaf's parent net, placed at the bank's clock pin (commit 402dff2). The
bank then arrives with the registers' latency, and no register leaf carries
a bank.

The table below gives the routed band before and after, from the flow's
own extraction at the slow corner.

==================== ============ ============
Figure               before       after
==================== ============ ============
worst clock slew     93.8 ps      52.5 ps
register spread      25.8 ps      12.2 ps
setup WNS (slow)     35.0 ps      34.2 ps
hold WNS (fast)      11.9 ps      13.7 ps
==================== ============ ============

4. Not checked here
===================

bench, coverage, mutants, gatesim and power stopped on the same error: the
band's bench file list has no model of fakeram_256x128, which the top's RTL
instantiates. structure failed on test_mode, an unread input of the band
that has no [[allow]] entry. Both lie in the sign-off configuration and the
RTL. record failed because the run was made without --record.
