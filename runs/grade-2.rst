.. ----------------------------------------------------------------------------
.. grade-2.rst : the top with a repair stage on the routed database
.. ----------------------------------------------------------------------------

=============================================
Grade trial 2: repair on the routed database
=============================================

Two changes to the top against grade-1, both from its cause. The tree
stage's hold repair lifts only the ends that miss the margin
(``hold_padding 0`` now in ``flow/top/setup.tcl``, read by the tree and
route stages). A new stage, ``repair``, reads the routed database with its
extracted wires, repairs setup to the setup margin and hold to the hold
margin, legalizes the new and resized cells with every other cell locked,
and routes again the nets whose connections or cells changed. The route
stage writes ``routed.odb`` and the repair stage ``final.odb``. Built from
the working tree in a trial folder, as grade-1.

1. Results
==========

===========================  ===========  ===========
Point (top, ps)              setup (SS)   hold (FF)
===========================  ===========  ===========
routed, flow's extraction    -6.2         +10.1
after repair, flow           +10.0        +10.1
sign-off at 869 ps           +5.1         +4.8
===========================  ===========  ===========

The repair routed 413 nets again. The tree stage's change alone moved the
routed setup by 0.2 ps only, so the port paths' buffers come mostly from
the route stage's repair on global-routed wires.

2. What it left
===============

Sign-off read the top 5 ps below the flow on both checks. Its worst hold
path is a scan hop between two cycle-counter flops of the APB registers
(cycles_int4[27] to cycles_int4[28], SI), where the two leaves' arrivals
differ by 30 ps at the fast corner. grade-3 raises the stage's margins to
15 ps, and grade-4 finds the cause of the gap.
