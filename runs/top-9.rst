.. ----------------------------------------------------------------------------
.. top-9.rst : top following the 46% band
.. ----------------------------------------------------------------------------

===============================
Top layout 9: outline for 1.1
===============================

top-route-9 laid the top out around the band of band-route-7 (die 144.234 x
71.28 um), at commit 1ee8792. The Block specification, section 8.3, gives the
outline: the height follows four band heights (411.75 um, 8.64 um lower), and
the width loses 2.27 um so that the die stays within 5% of 1:2.6.

1. Choice of channel
====================

A top of the frozen width over the lower bands would stand at 1:2.46, 5.4%
from 1:2.6, and the floorplan rule would refuse it. The congestion map of
release 1.0's top, from a global route of its clock tree database, showed
where width could go. Its east channel, where the ``sum_`` buses of all four
bands run down to the drain, is the busiest part of the die on M3, M5 and M7,
while the west channel, which carries the ``ctl_`` bundles up and the test
and control pins, reads about half as busy. The west channel was narrowed
from 10 to 8 um, and the east channel kept its 12 um. The bank pitch follows
the width (27.37 um), leaving a 10.65 um channel west of each bank.

2. Placement and global route
=============================

The top was synthesized again, because the band's slow timing view is one of
its inputs, and laid out with every other setting unchanged. Slack is the
flow's estimate at the slow corner (setup) and the fast corner (hold), in ps.

=============================  ================  ================
Figure                         release 1.0       top-route-9
=============================  ================  ================
placed setup                   +41.9             +39.3
global route overflow          0                 0
global route setup / hold      -76.6 / -5.5      -4.3 / -21.6
after repair setup / hold      +27.0 / +10.6     +24.1 / +11.3
routed setup / hold            +34.7 / +11.8     +22.6 / +12.8
router violations              0                 0
cells (area)                   6,909 um2         7,039 um2
=============================  ================  ================

The congestion map of the first global route (``make congestion-top``)
reads as below against release 1.0's. Its figures over 100% lie in the east
channel and at the band channels' crossings, where the guides of the column
and sum buses overlap in single gcells; the router itself reported no
overflow in either run.

=====  ========================  ========================
Layer  gcells over 100%, 1.0     gcells over 100%, top-9
=====  ========================  ========================
M3     282                       269
M4     2                         9
M5     206                       170
M6     30                        65
M7     170                       155
=====  ========================  ========================

The routed top meets setup with 22.6 ps on the flow's extraction, 12 ps less
than release 1.0. The worst paths are still op_tdata into the ingress's skid
registers, whose budget counts from a reference register's clock and whose
hold repair adds three buffers (about 130 ps) to each. The floorplan rule
passes: 1:2.49 within 2.47 to 2.73, bank channels at most 10.66 um and band
channels 2.16 um.

3. Feeds
========

The chip's connection pattern is centred on the die, so the narrower die
takes nine columns of connections (five VSS, four VDD) from x = 13.187 um,
where release 1.0 had ten from 5.571 um. The route stage writes the new list
(build/top/power_sources.toml), and the sign-off configuration's copy
(signoff/top_power.toml) was still release 1.0's. It was copied again before
the sign-off, and ``make check-feeds`` now fails a sign-off whose copy differs
from the routed top's list, as it did on the old copy.
