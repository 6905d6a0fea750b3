.. ----------------------------------------------------------------------------
.. grade-1.rst : both levels closed at 869 ps by the released flow
.. ----------------------------------------------------------------------------

==========================================
Grade trial 1: the released flow at 869 ps
==========================================

The released layouts miss the 1150 grade: the band by about 22 ps on the
PE precision flags into the fusion trees (+52.3 ps at 943 ps), the top on
its op\_ port paths and register paths. The first trial ran the released
flow unchanged with GRADE=1150, so that synthesis, placement repair, the
tree stage's repairs and the route stage's repairs all worked at 869 ps,
with the band's budgets of the plan's first guess (column 433, ctl 476,
core_rst 526, sum 626 ps, each leaving the band its 943 ps room). It was
built from the working tree after commit 8c3ef46 in a trial folder and
signed off there with ``-D build`` and ``--only slack,clocks,electrical``.

1. Results
==========

The band closed at the first attempt, with about the released area. The
top missed setup by 8.7 ps and kept 1.7 ps of hold (figures in ps, sign-off
at the slow corner for setup and the fast corner for hold; the top's
release-3 column is at 943 ps).

========================  ===========  ===========  ==============
Figure                    band         top          top, release-3
========================  ===========  ===========  ==============
Flow route setup / hold   +38.2 / 13.0 -6.4 / 10.1  +39.9 / 10.1
Sign-off setup, 869 ps    +42.1        -8.7         --
Sign-off hold             +13.9        +1.7         +8.9
Cells                     26,337       48,743       49,029
Cell area (um2)           3,851.2      6,850.4      --
SLVT share                7.4%         8.6%         7.7%
========================  ===========  ===========  ==============

The band's power and static drop at 943 ps on this layout (band-ir-1) were
35.98 mW and 0.475%, against 36.0 mW and 0.485% in release-3, so the closure
added no power that the 0.5% limit at 1.06 GHz would feel.

Sign-off's slack report of the top:

::

    FAIL  slack        38 of 39 items passed, 195 s
          fail setup/func/SS: -0.008688 ns (at least 0), op_tdata[45] to
          u_ingress.entry_data[0][45]$_DFFE_PP_/D; 14 of 22486 endpoints miss,
          by 0.05769 ns in all

2. Cause
========

All 14 missed ends are op_tdata bits into the ingress skid registers. On
the worst path the port is followed by four hold buffers (150 ps at the slow
corner), three from the tree stage's hold repair and one from the route
stage's. With them the path's hold slack at the fast corner is 36.4 ps, 26
ps above the margin, so one or two of them were not needed. The tree
stage's repair still padded ends that met the margin on estimated wires,
where the route stage has lifted only missed ends since release 1.2.

The port paths have a narrow window. Their input delay counts from the
reference register at the mean arrival, with no reconvergence credit, so
the skid register's early clock at the slow corner (294 against 339 ps)
costs setup and its late clock at the fast corner (206 against 173 ps)
costs hold. Within 869 - 567 - 28 ps, a path must take 120 to 216 ps at
the slow corner.

3. Fix
======

The band keeps this flow (grade-4 and grade-5 rebuild it on derived
budgets). For the top, grade-2 lifts only missed ends at the tree stage as
well, and repairs the last misses on the routed database.
