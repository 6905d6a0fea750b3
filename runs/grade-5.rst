.. ----------------------------------------------------------------------------
.. grade-5.rst : the closed layouts of release 1.3
.. ----------------------------------------------------------------------------

==================================================
Grade trial 5: repair on sign-off's extraction
==================================================

The flow of grade-4 with two changes. Routed stages are extracted in
OpenROAD from their DEF with the kit's cut resistances
(``flow/lib/extract.tcl``), and the repair stage (``flow/lib/repair.tcl``),
the final report (``flow/lib/report.tcl``) and the band's timing views read
that SPEF, ahead of the constraints. The repair's hold pass keeps the setup
margin, because the op_tdata ports need hold buffers and miss setup first.
This is the flow of release 1.3, and its layouts are the release's.

1. Results
==========

=================================  ===========  ===========
Point (ps)                         setup (SS)   hold (FF)
=================================  ===========  ===========
band, final report                 +31.3        +12.1
band, sign-off at 869 ps           +31.6        +12.2
top, routed                        +3.9         +8.0
top, after repair, final report    +12.4        +15.0
top, sign-off at 869 ps            +12.3        +15.0
=================================  ===========  ===========

The flow's final report now reads sign-off's figures within 0.3 ps. The
top's repair routed 599 nets again. The band did not need its repair
stage. The top holds 49,292 cells (SLVT 9.2%) and 2,068 hold buffers, and
the band 26,278 cells (SLVT 7.8%) and 1,575 hold buffers.

Both ECOs were made again on these databases by their scripts and signed
off at 869 ps (slack only): the changed band at +31.2 and +12.2 ps, the
changed top at +12.4 and +15.0 ps.

The band's power and static drop at 943 ps (band-ir-5) were 35.98 mW and
0.382%. The drop fell from grade-1's 0.475% with the same power, so it
follows where the cells sit under the grid rather than how many there are.

