.. ----------------------------------------------------------------------------
.. bundles-1.rst : band 0's col_in share traced on both tops
.. ----------------------------------------------------------------------------

==========================================
Bundles 1: band 0's col_in share at 869 ps
==========================================

The band budgets of release 1.3 (handoff-12, `release-4`_, section 4) put
band 0's col_in share at 537.1 ps, against the 438.7 ps that release 1.2's
top gave and from which the 449 ps budget of the 1150 grade was derived. The
two tops were compared on their hand-off folders: release 1.2's top (commit
0bcf7df) in ``build-r12/handoff/base`` and release 1.3's top (commit
02f3e9b) in ``release-4/build/handoff/base``. Each folder was read flat in
OpenSTA as ``flow/lib/bundles.tcl`` reads it, with the folder's own
``top_1150_func_SS.sdc`` and ``top_1150_func_FF.sdc`` (both folders carry
the 1150 grade's constraints), four threads a session. The worst setup path
and the worst hold path through each of band 0's 548 col_in pins were
written out, the launching registers and band 0's pins were located in each
``lahn_mxu.odb``, and ``flow/lib/bundles.tcl`` of commit 02f3e9b was run on
release 1.2's folder at 869 ps. Figures are in ps at the slow corner unless
a row names the fast corner, and the share I counts from band 0's mean
register clock, as in the bundles report.

1. Results
==========

The table below compares the two tops on the worst pin, on the whole bus
and on band 0's own side.

==============================================  ===========================  ===========================
Figure                                          release 1.2's top (0bcf7df)  release 1.3's top (02f3e9b)
==============================================  ===========================  ===========================
worst pin                                       ``col_in_wt[145]``           ``col_in_wt[9]``
launching register                              ``u_bank_1.rdata[17]``       ``u_bank_0.rdata[9]``
share I of the worst pin                        438.7                        537.1
launch clock after band 0's mean clock          23.6                         38.0
clock-to-output                                 107.8                        97.5
W, register output to band pin                  306.9                        397.2
repeaters on W, count and delay                 6, 285.0                     9, 354.6
inverter and wire on W                          10.6, 11.4                   19.9, 22.6
hold buffers on W                               0                            0
register to band pin, Manhattan (um)            141.2                        191.8
I over 548 pins, median / 90th percentile       228.7 / 328.4                250.6 / 329.8
pins over 439 ps                                0                            4
bank 0 rdata registers over 150 um from pin     0                            15
top registers' mean clock after band 0's        -2.5                         +12.9
delay cells in the band clock trunk             5                            3
earliest arrival after band 0's mean, fast      22.6                         44.5
hold slack at band 0's col_in loads, fast       34.7                         60.0
hold buffers on the top's side, fast paths      0                            0
bank 0 read path into ``rdata[9]``, setup       376.6                        552.6
band view hold arc at col_in, median / worst    48.3 / 63.6                  48.0 / 62.9
band clock insertion, slow / fast               131.2 / 78.5                 128.7 / 77.6
band pin-to-register minimum delay, median      50.4                         50.2
==============================================  ===========================  ===========================

The band rows come from each release's band: the hold arcs of its fast
timing view, the insertion of its view clock reports, and its col_in paths
at the fast corner in the flat session.

The worst pin's share grew by 98.4 ps, of which the wire from the register
to the pin gave 90.3 ps and the launch clock 14.4 ps, less 10.3 ps of
clock-to-output. The other 4.0 ps come from the opposite edge, which
reaches the pin later than the reported path's. No hold
buffer stands on the top's side of any col_in path of band 0 in either
top, and every pin meets the 0 ps minimum budget at the fast corner with
22.6 and 44.5 ps to spare. The band's own side did not change. Its view
asks the same hold at its col_in pins, its clock insertion is within
2.5 ps, and its pin-to-register paths carry the same padding (2.6 hold
buffers a path in both bands).

2. Cause
========

The share is set by the weight buffer's read registers (``rdata``), which
take the bank macros' outputs at the south edge of the die and drive band
0's col_in_wt pins. Each register sits on a two-pin chain from the bank's
read pin to the band pin, so its wire length is the same anywhere along
that line, and timing does not pull it either way. The top's layout stages
time band 0 through the band's own view, and flat timing gives the path to
col_in_wt[9] 150.4 ps of setup slack. The bank's read path keeps 552.6 ps
with the register at the bank and 376.6 ps with it at the band. In release 1.2's top all 128 registers of bank 0 stand
within 54 um of band 0's pins. Release 1.3's global placement put 15 of
them beside the bank's read pins, 157 to 192 um from their band pins
(the origin of ``rdata[9]`` at 116.3, 4.2 um in ``gpl.def``, against
40.9, 103.5 um in release 1.2's), and the later stages kept ``rdata[9]``
there. Repair spread its long wire over nine repeaters. The worst of the
other 533 pins is bank 1's ``col_in_wt[139]`` at 418.5 ps.

A smaller part comes from the band clock trunk. After routing, the band
pins were 22.9 ps late and two delay cells of about 15 ps were taken out
(release 1.2's pins were 33.8 ps late and lost two as well), which left
band 0's registers 12.9 ps ahead of the top's registers' mean clock, where
release 1.2's trunk left them 2.5 ps behind. The launching registers'
clock now arrives 35.0 ps after band 0's on average, against 21.8 ps.

The time is therefore the top's own, and the top can be brought back
within the budget. The band did not get faster inside, hold repair did not pad the bus, and the
launching registers can stand near band 0 without cost to the bank's read
path.

3. Fix
======

The top's layout stages must see band 0's col_in budget. From global
placement (``flow/lib/gpl.tcl``) to the repair stage, the top times the
bands through views whose setup arcs at col_in are raised to the band's
side of the budget (869 - 28 - insertion - 449 ps after the band's clock
pin). The four pins over the budget then read up to 88 ps short, so
timing-driven global placement weights their nets and the setup repair
moves or resizes what is left. Run record `split-1`_ gives the change and
its trials: band 0's col_in came to 338.0 ps.

Rounding the trunk's surplus down rather than to the nearest cell in
``flow/top/route.tcl`` would have kept one more delay cell and about
14 ps of the share. It is not needed for the budget, and it moves setup
and hold on every path that leaves the bands, so it was not tried.

4. Report lines
===============

Release 1.2's top, ``flow/lib/bundles.tcl`` of commit 02f3e9b at 869 ps::

    u_band_0    393.3   4765
    col_in    in  u_band_0  548   548 top       438.7  306.9  253.5 |  449   449   392 |  470   449   466  u_band_0/col_in_wt[145]
    col_in    in  band                          438.7  306.9  253.5 |  449   449   392 |  470   458   457  fits

Release 1.3's top, handoff-12::

    u_band_0    337.6   4765
    col_in    in  u_band_0  548   548 top       537.1  397.2  248.1 |  449   548   293 |  470   548   367  u_band_0/col_in_wt[9]
    col_in    in  band                          537.1  397.2  248.1 |  449   548   293 |  470   548   367  now869 short of I|O by 88.1; now943 short of I|O by 67.1

The worst path of release 1.3's top, from the launching register to band
0's input buffer::

                    47.5    2.9  375.7 ^ u_weight_buffer.u_bank_0.rdata[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.4   39.1   97.5  473.2 ^ u_weight_buffer.u_bank_0.rdata[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         1    0.9   19.0   19.9  493.3 v _33381_/Y (INVx1_ASAP7_75t_R)
         1    3.1   19.6   30.5  524.0 v rebuffer3583/Y (BUFx2_ASAP7_75t_L)
         1    8.1   37.5   43.5  568.4 v load_slew22105/Y (BUFx3_ASAP7_75t_R)
         ...
         1    3.6   27.1   44.7  868.8 v load_slew24543/Y (BUFx2_ASAP7_75t_R)
                    27.3    1.6  870.4 v u_band_0/input1870/A (BUFx3_ASAP7_75t_SL)

5. Not run or noted
===================

- No top was laid out again in this run. The 418.5 ps expected after the
  fix was read from the pins of release 1.3's top that the 15 registers do
  not launch.
- The typical corner and the shift mode were not looked at.
- The trunk change of section 3 was not tried.

.. _release-4: release-4.rst
.. _split-1: split-1.rst
