.. ----------------------------------------------------------------------------
.. band-3.rst : band sign-off with the bench running, drop at the banks
.. ----------------------------------------------------------------------------

=========================================
Band sign-off 3: static drop at the banks
=========================================

In the third full sign-off of the band (commit eb0b5a3) the bench ran for
the first time, so power and ir were judged. Every check passed but gatesim
and ir.

1. Failure
==========

::

    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 0.68643 % (at most 0.5), 4.8 mV at u_bank_0.u_sram (9.44, 11.904)
          fail drop/VSS: 0.62886 % (at most 0.5), 4.4 mV at u_bank_0.u_sram (9.44, 11.52)
          note: static, with ideal supplies: VDD over its 14 pin shapes on M6

The band drew 35.6 mW, of which 24.0 mW in the four banks.

2. Cause and fix
================

The M6 supply pins are ideal in this analysis, so the drop lies between
them and the banks' M4 pins: the V5 joins, the M5 straps and the V4 joins
where the straps cross a bank. Over the banks the core grid's M5 straps
(0.12 um at 5.4 um) were the only path, and the worst point lay at the bank
nearest the die's corner. The banks' macro grid now has its own M5 straps
at half pitch (2.7 um), joined to M4 below and M6 above, as the top's bank
row already has (commit dc90a21). The result is in the next run.

3. Other failures
=================

gatesim failed on the synthesized netlist as well as on the routed one, at
an assertion of the top's drain::

    fail synth/test=workload: %Error: mxu_drain.sv:88: Assertion failed in tb_lahn_mxu.dut.u_drain

This lies outside the layout.

4. Figures
==========

The table below gives the run's other figures.

======================== ==========
Figure                   Value
======================== ==========
setup slack (SS)         40.6 ps
hold slack (FF)          10.3 ps
clock latency (SS)       155.9 ps
clock skew               9.0 ps
clock pin slew           36.2 ps
cell area                3,826.5 um2
deck and router markers  0
======================== ==========
