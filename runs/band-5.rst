.. ----------------------------------------------------------------------------
.. band-5.rst : band signed off after the reset and bank-role changes
.. ----------------------------------------------------------------------------

=============================
Band sign-off 5: SIGNOFF PASS
=============================

``make signoff`` at commit 8c203e5 rebuilt the band from its RTL (the bank
refill rule and the six-cycle look-ahead of the planner's copy, commit
4b5a86a) to GDS and ran the whole sign-off. Every check passed::

    PASS  gatesim      20 of 20 items passed, 662 s
    PASS  mutants      2 of 2 items passed, 601 s
    PASS  slack        36 of 36 items passed, 221 s
    PASS  ir           2 of 2 items passed, 766 s
    SIGNOFF PASS band: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

1. What changed since band sign-off 4
=====================================

gatesim had failed at the first clock edge, at an assertion of the top's
drain, which saw the gate-level band's random outputs while the reset
register behind the core synchronizer still held a random value. Two
changes cured it. The testbench starts its clocks after the reset pins fall
(commit 98f4519), and the units behind the ports are released by a third
synchronizer stage, asserted with the pin (commit 40c822f).

2. Figures
==========

The table below sets the figures against the previous run.

======================== ============== ==============
Figure                   band-4         band-5
======================== ============== ==============
setup slack (SS)         41.4 ps        44.5 ps
hold slack (FF)          11.6 ps        12.9 ps
clock latency (SS)       155.9 ps       156.1 ps
clock skew               7.1 ps         8.0 ps
clock pin slew           37 ps          36.1 ps
static drop              0.477 %        0.483 %
power                    35.6 mW        36.0 mW
cell area                3,840 um2      3,854 um2
gatesim                  fail           20 of 20
======================== ============== ==============

Frozen, antenna, rebuilt, levels, goals and faults had nothing to judge at
the band: no ECO start, no antenna rules in the kit, no committed views, no
hardened block inside, no goals and no planted faults. Record is not judged
in a run that writes the record (``--record``).
