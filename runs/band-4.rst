.. ----------------------------------------------------------------------------
.. band-4.rst : band sign-off with the banks' M5 straps
.. ----------------------------------------------------------------------------

===========================================
Band sign-off 4: every layout check passes
===========================================

The fourth full sign-off of the band (commit dc90a21, run by ``make
signoff``) passed every check of the layout, the timing and the decks. Only
gatesim failed.

1. Drop at the banks
====================

With M5 straps at half pitch over the banks, the static drop fell under the
band's share. The table below compares it with the run before.

============== ==================== ====================================
Net            band-3               band-4
============== ==================== ====================================
VDD            0.686 % (u_bank_0)   0.450 % (clkbuf_macro_u_bank_3_u_sram)
VSS            0.629 % (u_bank_0)   0.477 % (clkbuf_macro_u_bank_3_u_sram)
============== ==================== ====================================

The limit is 0.5%, so 0.02 points remain. The worst point moved off the
banks to the clock buffer of bank 3, at the band's north-east corner. Slack, clocks and routing did not
move (setup 40.6 to 41.4 ps, hold 10.3 to 11.6 ps).

2. Figures
==========

The table below gives the run's figures.

======================== ==========
Figure                   Value
======================== ==========
setup slack (SS)         41.4 ps
hold slack (FF)          11.6 ps
clock latency (SS)       155.1 ps
clock skew               7.1 ps
port skew                3.5 ps
clock pin slew           37.3 ps
power                    35.6 mW
IR drop                  0.477 %
cell area                3,840 um2
deck and router markers  0
======================== ==========

3. Open
=======

gatesim fails at 0 ns on the synthesized netlist and on the routed one
alike, at an assertion of the top's drain, which sees the gate-level band's
outputs before the reset::

    [0.000 ns] %Error: mxu_drain.sv:88: Assertion failed in tb_lahn_mxu.dut.u_drain

This lies in the RTL or the bench, not in the layout.
