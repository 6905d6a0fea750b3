.. ----------------------------------------------------------------------------
.. signoff-9.rst : working-build sign-off of the release 1.2 sources
.. ----------------------------------------------------------------------------

==============================================
Sign-off 9: working build of the 1.2 sources
==============================================

``make signoff THREADS=6`` in an empty working build at commit 964ab95
(band, top, both ECOs, flat timing, own rules, scan shift, four-state
simulation), then ``make handoff THREADS=6`` on the same databases. The
whole sign-off took 39 minutes, the hand-off 28 seconds. Every figure below
is read from that run's reports; slack in ps.

1. Verdicts
===========

SIGNOFF PASS for band, top, band-eco and top-eco, and every own script of
``make signoff`` passed (exit 0). The figures written to runs/signoff.csv
equal, digit for digit, those of the same sources' first working-build run
on the previous build machine, so the layouts repeat at six threads.

=========  ======  =====  ======  =====  ========  ======  =========
Level      Setup   Hold   Setup   Hold   IR drop   Power   Wire
           SS      FF     TT      TT               mW      um
=========  ======  =====  ======  =====  ========  ======  =========
band       +52.3   +11.9  +121.6  +20.9  0.485%    36.0    168,996
top        +34.8   +8.9   +106.4  +19.8  1.878%    231.2   469,954
band-eco   +52.3   +11.9  +121.8  +20.6  0.485%    36.0    169,795
top-eco    +34.9   +8.9   +106.4  +19.8  1.880%    231.3   470,127
=========  ======  =====  ======  =====  ========  ======  =========

Mutants (the design's own bench and, outside a release, the band bench):
band 30 of 30 and 20 of 20, top 28 of 30 and 18 of 20 (survivors 13, 20,
98 and 100), band-eco 27 of 30 and 17 of 20, top-eco 28 of 30 and 18 of
20.

2. Flat timing and hand-off read-back
=====================================

The hand-off step compares its read-back (the hand-off netlists linked
flat, sign-off's parasitics, the constraints of each mode and corner) with
the top's sign-off and with flat timing:

======  =====  =======  ========  ========  ======  =====  ======
Mode    Check  Corner   Hand-off  Sign-off  Diff    Flat   Result
======  =====  =======  ========  ========  ======  =====  ======
func    setup  slow     34.581    34.830    -0.249  34.6   ok
func    hold   slow     28.818    28.727    +0.091  28.8   ok
func    setup  typical  106.286   106.373   -0.087  106.3  ok
func    hold   typical  19.068    19.775    -0.707  19.1   MISS
func    setup  fast     143.719   143.764   -0.045  143.7  ok
func    hold   fast     8.861     8.891     -0.030  8.9    ok
shift   setup  slow     710.410   710.432   -0.022  710.4  ok
shift   hold   slow     28.818    28.727    +0.091  28.8   ok
shift   setup  typical  790.207   790.225   -0.018  790.2  ok
shift   hold   typical  19.068    19.775    -0.707  19.1   MISS
shift   setup  fast     834.145   834.138   +0.007  834.1  ok
shift   hold   fast     8.861     8.891     -0.030  8.9    ok
======  =====  =======  ========  ========  ======  =====  ======

Ten of twelve figures are within the 0.5 ps bar. Hold at the typical
corner reads 0.707 ps worse in the hand-off and in flat timing than in the
top's sign-off, in both modes; ``make handoff`` therefore fails. The
difference was not traced in this run. Flat timing agrees with the
hand-off read-back, so the term lies between the band's typical timing
view, which the top's sign-off reads, and the band's netlist on its
parasitics, which the flat read-back reads.

3. Top survivors
================

Each of the top's four survivors was applied to a scratch copy of the RTL
and run through all twelve runs of the bench in the simulator, with the
RTL's assertions on. None failed. The notes on each come from reading the
RTL and are not a proof:

- 13: the drain's drain_step register loses its reset. During the reset,
  drain_step takes the issue term, whose drain_ok input comes from the
  reset planner; a step issued at the first reset edge reaches bands that
  are themselves in reset.
- 20: pair 1 of the input banks is enabled in every cycle, so idle cycles
  read the bank. The unpacker samples read data only after its own reads.
- 98: act_valid_q of PE row 0, column 3 of band 0 loses its reset. Every
  legal core reset spans at least two edges (Interface specification,
  section 9.3), and the second edge loads the reset value of the PE ahead.
- 100: the weight loader may start while a load is in flight. The planner
  arms a load only after a tile issue, which needs weights_ready, so no
  arm reaches the loader while it reads.

No equivalence proof of the four was run on this build: they remain
survivors, listed with the analysis above.
