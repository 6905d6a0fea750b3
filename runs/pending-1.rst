.. ----------------------------------------------------------------------------
.. pending-1.rst : the band's utilization miss on the pending list
.. ----------------------------------------------------------------------------

=========
pending-1
=========

1. What changed
===============

Release 1.4 lays the band out in the outline fixed at RTL freeze, where it
uses 44.3% of the free core routed (44.4% in the revision) and 41.2%
placed, against the windows of its 46% target, 45.1% to 46.9% routed and
41.5% to 46.9% placed. Up to commit 2399bbe the utilization rule passed a
band up to two points under its window, with a MISS line and exit 0, and
the miss stood on no pending list.

From commit 2399bbe on:

- ``checks/utilization.tcl`` fails every band outside its window again.
- ``signoff/pending`` lists the miss under the project's key
  ``utilization`` (no colon, so not one of the sign-off command's keys),
  with its figures and cause.
- ``checks/pending.py`` runs a step against that list. It reports MISS and
  exits 0 only where the step fails on the listed item alone, at a figure
  that the row gives. The step fails where it is not listed, fails on
  another item, can't run (no closing count), measures another figure, or
  passes while listed.
- ``make -f checks/checks.mk check-utilization``, which CI and ``make
  signoff`` call, runs the rule under ``checks/pending.py``. ``make
  signoff`` closes with the rows of the list.

Nothing in the RTL, constraints, flow or layout changed, and no layout or
sign-off run was made.

2. The rule on the present band
===============================

util-rule-1 runs the rule alone, without the pending list, on the routed
and the placed band of the working build at commit 2399bbe. Both DEFs equal
release-6's and release-7's byte for byte (SHA-1 bdc32a3b and 4edecef8).
It fails both, with exit 1 (result lines of its log)::

    CHECK_STAGE=final, build/band/final.def
    PASS     placed cells                   26326 cells, 0 unplaced                  all placed
    PASS     core less macros               8701.7 um2 (core 10146.3, macros 1444.6) above 0
    FAIL     utilization                    44.3% (3855.7 um2 of cells)              45.1% to 46.9% at final, floorplan 46%
    utilization band: 2 passed, 1 failed, 0 not run
    exit 1

    CHECK_STAGE=gpl, build/band/gpl.def
    PASS     placed cells                   23401 cells, 0 unplaced                  all placed
    PASS     core less macros               8701.7 um2 (core 10146.3, macros 1444.6) above 0
    FAIL     utilization                    41.2% (3585.1 um2 of cells)              41.5% to 46.9% at gpl, floorplan 46%
    utilization band: 2 passed, 1 failed, 0 not run
    exit 1

The revision's routed band (``build/eco/band/final.def``) fails the same
way at 44.4% (3860.6 um2 of cells).

3. The step under the pending list
==================================

``make -f checks/checks.mk CHECK_STAGE=final check-utilization`` on the
same build, with ``CHECK_BUILD`` set to ``build``, ``build/eco`` and
``build/eco3``, and at ``CHECK_STAGE=gpl``: each prints the rule's FAIL
line, then a MISS line with the row, and exits 0, at 44.3%, 44.4%, 44.4%
and 41.2%.

``make -f checks/checks.mk check-selftest``: 26 passed, 0 failed. The seven
cases of the pending list are a listed miss at its figure (exit 0 with a
MISS line) and six bad inputs, each seen to fail with exit 1: the miss not
listed, the listed step failing on a second item, the listed step that
can't run, the listed miss at another figure (43.2%), the listed step
that passes, and a row without figure or cause.

4. CI with the row
==================

ci-32 is ``.ci/run`` on a clean clone of commit 6ba93b0 with an empty build
folder and an empty HOME, in 12 minutes. It closed with::

    MISS  utilization  (1 s), listed miss:
          MISS     utilization                    41.2% (3585.1 um2 of cells)              41.5% to 46.9% at gpl, floorplan 46%; listed in signoff/pending: [the row]
    PASS  slvt-share  (0 s)
    PASS  checks-selftest  (3 s)
    1 listed misses of signoff/pending, not counted as passed
    24 passed, 0 failed

The utilization step's log holds the rule's own FAIL line at 41.2% before
the MISS line; the rule self-test gave 26 passed, 0 failed.
