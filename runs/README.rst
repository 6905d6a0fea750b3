.. ----------------------------------------------------------------------------
.. README.rst : layout and sign-off runs of the band and the top
.. ----------------------------------------------------------------------------

====
Runs
====

The band and the top are laid out by the Makefile's stages (synthesis,
floorplan, global placement, placement, clock tree, routing, GDS) and signed
off by ``make signoff``, the band first. The tools that run each stage are
listed in ``tools/README.rst``.

1. Table of runs
================

Each row below is one run, named by the commit that it was made from. Flow
figures come from the route stage's own extraction: setup at the slow
corner, hold at the fast corner, both in ps. Sign-off rows give sign-off's
worst setup and hold over all corners of the functional mode. Area is the
placed standard-cell area without fill. DRC counts the router's markers for
flow rows and the deck's for sign-off rows.

==================== ======= ===== ============== ====== ====== ===== ======== === ====== ==========================================
Run                  Commit  Level Reached        WNS    TNS    Hold  Overflow DRC Area   Result
==================== ======= ===== ============== ====== ====== ===== ======== === ====== ==========================================
band-route-1         4a72a39 band  GDS            +35.0  0      +11.9 0        0   3827   routed, `band-route-1`_
band-signoff-1       4a72a39 band  full sign-off  +40.0  0      +11.6 0        0   3827   FAIL clocks: slew 66.5 ps, `band-1`_
top-route-1          4a72a39 top   detailed route --     --     --    0        --  6659   DRT-0073 on 4,206 pins, `top-route-1`_
band-signoff-2       402dff2 band  full sign-off  +39.1  0      +12.5 0        0   3812   FAIL bench list, structure
top-route-2          e65a9b1 top   GDS            +29.4  0      +10.5 0        0   6666   band pins 37 ps late, `top-route-2`_
top-signoff-1        e65a9b1 top   full sign-off  +32.2  0      +8.5  0        0   6403   FAIL shift resets, ports, `top-1`_
band-signoff-3       eb0b5a3 band  full sign-off  +40.6  0      +10.3 0        0   3827   FAIL ir 0.69 %, gatesim, `band-3`_
band-route-5         dc90a21 band  GDS            +38.8  0      +10.5 0        0   3878   routed
top-route-5          dc90a21 top   GDS            +15.9  0      +15.3 0        0   6963   band pins within 10 ps
band-signoff-4       dc90a21 band  full sign-off  +41.4  0      +11.6 0        0   3840   FAIL gatesim only, `band-4`_
top-signoff-2        dc90a21 top   full sign-off  +18.5  0      +12.8 0        0   6700   FAIL slew, shift hold, ir, `top-2`_
band-route-6         9e1313a band  GDS            +37.3  0      +12.9 0        0   3891   new RTL, not signed off
top-route-6          9e1313a top   GDS            +52.1  0      +11.5 0        0   7107   flat: bands +7 ps, +8 ps
top-timing-6         9e1313a top   timing group   +54.4  0      +9.2  --       --  --     PASS all 8 timing checks
band-signoff-5       8c203e5 band  full sign-off  +44.5  0      +12.9 0        0   3854   SIGNOFF PASS, `band-5`_
top-signoff-3        8c203e5 top   full sign-off  +23.5  0      +11.6 0        0   6975   FAIL crossings, gatesim, ir 6.1 %, `top-3`_
band-signoff-6       cb49e97 band  full sign-off  +44.5  0      +12.9 0        0   3854   SIGNOFF PASS (frozen RTL)
top-signoff-4        cb49e97 top   all but drc    +12.3  0      +4.1  0        --  7079   ir open 6.1 %, all else PASS
top-route-7          9a1ba5f top   GDS            +14.4  0      +10.1 0        0   6896   grid matched to the feeds
top-signoff-5        9a1ba5f top   full sign-off  +22.8  0      +10.7 0        0   6898   FAIL stale pending row only, `top-5`_
top-signoff-6        eec0179 top   full sign-off  +22.8  0      +10.7 0        0   6898   SIGNOFF PASS, `top-5`_
top-timing-7         eec0179 top   flat timing    +21.7  0      +10.1 --       --  --     shift +722.8, +10.1
make-signoff-1       720c36b both  full sign-off  +22.8  0      +10.7 0        0   6898   SIGNOFF PASS both, clean clone, 55 min
band-eco-1           9b5c666 band  GDS, ECO 2     +37.3  0      +13.0 0        0   3858   76 cells, 16 of them spares, `eco-1`_
top-eco-1            4c1b987 top   GDS, ECO 1     -182.6 -8106  +10.0 0        0   6896   start from the netlist, spares, `eco-1`_
top-eco-2            9b5c666 top   GDS, ECO 1     +14.4  0      +10.0 0        0   6898   17 new cells beside the loader, `eco-1`_
band-eco-signoff-1   9b5c666 band  full sign-off  +44.5  0      +13.4 0        0   3859   SIGNOFF PASS, revision, `eco-1`_
top-eco-signoff-1    9b5c666 top   full sign-off  +21.9  0      +10.7 0        0   6900   SIGNOFF PASS, revision, `eco-1`_
top-eco-timing-1     9b5c666 top   flat timing    +21.5  0      +10.0 --       --  --     revision, shift +722.8, +10.0
make-signoff-2       b05432f all   full sign-off  +21.9  0      +10.7 0        0   6900   SIGNOFF PASS all four, clean clone, 103 min
reset-path-1         8d56266 top   flat timing    -3.7   --     --    --       --  --     chip rule for the reset misses op_tready, `reset-1`_
top-route-8          cac8b6d top   GDS            +34.7  0      +11.8 0        0   6909   synchronous reset assertion, `reset-1`_
band-signoff-7       cac8b6d band  full sign-off  +44.5  0      +12.9 0        0   3854   SIGNOFF PASS, band unchanged
top-signoff-7        cac8b6d top   full sign-off  +26.1  0      +11.8 0        0   6909   SIGNOFF PASS, ir 1.79 %
top-eco-3            cac8b6d top   GDS, ECO 1     +34.7  0      +11.8 0        0   6911   17 cells, on top-route-8
band-eco-signoff-2   cac8b6d band  full sign-off  +44.5  0      +13.4 0        0   3859   SIGNOFF PASS, revision
top-eco-signoff-2    cac8b6d top   full sign-off  +26.1  0      +11.8 0        0   6911   SIGNOFF PASS, revision
top-timing-8         cac8b6d top   flat timing    +37.3  0      +12.0 --       --  --     shift +689.0, +12.0
top-eco-timing-2     cac8b6d top   flat timing    +37.3  0      +12.0 --       --  --     revision, shift +689.0, +12.0
release-try-1        15b9ed4 all   own checks     --     --     --    --       --  --     SIGNOFF ERROR, --record refused with --release
release-1            fb20300 all   full sign-off  +26.1  0      +11.8 0        0   6909   SIGNOFF PASS all four, release bars, 90 min, `release-1`_
band-route-7         018ee5b band  GDS            +43.9  0      +13.0 0        0   3843   core at 46%: 45.9%, `band-7`_
band-partial-1       018ee5b band  ir, slack, ... +52.3  0      +11.9 0        --  3843   ir 0.485 %, grid kept, `band-7`_
top-route-9          1ee8792 top   GDS            +22.6  0      +12.8 0        0   7039   west channel 8 um, 1:2.49, `top-9`_
top-eco-4            1ee8792 top   ECO 1          --     --     --    --       --  --     no net for blocked, `eco-2`_
top-eco-5            1ee8792 top   GDS, ECO 1     +11.4  0      +12.8 0        0   7041   stalled net, AND4 and OR2, `eco-2`_
top-eco-6            dbbfac1 top   GDS, ECO 1     +22.6  0      +12.8 0        0   7042   18 cells, proved equal, `eco-2`_
band-eco-3           018ee5b band  GDS, ECO 2     +43.9  0      +13.0 0        0   3848   script unchanged, proved equal, `eco-2`_
band-signoff-8       8dc439e band  full sign-off  +52.3  0      +11.9 0        0   3843   SIGNOFF PASS, ir 0.485 %, `signoff-8`_
top-signoff-8        8dc439e top   full sign-off  +16.0  0      +13.4 0        0   7041   SIGNOFF PASS, ir 1.88 %, `signoff-8`_
top-timing-9         8dc439e top   flat timing    +12.9  0      +12.8 --       --  --     shift +711.0, +12.8; reset to op_tready
band-eco-signoff-3   8dc439e band  full sign-off  +52.3  0      +11.9 0        0   3848   SIGNOFF PASS, revision, 76 cells
top-eco-signoff-3    8dc439e top   full sign-off  +16.0  0      +13.4 0        0   7043   SIGNOFF PASS, revision, 18 cells
top-eco-timing-3     8dc439e top   flat timing    +12.8  0      +12.7 --       --  --     revision, shift +711.0, +12.7
release-2            863abb7 all   full sign-off  +16.0  0      +11.9 0        0   7041   SIGNOFF PASS all four, release bars, 80 min, `release-2`_
top-route-10a        8273514 top   GDS            +22.9  0      +10.3 0        0   --     routed repair unpadded, uncommitted, `top-10`_
top-route-10         fe96da3 top   GDS            +39.9  0      +10.1 0        0   6912   both route repairs unpadded, `top-10`_
top-timing-10        fe96da3 top   timing group   +34.8  0      +8.9  --       --  --     sign-off timing, 1,985 hold buffers
signoff-9            964ab95 all   full sign-off  +34.8  0      +8.9  0        0   6912   SIGNOFF PASS all four, 39 min, `signoff-9`_
handoff-9            964ab95 top   hand-off       +34.6  0      +8.9  --       --  --     FAIL typical hold 0.707 ps off, `signoff-9`_
signoff-10           f02656b all   full sign-off  +34.8  0      +8.9  0        0   6912   SIGNOFF PASS all four, figures of signoff-9
handoff-10           0bcf7df top   hand-off       +34.8  0      +8.9  --       --  --     PASS, read back in OpenSTA, equal to sign-off
release-3            0bcf7df all   full sign-off  +34.8  0      +8.9  0        0   6912   SIGNOFF PASS all four, release bars, 44 min, `release-3`_
band-grade-1         8c3ef46 band  slack at 869   +42.1  0      +13.9 --       --  3851   released flow at 869 ps, uncommitted, `grade-1`_
band-ir-1            8c3ef46 band  power, ir      --     --     --    --       --  3851   drop 0.475 % at 943 ps, 36.0 mW, `grade-1`_
top-grade-1          8c3ef46 top   slack at 869   -8.7   -57.7  +1.7  --       --  6850   FAIL op_tdata hold buffers, `grade-1`_
top-grade-2          8c3ef46 top   slack at 869   +5.1   0      +4.8  --       --  6841   repair stage, flow read +10.0, `grade-2`_
top-grade-3          8c3ef46 top   slack at 869   +9.4   0      +11.7 --       --  6852   repair margins 15 ps, `grade-3`_
band-grade-4         8c3ef46 band  slack at 869   +31.6  0      +12.2 --       --  3844   budgets from the routed top, `grade-4`_
top-grade-4          8c3ef46 top   slack at 869   -0.5   --     +5.3  --       --  6954   FAIL, flow read +2.3: extraction, `grade-4`_
band-grade-5         8c3ef46 band  slack at 869   +31.6  0      +12.2 --       --  3844   layout of grade-4, views on new SPEF, `grade-5`_
band-ir-5            8c3ef46 band  power, ir      --     --     --    --       --  3844   drop 0.382 % at 943 ps, 36.0 mW, `grade-5`_
top-grade-5          8c3ef46 top   slack at 869   +12.3  0      +15.0 --       --  6897   OpenROAD extraction, flow read +12.4, `grade-5`_
band-eco-grade-5     8c3ef46 band  slack at 869   +31.2  0      +12.2 --       --  --     revision on grade-5, `grade-5`_
top-eco-grade-5      8c3ef46 top   slack at 869   +12.4  0      +15.0 --       --  --     revision on grade-5, `grade-5`_
signoff-11           14f441a all   full sign-off  +12.3  0      +12.2 0        0   6899   SIGNOFF PASS all eight, 93 min, top at 943 ps on wrong band power
signoff-11b          51d879b top   full sign-off  +38.3  0      +15.0 0        0   6899   SIGNOFF PASS, band power of its grade, 1.878 %
handoff-11           5627e40 top   hand-off       --     --     --    --       --  --     FAIL stale flat reports after a refactor, read-backs written
release-4            02f3e9b all   full sign-off  +12.3  0      +12.2 0        0   6899   SIGNOFF PASS all eight, release bars, 89 min, `release-4`_
handoff-12           02f3e9b top   hand-off       +12.3  0      +14.1 --       --  --     FAIL slow hold 0.506 ps off; bundles FAIL col_in, `release-4`_
bundles-1            02f3e9b top   bundle trace   --     --     --    --       --  --     col_in 537.1 ps: bank 0 read registers by the bank, `bundles-1`_
views-1              02f3e9b band  view error     --     --     --    --       --  --     lumped port load 1.19 ps; dense tables kinder, `views-1`_
top-split-1          960e9ab top   slack at 869   +18.8  0      +15.1 --       --  6852   budget views, col_in 349.8 ps, sums -10.8 ps FF, `split-1`_
top-split-2          960e9ab top   slack at 869   +24.0  0      +14.6 --       --  6894   FF bounds on col_out: 1,884 ends under margin, `split-1`_
top-split-3          bae1c82 top   slack at 869   +20.5  0      +15.0 --       --  6896   every bundle fits at both corners, `split-1`_
signoff-12           88586bf all   full sign-off  +29.9  0      +12.2 0        0   6896   SIGNOFF PASS all eight, bundles PASS, 98 min
handoff-13           5e9af52 top   hand-off       +29.9  0      +14.1 --       --  --     PASS, read-back equal to sign-off, bundles PASS
release-5            5e9af52 all   full sign-off  +29.9  0      +12.2 0        0   6896   SIGNOFF PASS all eight, release bars, 102 min, `release-5`_
handoff-14           5e9af52 top   hand-off       +29.9  0      +14.1 --       --  --     PASS, read-back equal to sign-off, bundles PASS, `release-5`_
eco3-route-0         --      top   GDS            -188.5 -446.8 +29.1 0        0   6900   read-back on the whole next bit, `eco3-1`_
eco3-trial-1         --      top   edit           --     --     --    --       --  --     M2 and M3 only: _03654_ wired on M4, `eco3-1`_
eco3-route-1         61ea679 top   GDS            +10.5  0      +12.4 0        0   6900   14 spares, 37 nets on M2 to M4, `eco3-1`_
signoff-13           5b3769d top   full sign-off  +30.1  0      +15.0 0        0   6900   SIGNOFF PASS top-eco3 and top_1150-eco3, `eco3-1`_
ci-28                5b3769d all   CI             --     --     --    --       --  --     25 passed, 0 failed, 16 min beside signoff-13
band-route-8         0b363c5 band  GDS            +32.2  0      +11.7 0        0   3856   frozen outline, 44.3% utilization, `release-6`_
top-route-11         0b363c5 top   GDS            -2.4   -2.4   +15.1 0        0   --     frozen outline, op_tready in the flow, `release-6`_
top-slack-11         0b363c5 top   slack at 869   +3.6   0      +15.1 --       --  --     op_tlast into the ingress, `release-6`_
eco3-route-2a        0b363c5 top   slack at 869   -213.7 --     --    0        0   --     FAIL read-back, 20 slews, one cluster, `release-6`_
top-route-12         c3e81f8 top   GDS            +15.0  0      +12.5 0        0   7007   second spare cluster, `release-6`_
eco3-route-2         c3e81f8 top   GDS            +11.8  0      +11.0 0        0   7009   15 spares, 37 nets, slack +15.9 at 869, `release-6`_
bench-2              d321ecd top   bench, gatesim --     --     --    --       --  --     PASS six top configurations, DONE_COUNT bench
ci-29                d321ecd all   CI             --     --     --    --       --  --     24 passed, 0 failed, 1 listed miss, 18 min
release-6            d321ecd all   full sign-off  +15.9  0      +11.7 0        0   7007   SIGNOFF PASS all ten, 137 min, `release-6`_
handoff-15           d321ecd top   hand-off       +15.9  0      +12.8 --       --  --     PASS three folders, read-back equal to sign-off
release-7            8b47110 all   full sign-off  +15.9  0      +11.7 0        0   7007   SIGNOFF PASS all ten, release bars, 132 min
ci-30                26f5ae9 all   CI             --     --     --    --       --  --     24 passed, 0 failed, 1 listed miss, 13 min
util-rule-1          2399bbe band  own rule       --     --     --    --       --  --     FAIL utilization 44.3% routed, 41.2% placed, `pending-1`_
ci-32                6ba93b0 all   CI             --     --     --    --       --  --     24 passed, 0 failed, 1 listed miss of the list, 12 min
==================== ======= ===== ============== ====== ====== ===== ======== === ====== ==========================================

.. _band-route-1: band-route-1.rst
.. _band-1: band-1.rst
.. _top-route-1: top-route-1.rst
.. _release-6: release-6.rst
.. _top-1: top-1.rst
.. _top-route-2: top-route-2.rst
.. _band-3: band-3.rst
.. _band-4: band-4.rst
.. _top-2: top-2.rst
.. _band-5: band-5.rst
.. _top-3: top-3.rst
.. _top-5: top-5.rst
.. _eco-1: eco-1.rst
.. _reset-1: reset-1.rst
.. _release-1: release-1.rst
.. _release-2: release-2.rst
.. _signoff-8: signoff-8.rst
.. _band-7: band-7.rst
.. _top-9: top-9.rst
.. _eco-2: eco-2.rst
.. _top-10: top-10.rst
.. _signoff-9: signoff-9.rst
.. _release-3: release-3.rst
.. _grade-1: grade-1.rst
.. _grade-2: grade-2.rst
.. _grade-3: grade-3.rst
.. _grade-4: grade-4.rst
.. _grade-5: grade-5.rst
.. _release-4: release-4.rst
.. _release-5: release-5.rst
.. _eco3-1: eco3-1.rst
.. _bundles-1: bundles-1.rst
.. _views-1: views-1.rst
.. _split-1: split-1.rst
.. _pending-1: pending-1.rst

make-signoff-1 is ``make signoff`` on a clean clone at commit 720c36b: both
levels rebuilt from the RTL, both sign-off runs (SIGNOFF PASS for the band and
for the top), flat timing, the own rules, the scan shift through all 43
chains and the four-state simulation, in 55 minutes on six threads. Its
figures equal those of band-signoff-6, top-signoff-6 and top-timing-7. The
grid's feed list that the route stage wrote equalled the committed
``signoff/top_power.toml``.

make-signoff-2 is ``make signoff`` on a clean clone at commit b05432f, with
the revision: the frozen levels rebuilt from the RTL and signed off (SIGNOFF
PASS for the band and the top), then both ECOs made on those databases and
signed off (SIGNOFF PASS for band-eco and top-eco), with flat timing, the own
rules, the scan shift and the four-state simulation for each, and the
equivalence of the changed netlists with the revised RTL, in 103 minutes on
six threads. The changed databases equal those of band-eco-1 and top-eco-2
byte for byte, and the revision's sign-off figures equal those recorded.

release-1 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone at
commit fb20300, the commit of release 1.0: both levels rebuilt from the RTL,
both ECOs made on those databases, the four sign-off runs under the release
bars (no open item, every figure within 2% of runs/signoff.csv) and every own
script, followed by ``make handoff``. release-try-1, the same at 15b9ed4,
stopped at each sign-off run, because signoff refuses to write the record in
a release run.

signoff-10 is ``make signoff THREADS=6`` in an empty working build on a new
build machine at commit f02656b. It gave SIGNOFF PASS for all four runs
with the figures of signoff-9. A change to ``tools/tools.mk`` during the run
made the revision's stage route both levels again, to byte-equal databases
but newer files, so the base's sign-off was run again (``make
signoff-base``, SIGNOFF PASS for band and top) before handoff-10, which is
``make handoff`` on those databases with the read-back in OpenSTA.

release-3 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone at
commit 0bcf7df, the commit of release 1.2, followed by ``make handoff``.
Its databases, GDS and read-backs equal those of signoff-10 and handoff-10
byte for byte.

band-grade-1 to top-grade-5 are the trials that closed both levels at
869 ps for the 1150 grade, each built from the working tree ahead of commit
c972cd1 in a folder of its own and signed off there with ``-D build`` and
``--only`` (`grade-1`_ to `grade-5`_). grade-5's flow is the one that
c972cd1 commits, and its layouts equal signoff-11's byte for byte.

signoff-11 is ``make signoff THREADS=6`` in an empty working build at commit
14f441a, the first run of the eight configurations: SIGNOFF PASS for band,
band_1150, top, top_1150, band-eco, band_1150-eco, top-eco and
top_1150-eco, with every own script passing, in 93 minutes. Its top run at
943 ps took the bands' power from the band's run at 869 ps, since
``signoff/top.toml`` named no band report and the band now has two runs, so
the top was signed off again with the report named (signoff-11b), and that
run's figures are the record.

handoff-11 is ``make handoff`` in the working build after signoff-11b, with
make's ``-o`` on the routed databases and views. A refactor of the flow's
hold options after signoff-11 changed an input of the hand-off constraints,
which were written again, so the comparison stopped on flat reports older
than them. The read-backs that it wrote equal sign-off, and release-4's
hand-off stands for the release.

release-4 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone at
commit 02f3e9b, the commit of release 1.3, followed by ``make handoff``
(handoff-12). Its databases, GDS and views equal signoff-11's byte for
byte, and its SPEFs do but for the date line. handoff-12 read the slow
corner's hold 0.506 ps below sign-off, over its 0.5 ps rule, and the
bundles session found band 0's col_in budget under the new top's share
(`release-4`_, section 4).

bundles-1 traced band 0's col_in share on the hand-off folders of releases
1.2 and 1.3, and views-1 timed the band's views against the band and the
top flat on release 1.3's hand-off. top-split-1 to top-split-3 are the top
closed at commit 960e9ab with the bounded views, in trial builds, split-3's
being the form committed as bae1c82.

signoff-12 is ``make signoff THREADS=6`` in the working build at commit
88586bf: SIGNOFF PASS for all eight configurations, with every own script
passing, the bundle sessions on the base and the revision included, in
98 minutes. The band's layout and views equal release-4's byte for byte.

handoff-13 is ``make handoff`` in the working build after signoff-12, with
three timer sessions side by side beside the release run. Its read-back
equals sign-off to 0.001 ps at all 24 figures of both folders, and the
bundle sessions passed on both folders.

release-5 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone at
commit 5e9af52, the commit of release 1.3.1, followed by ``make handoff``
(handoff-14). Its databases, GDS and views equal signoff-12's byte for
byte, and its SPEFs do but for the date line. handoff-14 passed on both
folders, its read-back and bundle sessions included (`release-5`_).

eco3-route-0 to eco3-route-1 are ECO 3 on the first revision's routed top
of the working build (``make eco3-top``), eco3-route-0 with a script that
was changed before it was committed. signoff-13 is ``make signoff-eco3
THREADS=6`` in the working build at commit 5b3769d: SIGNOFF PASS for both
new configurations, with the proof, flat timing, bundles, worst paths,
floorplan, utilization, SLVT, scan shift and four-state checks on
``build/eco3``. The other eight configurations were not run again: their
inputs are those of signoff-12 and release-5.

band-route-8 to eco3-route-2 are the layouts of the outlines fixed at RTL
freeze with the DONE_COUNT change, in the working build at eight threads,
and the slack rows sign-off's slack and electrical groups on them. bench-2
is ``signoff run --only lock,design,bench,gatesim`` of the six top
configurations with the DONE_COUNT bench, in the working build. release-6 is
``make signoff THREADS=8`` on a clean clone of commit d321ecd with an empty
build folder and an empty HOME: SIGNOFF PASS for all ten configurations,
every own script passing but the band's utilization, a listed miss. It
wrote the record of ``runs/signoff.csv``, and its databases and GDS equal
the working build's byte for byte.
handoff-15 is ``make handoff THREADS=8`` on the same clone. release-7 is
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean clone of
commit 8b47110, the commit of release 1.4, which holds release-6's record:
SIGNOFF PASS for all ten configurations under the release bars, with the
same own scripts and databases (`release-6`_, section 4).
util-rule-1 is ``checks/utilization.tcl`` alone, without the pending list,
on the routed and placed band of the working build at commit 2399bbe, whose
DEFs equal release-6's (`pending-1`_). ci-32 is CI on a clean clone of
commit 6ba93b0 with an empty HOME, the utilization step reported as a
listed miss because ``signoff/pending`` names it.

The revision's rows are the two ECOs made on the routed databases of
band-signoff-6 and top-signoff-6 (``make eco-band eco-top``), and their
sign-off runs with ``signoff/band_eco.toml`` and ``signoff/top_eco.toml``.

2. Open items
=============

2.1 Band
--------

The band's sign-off gives SIGNOFF PASS (band-signoff-5, band-signoff-6 on
the frozen RTL, band-signoff-8 on the 46% core of release 1.1, `band-7`_,
release-3, and at both grades on the layout closed at 869 ps, signoff-11 and
release-4, and again in signoff-12 and release-5, and in the outline fixed
at RTL freeze, release-6). In that outline its utilization, 44.3%, lies
under the window of its 46% target, so the design is not signed off. The
utilization rule fails it, and ``signoff/pending`` lists the miss with its
figure and cause (`release-6`_, `pending-1`_).

2.2 Top
-------

The top is signed off (top-signoff-6 on the frozen RTL, top-signoff-7 after
the reset synchronizers were changed for release 1.0, and top-signoff-8 on
the outline of release 1.1, `top-9`_, and release-3 with the route stage's
unpadded hold repair, `top-10`_, and at both grades on the layout closed at
869 ps with the repair stage, `grade-5`_, signoff-11b and release-4, and
on the band's budgets, `split-1`_, signoff-12 and release-5, and in the
outline fixed at RTL freeze with the DONE_COUNT change, release-6). The
static drop, open since
top-signoff-3, was cured by matching the M8 and M9 mesh to the chip's feeds
and by M7 straps that straddle each band's centre line (see `top-5`_). The
feed list follows the die, and ``make check-feeds`` holds the sign-off's copy
to the routed top's.

2.3 Clocks across the levels
----------------------------

``make flat-timing`` times the top with the bands' routed netlists and
parasitics in OpenSTA, at both grades, in the functional and the shift
mode, with the hand-off constraints of each grade and corner, whose port
budgets count from sign-off's reference registers. In release-6 it gave
15.9 ps of setup at 869 ps and 45.5 ps at 943 ps at the slow corner, and
12.0 ps of hold at the fast corner, against the top's own sign-off at 15.9,
45.5 and 12.8 ps. Flat hold is 0.8 ps below the top's because it sees the
bands' own paths, and over the top's paths alone it equals sign-off at
every grade, mode and corner.

2.4 Revision
------------

The revision with both ECOs is signed off at both levels (band-eco-signoff-1
and top-eco-signoff-1 on the frozen RTL, band-eco-signoff-2 and
top-eco-signoff-2 on the top of top-signoff-7, band-eco-signoff-3 and
top-eco-signoff-3 on the layouts of release 1.1, `eco-2`_, release-3, and
at both grades on the layouts closed at 869 ps, signoff-11 and release-4,
on the top closed on the band's budgets, signoff-12 and release-5, and on
the layouts of the outline fixed at RTL freeze, release-6), and nothing is
open. The revision with the third ECO is signed off at both grades on the
new first revision, release-6, with its flop, decode and read-back on the
spares beside the command synchronizer (`release-6`_). Its flat timing read the base's figures within 0.1 ps
(top-eco-timing-2 and top-eco-timing-3). The top's spares beside the ingress
ready register were not used, since gates there put the late load start on
the pop path (`eco-1`_, `eco-2`_).
