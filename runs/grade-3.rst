.. ----------------------------------------------------------------------------
.. grade-3.rst : the repair stage at 15 ps margins
.. ----------------------------------------------------------------------------

==========================================
Grade trial 3: repair margins of 15 ps
==========================================

The top's repair stage aimed 5 ps above the flow's margins
(``repair_setup_margin`` and ``repair_hold_margin`` 15 in
``flow/top/setup.tcl``), to cover the 5 ps by which sign-off read below the
flow in grade-2. The band's stage repairs only under 10 ps and did nothing.

===========================  ===========  ===========
Point (top, ps)              setup (SS)   hold (FF)
===========================  ===========  ===========
routed, flow's extraction    -6.2         +10.1
after repair, flow           +14.6        +15.1
sign-off at 869 ps           +9.4         +11.7
===========================  ===========  ===========

The repair routed 799 nets again, and the top holds 2,066 hold buffers
(release 1.2: 1,985). Sign-off passed, but again 3 to 5 ps below the flow,
so the margin only covered an error that grade-4 then showed to vary.
