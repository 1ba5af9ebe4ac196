.. ===========================================================================
.. first_synthesis.rst : trial synthesis and the slot count
.. ===========================================================================

==========================================
Run record: trial synthesis and slot count
==========================================

1 Purpose
=========

The plan fixes ``SLOTS`` after the first synthesis, at whichever of 6 and 8
brings a partition nearer its estimate of 17,000 cells. Both counts were
synthesized from the same partition RTL (commit ``6b879e1``) at the slow
corner with the technology LEF's wire model, registers kept and scan
flip-flops swapped in later.

2 Results
=========

The counts below are the synthesis reports of ``dsb_part`` alone.

=========  ======  ==========  ==================  ===========================
SLOTS      Cells   Registers   Area (um2, incl.    Distance from 17,000 cells
                               two memories)
=========  ======  ==========  ==================  ===========================
8          26,984  6,752       691,650             +9,984
6          24,776  5,730       626,816             +7,776
=========  ======  ==========  ==================  ===========================

Six slots is nearer the estimate, so the design is built with ``SLOTS`` = 6,
24 global slots and a chip interval of 3 cycles. The bench and the reference
model follow the package value, and every case was regenerated.

3 Diagnosis
===========

The slot count moves the size far less than the plan assumed. A slot holds
about 393 bits of state (polynomial, timing, counters, code, the pending
update and two residual sets), which is 3,144 registers at 8 slots. The
window (1,024 registers), the two lanes, the snapshot control and the 471
port registers do not scale with the slot count. Both counts are well inside
the sign-off size bar (1.5 times the planned 34,000 cells).

The top level synthesized alone at 14,505 cells against an estimate of
13,000, with 96.8% of its registers behind clock gates.

4 Follow-up
===========

The partition outline was resized from the six-slot count at 52%
utilization to 1658.40 x 831.60 um (section Floorplan of the implementation
plan). After the rotator products got their own register stage (commit
``b54d396``) the partition synthesizes to 24,981 cells and 5,870 registers.
