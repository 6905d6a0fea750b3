.. ----------------------------------------------------------------------------
.. reset-1.rst : core reset assertion against the port budgets
.. ----------------------------------------------------------------------------

==========================================
Reset 1: handshake outputs at a core reset
==========================================

In the frozen design a core reset alone cleared the core side asynchronously,
and op_tready, desc_ready and res_tvalid fell with core_rst_n at any point of
the cycle. A neighbour that keeps running samples them on its own core_clk
edge. Two ways were open: a chip rule that asserts a core reset alone from a
core_clk register, which makes the path from core_rst_n through the
synchronizer's clear to each output a timed path, or an RTL change that makes
the outputs fall on a clock edge.

1. The chip rule, timed (reset-path-1)
======================================

The routed frozen top (commit 8d56266, the databases of top-signoff-6 rebuilt
unchanged) was timed flat with the bands' netlists and parasitics, in the
functional mode's constraints with the paths through asynchronous clear and
preset arcs enabled, and with core_rst_n given an input delay of 0 against
the mean core_clk arrival, as a core_clk register outside the block would
launch it. The session's commands beyond flow/lib/flat.tcl's setup were::

    set sta_preset_clear_arcs_enabled 1
    unset_path_exceptions -from [get_ports core_rst_n]
    set_input_delay {*}$core -max 0 [get_ports core_rst_n]
    report_checks -path_delay max -from [get_ports core_rst_n] \
        -to [get_ports {op_tready desc_ready res_tvalid}]

The path to op_tready crosses the synchronizer's clear arc and the reset's
gate on the ready output::

      0.00  406.07 v input external delay
     32.79  441.41 v rebuffer8925/Y (BUFx2_ASAP7_75t_L)
     81.80  523.21 ^ u_core_reset_sync.release_q$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
     34.35  557.57 ^ u_core_reset_sync.u_out_select/Y (AO22x2_ASAP7_75t_SL)
     19.30  576.86 v _33030_/Y (NOR2x1_ASAP7_75t_SL)
     30.85  656.32 v op_tready (out)
           -615.00  output external delay
             -3.71  slack (VIOLATED)

At the slow corner:

==========  =============  ==============  ==================
Output      Output budget  Path from pin   Slack, no input delay
==========  =============  ==============  ==================
op_tready   615 ps         250 ps          -3.7 ps
res_tvalid  425 ps         391 ps          +45.1 ps
desc_ready  380 ps         306 ps          +174.7 ps
==========  =============  ==============  ==================

The rule leaves nothing for the launching register's clock-to-output and
wire at op_tready, so it can't be met without shortening a path that the
frozen design had already closed. The RTL change was taken.

2. The RTL change
=================

The reset synchronizer now samples its pin in two stages in both directions,
so each domain is reset from the second rising edge of its clock after the
pin falls (Block specification, section 7.2). Both pins low together set both
synchronizers asynchronously, as the power-up reset. Every other register
already had a synchronous reset, so the outputs now fall on a path from the
synchronizer's second stage, which sign-off times against the output budgets.

The first stage's D input is the pin, which has no clock. The timer lists it
as an unconstrained endpoint although the constraints' set_max_delay bounds it
(890 ps of slack), and sign-off's constrained check passes it with the note
"timed by set_max_delay alone, with no port budget". The flow's gate after
global placement now takes an endpoint off the timer's list when a path to it
is timed, and still fails without the bound::

    unconstrained endpoint: u_core_reset_sync.reset_meta$_DFF_PN1_/D

The top was laid out again from synthesis, and the band is unchanged (its
synthesis gave the same netlist). On the flow's extraction:

======  ============  ============  ============  ============
Corner  Setup before  Setup after   Hold before   Hold after
======  ============  ============  ============  ============
slow    +14.4 ps      +34.7 ps      +25.4 ps      +21.3 ps
fast    +150.9 ps     +154.4 ps     +10.1 ps      +11.8 ps
======  ============  ============  ============  ============
