.. ----------------------------------------------------------------------------
.. release-6.rst : release 1.4, DONE_COUNT, frozen outlines and ECO 3 rebuilt
.. ----------------------------------------------------------------------------

=====================================================
Release 1.4: DONE_COUNT, frozen outlines and ECO 3
=====================================================

Release 1.4 changes the RTL once and every layout with it. DONE_COUNT
counts a layer when its last result beat leaves the result port, the band
and the top return to the outlines fixed at RTL freeze, and the top carries a
second spare cluster on which ECO 3, the hold-off enable, is made again in
metal only. Every level and revision is laid out again from its committed
sources (``make gds-band gds-top eco-band eco-top eco3-top``). The layout
stages take seconds to a minute each at eight threads.

1. DONE_COUNT at the result port
================================

The testbench's backpressure run holds res_tready, sends an INT8 layer of
eight result beats and reads DONE_COUNT 400 cycles later. On the RTL of
release 1.3.1 it read one more than before the layer while none of its
beats had left the block, because the planner took its done mark when the
output tile's last beat reached the drain's join register. The egress now
registers the transfer of a beat with res_tlast (tile_sent), and the planner
reads its mark then. Its marks grow from 4 to 32 entries, since up to 22
output tiles lie between the issue of a tile's last K tile and that
transfer: four up to the join, 16 in the egress buffer, the port register
and the transfer register. An assertion stops the run if a mark is written
into a full FIFO. STATUS.BUSY keeps a pointer of its own at the join and
reads as before. The main bench then passed on all three sources (16 of 16).

With four marks and the count moved, the main bench still passed, at seeds
1, 21, 25 and 34 of the backpressure, core_reset and random runs, at the
eight random seeds of sign-off, and in every other run, with assertions on.
Its runs never keep more than four tiles waiting. The DONE_COUNT bench
(``tests/tb_done_count.sv``, written from the Interface specification)
trickles res_tready at one beat in 30 cycles, so that a layer's last tile
is issued while about twenty tiles before it wait, and reads DONE_COUNT
throughout:

=============================================  ===========================================
Sources                                        DONE_COUNT bench, seeds 1 to 3
=============================================  ===========================================
release 1.4                                    BENCH PASS (seeds 1 to 40 at 943 and 869 ps)
four marks                                     the planner's overflow assertion at 489 to
                                               570 ns; with the error limit raised,
                                               BENCH FAIL, 20 errors
count at the join register (release 1.3.1)     BENCH FAIL, 20 errors: "DONE_COUNT 1 ...
                                               only 0 counted layers by its end
                                               (15 beats pending)"
=============================================  ===========================================

Every top configuration runs it as an extra bench, on the RTL and on the
netlists: it passed in bench-2 and in the bench and gatesim groups of
release-6 for all six top configurations. Under the release bars
(release-7) it does not count.

2. Outlines fixed at RTL freeze
===============================

The band's core is 142.344 x 71.28 um and the top's 166.482 x 420.39 um
with a 10 um west channel, as at RTL freeze, so the dies are 144.504 x
73.44 um and 168.642 x 422.55 um. The pins and the feed pattern follow from
the die. A floorplan built at release 1.0's commit (fb20300) has every pin
of both levels where this release has it, 1,192 of the band and 812 of the
top with the supply pins, and the chip's feed list equals release 1.0's
(``signoff/top_power.toml``, ten columns again).

The first layouts, at 869 ps::

    band  flow +32.2 / +11.7 ps   sign-off slack group +32.5 / +11.7 ps
    top   flow  -2.4 / +15.1 ps   sign-off slack group  +3.6 / +15.1 ps
          setup/func/SS: op_tlast to u_ingress.head_last, three hold buffers

The band routes at 44.3% utilization (41.2% placed), under the window of
its 46% target, because the frozen outline was derived for 15% growth and
the cells grow by 11%. The utilization rule reports it as a listed miss.

3. ECO 3 on the new revision
============================

eco3-route-2a (commit 0b363c5, one spare cluster)
  The placer put the register block's command synchronizer at about
  (5, 210) um, 135 um north of the 80 spares beside the ingress ready
  register at (3.9, 75.0) um. ECO 3 took all its spares there, and
  sign-off's slack and electrical groups on top_1150-eco3 read::

      fail setup/func/SS: -0.21369 ns, u_apb_regs.u_command_sync.q[3]/QN
           to u_apb_regs.core_rdata[1]/D; 14 of 22568 endpoints miss
      fail slew/func/SS: 20 pins over; worst spare_18/B 0.5342 ns (at most 0.32)
      fail frozen listed: spare_74 matches no change (spare_76 taken)

  The read-back and the command bits made the 135 um trip twice, on
  unbuffered wires from flops and small gates.

eco3-route-2 (commit c3e81f8)
  The top places 50 more spares, spare_80 to spare_129, at the mean place
  of the command synchronizer (5.9, 210.2) um, with four flops and two
  BUFx4f. ECO 3 takes its flop, decode and read-back gates there and the gate
  on the ingress's wait term beside the ingress, and a BUFx4f drives the
  enable across. 15 spares are taken and 37 nets routed again (16 new, 11
  joined, 10 tie nets), with no violation, open or antenna fault. The flop
  is spare_129, renamed for the proof and listed under the frozen table's
  except. The flow's worst path through a changed net is +11.8 ps at 869 ps
  (WEIGHT_HOLD to u_ingress.in_stride[1]), and the read-back keeps 270.6 ps.
  Sign-off's slack group at 869 ps read:

  ==============  ============  ==========  ================================
  Configuration   Setup (ps)    Hold (ps)   Worst setup end
  ==============  ============  ==========  ================================
  top_1150        +15.9         +12.8       res_tready to u_egress.occupied
  top_1150-eco    +16.6         +12.8       res_tready to u_egress.occupied
  top_1150-eco3   +15.9         +12.8       res_tready to u_egress.occupied
  ==============  ============  ==========  ================================

  The base top moved with the new spares, and op_tlast, +3.6 ps before,
  is no longer the worst end. The band's DEF is the same byte for byte.

The masks that ECO 3 changes are M1 (V1 enclosures), V1, M2, V2, M3, V3 and
M4, as before: _03654_, the command register's data bit, is wired on M4 in
the first revision.

4. Release run
==============

``make signoff THREADS=8`` ran on a clean clone of commit d321ecd, with an
empty build folder and an empty HOME, and rebuilt both levels and all three
revisions to GDS before their sign-off. It took 137 minutes and ended with
exit 0. Its databases and GDS equal the working build's byte for byte::

    SIGNOFF PASS band: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS band_1150: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS top_1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS band-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS band_1150-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS top_1150-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS top-eco3: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS top_1150-eco3: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock check reads the lock folder beside the project, which a clone in
another folder does not have, so it is not applicable there; it passed in
the working build. The main figures are listed below (setup at the slow
corner and hold at the fast one, worst over both modes, in ps).

==============  ==========  ==========  =======  =========  ===========
Run             Setup (ps)  Hold (ps)   IR drop  Power      ECO cells
==============  ==========  ==========  =======  =========  ===========
band            +87.4       +11.7       0.408%   36.1 mW    --
band_1150       +32.5       +11.7       0.442%   39.1 mW    --
top             +45.5       +12.8       1.635%   232.0 mW   --
top_1150        +15.9       +12.8       1.770%   251.3 mW   --
band-eco        +87.3       +11.7       0.408%   36.1 mW    76
band_1150-eco   +32.5       +11.7       0.442%   39.1 mW    76
top-eco         +46.1       +12.8       1.636%   232.1 mW   18
top_1150-eco    +16.6       +12.8       1.772%   251.5 mW   18
top-eco3        +45.4       +12.8       1.636%   232.0 mW   1
top_1150-eco3   +15.9       +12.8       1.772%   251.4 mW   1
==============  ==========  ==========  =======  =========  ===========

Every own script of ``make signoff`` passed on the base, the revision and
the revision with ECO 3: check-feeds, flat timing (no figure above sign-off,
flat hold 12.0 ps from a band-internal path), the bundle sessions (col_in
319.0 ps of 449, least spare 77.1 ps in func and 19.1 ps in shift), the
worst paths, the floorplan, SLVT, scan shift (6 and 37 chains) and
four-state checks, and the proofs of the revisions (57 s, 5 s and 4 s). The
utilization rule reported its listed miss on both bands (44.3% and 44.4%).

At 869 ps the top's worst end is res_tready into u_egress.occupied, 13
gates behind the port::

    u_egress.entry_data[0][83]/CLK (reference)   0.3705 ns
    input external delay                         0.3920   0.7625 ns
    res_tready ... _53008_/Y (OR4x1)                      1.1293 ns arrival
    u_egress.occupied/CLK                        1.1868 ns (0.3178 after the edge)
    slack                                        +0.0159 ns

The capturing register's clock arrives 53 ps ahead of the reference
register's, from which the port's budget counts.

``make handoff THREADS=8`` followed on the same clone (handoff-15, 27
minutes, exit 0). It wrote the base, revision and revision3 folders. The
read-back of every folder equals the top's sign-off and flat timing at all
24 figures (largest difference under 0.001 ps), and the bundle sessions on
the three folders found every bundle within its budgets, the closest being
the shift-mode scan_out at 19.0 ps under its 5,210 ps budget.

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` then ran on a clean clone
of commit 8b47110, which adds this run's record of ``runs/signoff.csv`` to
d321ecd and changes no input of the build (release-7). It gave SIGNOFF PASS
for all ten configurations under the release bars, the record check
included, and every own script passed with the same listed miss, in 132
minutes, exit 0. Its databases and GDS equal release-6's byte for byte::

    SIGNOFF PASS band: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS top_1150: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS top_1150-eco3: 30 passed; not applicable: lock, antenna, rebuilt, faults


5. Not run or open
==================

- The band's utilization, 44.3%, lies under the window of its 46% target,
  a listed miss of ``checks/utilization.tcl``.
- The DONE_COUNT bench does not count under the release bars, which rest on
  the main bench, and with four done marks the main bench passes.
- The top's margin at 869 ps is 15.9 ps, on res_tready into the egress
  occupancy register; no trial moved that register's clock.
- A flow picture of where the placer puts the command synchronizer was not
  made; the spare cluster follows it at the place stage wherever it lands.
