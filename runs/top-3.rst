.. ----------------------------------------------------------------------------
.. top-3.rst : top sign-off with the chip feeds, drop at the bands
.. ----------------------------------------------------------------------------

================================================================
Top sign-off 3: drop at the bands, reset bypass, checks at start
================================================================

``make signoff`` at commit 8c203e5 rebuilt the top on the band's views and
ran its whole sign-off after the band's SIGNOFF PASS. Setup, hold, clocks,
electrical, DRC, LVS, routing, mutants and coverage passed, and so did the
levels check on the band's run. Three checks failed::

    FAIL  crossings    4 of 5 items passed
          fail reset/core_rst_n: core_rst_n reaches u_band_0.core_rst, which is no flip-flop, ... and 448 more
    FAIL  gatesim      0 of 22 items passed
          fail synth/test=workload: mxu_bank_roles.sv:425: Assertion failed in tb_lahn_mxu.dut.u_u_band_1.u_ctrl.u_roles.a_first_banks
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 5.6764 % (at most 2.5), 39.7 mV at u_band_2 (83.484, 307.077)
          fail drop/VSS: 6.0666 % (at most 2.5), 42.5 mV at u_band_2 (83.484, 306.693)
    SIGNOFF FAIL top (not signed off): 26 passed; failed: gatesim, crossings, ir

1. Crossings
============

The test-mode select of the core reset synchronizer was synthesized as an
OA222 with a consensus term ``(~core_rst_n | release_q)`` that does not hold
test_mode. With test_mode held at 0 the term is logically redundant, but the
crossing search still found a path from the reset pin to all 451 reset
inputs behind the synchronizer. The select is now made of AO22 cells in the
wrapper, so test_mode at 0 blocks the pin's path (commit cb49e97).

2. Gate-level simulation
========================

At the top the bands are simulated as RTL. Their reset register starts from
any value, so at the first clock edge the bank-role checks ran on random
commands before the reset had acted. The checks now also stay off while the
band's reset pin is high (commit cb49e97). The band's netlist did not change.

3. Static drop
==============

With the chip's feeds of the plan (M9, 35 um per rail, each a 10 um
footprint, ``signoff/top_power.toml``) the drop reached 5.7% on VDD and 6.1%
on VSS, at the centre of band 2. The analysis takes each band as one load of
its own power (36.0 mW) at its centre, so the current of a band meets the
top's grid at one point through the band's M6 supply pins. The whole top draws 231 mW, of which 210 mW in the
macros and the four bands. Denser M7 straps over the bands, tied to every
band supply pin, and M8/M9 straps matched to the feed pitch are the next
change. This run is the first with the feeds. The earlier analysis fed every
M9 strap along its length and read 3.8%.

4. Figures
==========

The table below gives the run's main figures.

======================== ==========
Figure                   Value
======================== ==========
setup slack (SS)         23.5 ps
hold slack (FF)          11.6 ps
core_clk latency (SS)    366 ps
core_clk skew            35.8 ps
port skew                13.1 ps
clock pin slew           45.1 ps
power                    231 mW
cell area                6,975 um2
all levels' cells        118,342
flat timing, slow        +22.1 ps setup, +33.6 ps hold
flat timing, fast        +134.7 ps setup, +12.0 ps hold
======================== ==========
