.. ----------------------------------------------------------------------------
.. eco-2.rst : both ECOs on the databases of release 1.1
.. ----------------------------------------------------------------------------

==================================
ECO 2: revision on the 1.1 layout
==================================

Both ECO scripts ran again on the routed databases of band-route-7 and
top-route-9 (``make eco-band views-eco-band eco-top``).

1. Band
=======

The band's change (``flow/band/eco.tcl``, the first tile's read data forced to
zero) ran unchanged: band-eco-3 found its registers, spares and nets by query
and routed with no violation in 13 s. Its netlist was proved equal to the
revised RTL (``make equiv-eco``, 92 s).

2. Top
======

The top's change failed at first (top-eco-4, commit 1ee8792): the netlist
search of the points file found no net for ``blocked`` and stopped::

    blocked: none
    netsig: a point has no net

The top had been synthesized again on the new band's timing view, and the new
netlist has no net that carries blocked alone, neither true nor inverted.
Release 1.0's netlist had one (net _15733_ of its synthesis). The search for
parts of the ingress's head logic found the head's wait, the condition
that holds the head beat::

    stalled = !refused & !excess & blocked,   excess = head_dest ? wt_done : in_done

on net _13893_, with blocked inside it and used nowhere else, since pop is
``head_valid & active & !stalled``. The script now takes that net
(commit dbbfac1) and ORs the hold-off into it:

    stalled' = (!refused & head_dest & !wt_done & hold) | stalled

which equals the revised RTL's ``!refused & !excess & (blocked | (head_dest &
hold))``. The points file names stalled in place of blocked.

A first version (top-eco-5, at 1ee8792 with an earlier form of the script)
used an AND4 for the new term and an OR2 after it. It was not proved, since
the script was changed first: hold passed through both gates on a long wire
from the loader to the ingress and setup fell to +11.4 ps on the flow's
extraction (slot_filled[0] through the change's seven gates and the pop logic
to in_m_left[3]). The committed version forms the three early inputs in an
AND3 beside the ingress and lets hold, which arrives last, meet them in the
final AO21x2, with the hold gate itself an AO21x2 to drive the wire
(top-eco-6). The change's longest path then keeps 61.8 ps, and the top's worst
setup equals the base's (+22.6 ps). top-eco-6 places 18 new cells and takes no
spare (the first version took an OR2 spare, whose gate is now a new AO21x2).
It was proved equal to the revised RTL (8 s).

3. Budget
=========

The band places 60 new cells and takes 16 spares, and the top places 18 new
cells, both within the 300 cells a level that the revision allows.
