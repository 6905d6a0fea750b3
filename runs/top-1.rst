.. ----------------------------------------------------------------------------
.. top-1.rst : first full sign-off of the routed top
.. ----------------------------------------------------------------------------

======================================================
Top sign-off 1: shift-mode resets and bare port inputs
======================================================

The first full sign-off of the routed top (commit e65a9b1) passed grid,
placement, macros, routing, lvs, drc, clocks and constrained. Functional
mode met timing at every corner. Shift mode, the port buffers, the scan
port budgets and the shift-mode exceptions failed, and so did checks that
the layout does not decide.

1. Figures
==========

The table below gives sign-off's functional-mode figures.

======================== ==========
Figure                   Value
======================== ==========
setup slack (SS)         32.2 ps
hold slack (FF)          8.5 ps
core_clk latency (SS)    405 ps
core_clk skew            28.1 ps
port skew                14.0 ps
clock pin slew           47.7 ps
cell area                6,403 um2
router and deck markers  0
======================== ==========

2. Failures and fixes
=====================

2.1 Reset paths in shift mode
-----------------------------

Every shift-mode miss started at core_rst_n::

    fail setup/shift/SS: -4.6889 ns, core_rst_n to u_apb_regs.u_ready_sync.meta$_DFF_P_/D
    fail output_setup/shift/SS: -0.31725 ns, core_rst_n to res_tvalid; 3 of 327 endpoints miss
    fail removal/shift/SS: -0.10402 ns, core_rst_n to u_core_reset_sync.release_meta$_DFF_PN0_/RESETN
    fail hold/shift/FF: -0.002643 ns, core_rst_n to unit_rst$_DFF_P_/D

In shift mode test_mode passes the reset pin straight to the core's reset,
so the pin's 5 ns input budget ran on into the APB synchronizer under the
crossing bound of 943 ps, into the reset-gated outputs under their own
5 ns budget, and into the reset synchronizer's flops with no removal
exception. The tester holds both reset pins inactive while it shifts, so
the shift constraints now hold core_rst_n and apb_rst_n at 1 (commit
eb0b5a3).

2.2 Ports without a buffer
--------------------------

::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_penable, core_rst_n

Both had a buffer after buffer_ports. Setup repair in the placement stage
took it out again while it rebuilt the logic behind the port. The stage now
checks every port after repair, adds a BUFx4 where logic meets the port, and
sets every port buffer dont_touch (commit eb0b5a3).

2.3 Scan port budgets and shift exceptions
------------------------------------------

No [[timing.port]] entry gave the scan ports a functional-mode budget, so
the sdc check refused the SDC's 250 ps. Two entries were added to the
top's sign-off configuration, at the SDC's values (commit 5d95893). The
shift constraints carried the functional crossing bounds, which match no
path there because every scan flop takes its chain input, and had no reason
next to three of them. They were removed (commit eb0b5a3).

3. Not decided by the layout
============================

The following failures are left to the RTL, the bench and the sign-off
configuration.

============ ================================================================
Check        Report line
============ ================================================================
bench        run/test=apb_reset: ERROR APB write of 004: 1 wait states
gatesim      mxu_band_ctrl.sv:171 a_one_access fails on the synthesized netlist too
power, ir    the workload fails: op_tready 0 desc_ready 0 third cycle after reset
rtl          1026 of 9660 registers differ: the RTL changed after this synthesis
crossings    43 APB to core crossings have no [[crossing]] entry; core_rst_n reaches the band's core_rst pins
levels       the band's GDS was rebuilt after the band's own run
============ ================================================================

The drop analysis needs feeds in the sign-off configuration. The route
stage writes them to build/top/power_sources.toml: M9, 35 um per rail, each
feed a 10 um footprint of five points along its strap.
