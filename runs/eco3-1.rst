.. ----------------------------------------------------------------------------
.. eco3-1.rst : ECO 3, the hold-off enable in metal only
.. ----------------------------------------------------------------------------

=====================================
ECO 3: hold-off enable in metal only
=====================================

ECO 3 adds CTRL bit 1, WEIGHT_HOLD, to the top's first revision without a
change of its base layers (``make eco3-top``, ``flow/top/eco3.tcl``). It
takes 14 of the 80 spares beside the ingress ready register, joins them by
wires and vias alone, and routes only the nets whose pins it changes, with
every other net held as special wiring (``flow/lib/eco_held_route.tcl``),
before their wiring is spliced into the patched DEF
(``flow/eco/splice_def.py``). Each step takes seconds: edit 2 s, held route
4 to 5 s, splice 5 s.

1. Runs
=======

eco3-route-0 (uncommitted script, the read-back on the whole next bit)
  The first script ORed the bit into the read data register's next bit 1 at
  the spares, and tapped the command register's own QN pins. The flow read
  setup -188.5 ps at 869 ps, on the top's worst path::

      u_apb_regs.u_command_sync.q[4]/QN  19.8 fF  324.9 ps slew  207.4 ps
      _38100_/Y (INVx1)                  20.4 fF  326.0 ps slew  129.2 ps
      spare_48/Y (OR2x2)                 19.9 fF  171.1 ps slew  188.7 ps
      u_apb_regs.core_rdata[1]/D                                 -188.5 ps slack

  The next bit made the trip to the spares and back (2 x 108 um), and the
  flops of the command register drove a 105 um wire each, which cost every
  path from them up to 150 ps (q[3] -152.2 ps, q[5] -94.2 ps, q[6] -92.8 ps).
  The read data's last gate is an OA332 whose complement is the next bit,
  (A1|A2|A3) & (B1|B2|B3) & (C1|C2), with B = ~serve | term | index[3]. A
  read of CTRL has index[3] low, so holding that term low reads the bit
  back. The term had 421 ps of slack before the change, against 303 ps for
  the next bit, and alone makes the trip. The command bits are now taken
  from buffered copies that simulation of the netlist finds
  (``spare::point`` takes a flop's own output last).

eco3-trial-1 (M2 and M3 only)
  With the change's top layer at M3, the edit stopped before routing::

      Error: eco_metal.tcl, 49 eco: _03654_ is wired above M3

  _03654_ carries the command register's data bit 1, the only copy of it in
  the netlist, and its wiring in the first revision takes an M4 segment, so
  routing the net again changes M4 whatever layers its new wire takes. The
  change routes on M2 to M4. The same trial picked the core reset from
  _12945_ and the scan chain of u_ingress.write_data[241], which shows the
  choice following the layers.

eco3-route-1 (commit 61ea679)
  14 spares taken, 37 nets routed again: 14 new, 12 that gained or lost a
  pin, and 11 tie nets that lost the spares' inputs. The router found no
  violation, no open and no antenna violation on those nets; 52,539 nets
  with 869,084 shapes were held. The flow reads the top as before the change:
  setup +10.5 ps and hold +29.1 ps at the slow corner, +131.0 and +12.4 ps
  at the fast one, against +10.9, +29.2, +131.2 and +12.4 ps for the first
  revision.

2. Checks seen to fail
======================

The change's own guards were seen to stop on bad inputs:

- The edit's check of the base layers stopped on the spare flop's rename
  before it was listed as one: ``eco: spare_74 changed (SDFHx1_ASAP7_75t_R
  {6534 80460} R0)``.
- The splice stopped on a clock net whose pin list named the renamed flop,
  before the renamed instances were read: ``net clknet_leaf_54_core_clk
  differs from the starting DEF but is not listed``, and on the instance
  moving in the sorted COMPONENTS section: ``text before NETS differs from
  the starting DEF``.
- The splice stopped on three tie nets left with their driver alone, before
  such nets were taken as having nothing to route: ``net net12715 is
  unrouted``.
- On a trial change, a list without one changed tie net stopped both the
  held route (``1 unlisted nets have pins but no wiring: spare_low_0``) and
  the splice (``net spare_low_0 differs from the starting DEF but is not
  listed``), a tie net whose old wire was kept gave the router two
  violations (a short on M1 at the joined pin), and a route that dropped the
  held nets' shapes instead of holding them gave 31 shorts against them, a
  clock leaf among them.
- The sign-off frozen check failed on M1 when it was held (``layer/M1: 35
  changes``, V1 vias on pins), and on the clock tree before the renamed flop
  was listed (``spare_74 (removed), u_apb_regs.weight_hold_q$_SDFFE_PP0P_
  (added)``).
- The equivalence proof of the netlist against the revised RTL gave no
  answer after 1,172 s with the flop under its spare name or under
  ``u_apb_regs.weight_hold_q``, and passed in 5 s with the name that the
  revised RTL's synthesis gives the register. That rename is the frozen
  table's one exception, with its reason.
- The probe runs fail without ECO 3 (``checks/eco_probes.sh --selftest``):
  with the bit written to 1 the bench reads CTRL wrong, and with the bit at
  0 no load is denied a read.

3. Paths through the changed nets
=================================

The worst setup path at the slow corner and hold path at the fast corner
through each changed net at 869 ps, from the flow's report on the routed
change (eco3-route-1, ``build/eco3/top/eco_nets.rpt``; tie nets and the scan
enable leaf carry no timed path):

====================  =====  =======  ======  ==========================================
Net                   Pins   Setup    Hold    Setup end
====================  =====  =======  ======  ==========================================
_03654_               4      +453.1   +60.5   u_apb_regs.weight_hold_q/D
_09242_               5      +557.5   +28.8   u_tile_planner.k_max[2]/D
_17968_ (serve)       3      +25.7    +90.7   u_apb_regs.cycles_int8[31]/D
_17988_ (read term)   2      +39.9    +218.3  u_apb_regs.core_rdata[1]/D
ctrl_serve_y          4      +146.2   +145.4  u_apb_regs.core_rdata[1]/D
ctrl_upper_low_y      2      +227.1   +161.4  u_apb_regs.core_rdata[1]/D
ctrl_write_y          2      +320.9   +140.6  u_apb_regs.weight_hold_q/D
eco_weight_wait_y     2      +87.5    +128.1  u_ingress.wt_n_left[5]/D
net18935 (index[1])   9      +43.2    +52.9   u_apb_regs.core_rdata[26]/D
net2332 (index[0])    8      +46.4    +59.4   u_apb_regs.core_rdata[1]/D
net2334 (index[2])    13     +39.9    +94.1   u_apb_regs.core_rdata[1]/D
net2335 (index[3])    10     +110.2   +101.5  u_apb_regs.core_rdata[28]/D
net23374 (core_rst)   6      +187.4   +129.5  u_tile_planner.continue_left[6]/D
rdata_1_term_y        2      +39.9    +132.8  u_apb_regs.core_rdata[1]/D
weight_hold_d_y       2      +315.8   +53.9   u_apb_regs.weight_hold_q/D
weight_hold_qn        4      +186.6   +26.1   u_ingress.wt_n_left[5]/D
weight_wait_held_y    2      +87.5    +94.5   u_ingress.wt_n_left[5]/D
====================  =====  =======  ======  ==========================================

The least setup is on serve, whose driver at (4.4, 149.4) um now also drives
68 um down to the spares: its path to cycles_int8[31] fell from +128.2 to
+25.7 ps. The least hold, +26.1 ps, is the flop's scan link to
u_ingress.ready_q. No hold fix was needed.

4. What would be tried next
===========================

- Taking serve from a copy nearer the spares, or through a spare BUF, would
  give back most of the 102 ps that the serve net lost.
- The bench's own mutant of the enable taking effect one cycle late
  survives: the ports cannot tell a load that starts in the cycle after the
  write from one a cycle later. A probe at the ingress would catch it.
