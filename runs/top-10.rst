.. ----------------------------------------------------------------------------
.. top-10.rst : the top's lost setup margin traced and recovered
.. ----------------------------------------------------------------------------

=====================================
Top layout 10: hold repair's padding
=====================================

Release 1.1's top signed off with 16.0 ps of setup, 10.1 ps less than
release 1.0's 26.1 ps, on the same op_tdata paths into the ingress skid
registers, and placed 3,460 hold buffers against 2,651. Both tops were
rebuilt for the trace: release 1.0 from commit fb20300 on a clean clone,
release 1.1 from the working build of commit 8273514. Each rebuild equalled
its release's database. Slack figures are the flow's, at the slow corner for
setup and the fast corner for hold, in ps, unless a row says sign-off.

1. Where the buffers went
=========================

Each hold buffer chain was followed back through buffers to the cell or
port that drives it. The table below counts the hold buffers by source.

=========================  ===========  ===========  ==========
Source                     release 1.0  release 1.1  top-route-10
=========================  ===========  ===========  ==========
band outputs               563          922          506
op_tdata ports             577          641          493
desc_data ports            534          491          389
egress registers           103          452          196
APB registers              0            189          76
drain registers            11           98           26
all                        2,651        3,460        1,985
=========================  ===========  ===========  ==========

The op_tdata buffers sit at the south pins in both releases (median 2.7 to
3.1 um from the pin, 2.25 and 2.50 buffers a port), and the skid register's
input gate lies 44 um from its pin in both. Placement did not move them.
In release 1.1 two more buffers stood between the gate and the skid
register on the worst path, and the global-route repair put two buffers in
the middle and two at the end of the cycle counter's carry path in the APB
registers.

2. Hold before and after each repair
====================================

Before any hold repair (the clock tree stage, on estimated wires), the
op_tdata paths read a worst and median hold slack of -23.3 / -5.1 ps in
release 1.0 and -29.4 / -8.8 ps in release 1.1. The tree of release 1.1 has
one level more in core_clk and in apb_clk (insertion delay 377.6 against
346.5 ps at the slow corner, spread 25.3 against 18.9 ps), and on the worst
path the skid register's clock arrives 37.9 ps after the reference
register's at the fast corner, against 29.0 ps in release 1.0. The route stage then repairs hold three times: on
global-routed wires, and after detailed routing when the band trunk's
surplus delay cells are taken out and hold falls under the 10 ps margin.

The op_tdata paths through the route stage read as follows (worst / median
hold, then worst setup).

=========================  ======================  ======================  ======================
Point in the route stage   release 1.0             release 1.1             top-route-10
=========================  ======================  ======================  ======================
global route, no repair    4.1 / 15.1, +48.2       3.7 / 12.7, +23.5       3.7 / 12.7, +23.5
after its hold repair      25.3 / 29.4, +27.0      13.7 / 23.6, +24.9      10.1 / 14.4, +30.5
routed, trunk changed      20.7 / 29.2, +34.7      7.2 / 21.9, +34.0       5.7 / 13.0, +45.6
final                      20.7 / 29.2, +34.7      18.9 / 27.1, +22.6      10.1 / 14.7, +45.6
=========================  ======================  ======================  ======================

Only 37 (release 1.0) and 90 (release 1.1) op_tdata ends missed the margin
on global-routed wires, but the repair lifted the median by 11 to 14 ps,
because it also pads ends that already meet the margin. In release 1.0 the
routed hold stayed at 11.8 ps after the trunk change and no repair
followed. In release 1.1 it was 7.2 ps, so the routed repair ran, found 10
ends under the margin and added 499 buffers, 83 of them on op_tdata paths
that met: their worst setup fell from +34.0 to +22.6 ps. That repair, and
the padded global-route repair on the counter, are the lost margin.

3. Attempts
===========

Both attempts change only the top's route stage. Each was judged at global
route and on the routed database before a sign-off run.

1. Routed repair without padding (top-route-10a). The repair after the
   trunk change brings ends under the margin up to it and pads no others:
   5 buffers instead of 499, op_tdata setup +34.0 ps, hold +10.3 ps. The
   top's worst path became the cycle counter (+22.9 ps), whose buffers came
   from the global-route repair. Not signed off.
2. Both route-stage repairs without padding (top-route-10). op_tdata setup
   is +30.5 ps at global route and +45.6 ps routed; the worst path is the
   ingress head register at +39.9 ps, hold +10.1 ps, 1,985 hold buffers.
   Sign-off's timing group on this database (top-timing-10) gave setup
   +34.8 ps and hold +8.9 ps at the fast corner, against release 1.0's
   +26.1 ps. The clock tree stage's own repair, on estimated wires, still
   pads, and keeps the routed hold within the margin after the trunk
   change.

The level's route settings turn the padding off (``hold_padding 0`` in
``flow/top/route.tcl``); the band keeps it, and its database is unchanged.
Sign-off hold is now 1.2 ps under the flow's, and the margin of 10 ps over
the 8 ps uncertainty still holds it above zero.
