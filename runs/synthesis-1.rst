.. ----------------------------------------------------------------------------
.. synthesis-1.rst : first full-size synthesis counts against the estimates
.. ----------------------------------------------------------------------------

=====================================
Synthesis 1: cell counts and the size
=====================================

Both levels were synthesized at full size at 943 ps from the first run, with
``COLUMNS`` = 8, the slow-corner LVT and RVT libraries and every flip-flop
mapped to a cell with a scan twin (``make synth-band synth-top``). The counts
below are from the RTL of commit 40c822f. The first counts, at commit
6d1a473, were 22,094 for the band and 28,777 for the top's own logic.

1. Counts
=========

The table below sets the counts against the estimates of the specification.

============================ ========= ========== =========== =============
Level                        Estimate  Cells      Flip-flops  SLVT share
============================ ========= ========== =========== =============
band (each of four)          24,000    22,096     4,757       0% (12.2% placed)
top, own logic               14,000    29,974     9,717       0% (2.5% placed)
total                        110,000   118,358    28,745
============================ ========= ========== =========== =============

The SLVT share is zero at synthesis because synthesis takes LVT and RVT
only. Setup repair in placement adds SLVT cells, and the placed shares come
from the flow's cell report of the placement stage.

2. Diagnosis
============

The band lies 8% under its estimate, so its outline was sized from the count
(Block specification, section 8.2). The top's own logic is over twice its
estimate. The excess is registers that the function needs: the 16-entry
egress buffer holds 4,128 flip-flops (16 beats of 258 bits) with their read
multiplexer, and the ingress skid buffer and port registers, the six banks'
read data registers, the column skew registers and the drain's deskew
registers make up most of the rest. The top stays within the size check's
limit of 1.5 times its planned 28,000 cells.

3. Decision
===========

``COLUMNS`` stays 8. At 10 columns an INT2 step needs 320 bits against the
256-bit bank pairs and the read-to-write latency becomes 14 cycles, over the
limit of 13. At 6 columns the array retires 768 INT2 multiply-accumulates a
cycle, under the 1,024 required, and 48-bit INT8 steps do not divide a
256-bit word. The planned sizes and outlines were corrected instead: the band
core is 142.344 x 71.28 um and the top core 166.48 x 420.39 um. Neither
level was padded or cut.
