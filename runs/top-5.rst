.. ----------------------------------------------------------------------------
.. top-5.rst : top grid matched to the chip feeds
.. ----------------------------------------------------------------------------

================================================
Top sign-off 5: grid matched to the chip's feeds
================================================

The top's static drop was the one item open after top-signoff-4 (commit
cb49e97): 6.07% on VSS and 5.68% on VDD at the centre of band 2, against the
top's 2.5%. Commit 9a1ba5f changes only the top's power grid and the feed
list, and top-signoff-5 ran the whole sign-off on the rebuilt top.

1. Cause
========

The analysis's current file of top-signoff-4 showed where the drop came from.
On every M6 supply pin of a band, the analysis puts a node at the band's
centre line (x = 83.484 um) and draws the band's share of current for that
pin there. The nearest M7 straps stood 5.5 um to either side, so each pin's
current ran 5.5 um along a 0.288 um M6 pin before it reached a via::

    M6,78.0320,287.7930,M6,83.4840,287.7930,2.929e-03
    M6,83.4840,287.7930,M6,88.8320,287.7930,2.306e-03

That run along the pin alone accounts for about 20 mV of the band's 42.5 mV.
The rest lay in the M8 and M9 mesh. Its straps stood at a 21.6 um pitch per
net, so most feeds sat between M8 crossings and their current ran along the
thin M9 (0.40 ohm a square in sign-off) before it met M8. The bank row showed
the same mesh drop without the bands' part: 25.0 mV at weight bank 1.

2. Fix
======

The grid was changed as follows (Block specification, section 9).

- Every M9 strap lies under one column of feeds, at the layer's widest 2 um,
  and the feed pattern is centred on the die (Integration notes, section 5).
- M8 runs at 8.75 um per rail, a quarter of the feed pitch, 2 um wide.
- Over the bands, M7 runs at 5.4 um per rail, with a VSS and VDD pair whose
  edges lie 64 nm to each side of the band's centre line.
- Each feed is a 10 um square footprint, given as points 2.5 um apart along
  each M9 strap of its net under it.

Candidate grids were compared with the same analysis on the routed database
of the earlier run, with its instance powers, before the layout was rebuilt.
Those runs were scratch work and are not kept. The chosen grid read 1.58%
on VDD and 1.64% on VSS there.

3. Result
=========

top-signoff-5 (commit 9a1ba5f) passed every check, drc included. Its only
failure was the pending row of the drop, which no longer failed::

    PASS  drc          3 of 3 items passed, 2200 s
    FAIL  ir           2 of 3 items passed, 1595 s
          fail pending/*: nothing fails under the pending row top:ir: remove the row
    SIGNOFF FAIL top (not signed off): 28 passed; failed: ir

The row was removed (commit eec0179), and top-signoff-6 ran the whole
sign-off again on the same layout::

    PASS  ir           2 of 2 items passed, 1011 s
    PASS  drc          3 of 3 items passed, 1892 s
    SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The table below compares the runs before and after the change.

======================== ================ ================ ================
Figure                   top-signoff-4    top-signoff-5    top-signoff-6
======================== ================ ================ ================
drop, VSS                6.07%            1.63%            1.63%
drop, VDD                5.68%            1.58%            1.58%
setup slack (SS)         12.3 ps          22.8 ps          22.8 ps
hold slack (FF)          4.1 ps           10.7 ps          10.7 ps
power                    231.4 mW         231.1 mW         231.1 mW
cell area                7,079 um2        6,898 um2        6,898 um2
wire length              485 mm           447 mm           447 mm
flat timing, func        +22.1 / +12.0    +21.7 / +10.1    same layout
                         (at 8c203e5)
flat timing, shift       not run          +722.8 / +10.1   same layout
======================== ================ ================ ================

Flat timing gives setup at the slow corner and hold at the fast one, in ps.
The grid change also moved the top's placement and routing, and setup and hold
came out better. The scan shift simulation passed on all 37 chains of
this layout.
