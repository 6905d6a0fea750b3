.. ----------------------------------------------------------------------------
.. top-2.rst : second full sign-off of the top
.. ----------------------------------------------------------------------------

====================================================
Top sign-off 2: scan enable slew, shift hold, drop
====================================================

The second full sign-off of the top (commit dc90a21) cleared the port
buffers, the scan port budgets and the shift-mode reset paths of the first.
Functional mode met timing at every corner (setup 18.5 ps at SS, hold
12.8 ps at FF), and grid, placement, macros, routing, lvs, drc, clocks,
constrained and sdc passed.

1. Failures and fixes
=====================

1.1 Slew on the scan enable tree
--------------------------------

::

    fail slew/func/SS: 18 pins over; worst rebuffer827/A 0.3558 ns (at most 0.32),
    u_egress.entry_data[12][204]$_DFFE_PP_/SE 0.3558 ns (at most 0.32)

scan_en is held by case analysis in the flow's constraints, and repair
leaves a constant net alone. The placement stage lifted the case analysis
for its repair, but the tree and route stages did not, and the tree grew
slow edges after the hold buffers and the trunk change. Both stages now lift
it around repair_design (commit 4110724). A check of the rebuilt top with
the case analysis lifted finds no pin over its limit, against 18 before.

1.2 Hold between the clocks in shift mode
-----------------------------------------

::

    fail hold/shift/SS: -0.30342 ns, u_apb_regs.command_index[1]$_DFFE_PP_/QN to
    u_apb_regs.u_command_sync.meta[4]$_DFF_P_/D; 8 of 22477 endpoints miss

The first sign-off had reported the shift-mode crossing bounds as matching
no path, and they were taken out. The synchronizers' first stages are plain
flops, so APB data still reaches them in shift mode, and without the -hold
false path the 300 ps between the two trees' latencies counts as hold. The
bounds are back, each with its reason on the line above (commits 4110724
and 9e1313a).

1.3 Exception reasons
---------------------

Two case analyses of the shift constraints had their reason in a block
comment whose last line held too few words. Each now has a one-line reason
directly above it (commit 9e1313a).

2. Drop
=======

::

    fail drop/VDD: 3.7907 % (at most 2.5), 26.5 mV at u_band_0 (83.484, 155.877)
    note: static, with ideal supplies: VDD over its 8 pin shapes on M9

The sign-off configuration has no [power] sources yet, so the grid was fed
over its whole M9 pins. The top's own cells and banks saw at most 0.9 %
(0.6934 V). The worst points are the bands, each a single node at its centre
carrying the band's 35.6 mW. The current leaves the M9 and M8 mesh through
the M7 straps over the bands (0.544 um at 10.8 um) into the bands' M6 pins.
This is left open: a denser M7 over the bands would shorten the way to each
M6 pin, and the plan's feeds (M9, 35 um per rail, as footprints, written
by the route stage to build/top/power_sources.toml) will read higher than
the whole straps did.

3. Not decided by the layout
============================

The following failures are left to the RTL, the bench and the sign-off
configuration.

============ ================================================================
Check        Report line
============ ================================================================
gatesim      mxu_drain.sv:88 assertion at 0 ns, on the synthesized netlist too
rtl          8 of 9717 registers differ: the RTL changed after this synthesis
crossings    43 APB to core crossings have no [[crossing]] entry; core_rst_n reaches the bands' core_rst pins
levels       the band's run says FAIL (gatesim), and mxu_bank_roles.sv changed since
============ ================================================================

4. Figures
==========

The table below gives the run's figures.

======================== ==========
Figure                   Value
======================== ==========
setup slack (SS, func)   18.5 ps
hold slack (FF, func)    12.8 ps
clock latency (SS)       434 ps
clock skew               53.9 ps
port skew                36.5 ps
clock pin slew           46.9 ps
power                    229.6 mW
cell area                6,700 um2
deck and router markers  0
======================== ==========
