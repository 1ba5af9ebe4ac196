.. ===========================================================================
.. implementation.rst : Citadel-DSB clocking, floorplan and budgets
.. ===========================================================================

==================================
Citadel-DSB implementation plan
==================================

1 Design
========

Citadel-DSB is built in IHP SG13G2 as one top level, ``dsb_top``, holding
four instances of one hardened partition, ``dsb_part``. The top holds the
input parser, the descriptor table, the pilot loop with its three 64x64
least-squares macros and the output merge. Each partition holds the front
end, the two 512x32 snapshot macros and the correlators of ``SLOTS`` slots.
The logic runs on one clock at 115 MHz, set by the read path of the 512-word
macros at the slow corner (1.08 V, 125 C). Hold is also closed at the fast
corner.

The sizes and budgets below are planned estimates, derived from the cell
counts of the statement of work and the macros' abstract sizes. No synthesis
or layout has been run yet, and each figure is replaced by a measured one in
the run records once it exists.

2 Clocks and modes
==================

There is one clock, ``clk``, in every mode. The modes are set on the test
ports by case analysis, as shown below.

============  ===========  =============  ==========  ====================================
Mode          ``scan_en``  ``test_mode``  Period      Use
============  ===========  =============  ==========  ====================================
``func``      0            0              8.695 ns    operation (main mode)
``capture``   0            1              8.695 ns    launch-and-capture delay test
``shift``     1            1              40 ns       scan shift at 25 MHz
============  ===========  =============  ==========  ====================================

Capture runs at the system cycle because production test applies
launch-and-capture delay tests at that cycle, so every path is timed at
8.695 ns in two modes. The clock uncertainty is 0.26 ns for setup and
0.05 ns for hold in every mode.

The clock enters on the south edge at the channel and runs up the channel to
the spine. The top's tree starts beside the partitions' pin corners at the
centre of the spine and reaches the four partition clock pins over equal
lengths. The skew target is 0.7 ns across the hierarchy, counting the
partitions' own trees.

3 Reset
=======

``rst_n`` is asserted asynchronously and released through the two-flop
synchronizer ``rst_sync``. The released reset feeds the top's registers and
the four partitions' ``rst_n`` pins, so the whole design leaves reset on one
edge. In ``func`` its release is timed as a synchronous path (recovery and
removal) from the synchronizer. With ``test_mode`` high the synchronizer is
bypassed and the tester drives the reset tree from the pin, so in
``capture`` and ``shift`` those checks start at the ``rst_n`` port.

4 Scan
======

Every flip-flop is a scan flip-flop. Each partition has four chains, and the
top has sixteen. Top chain ``i`` enters at ``scan_in[i]``, runs through chain
``i mod 4`` of partition ``i / 4`` and then through a segment of the top's
own registers, and leaves at ``scan_out[i]``. The top's registers are split
evenly over the sixteen segments, so the chains are of about equal length.

A partition chain holds about 850 flip-flops (3,400 over four), so one load
of a top chain takes at least 850 shift cycles, or 34 us at 40 ns. The chain
pins of a partition are in its interface pin group, and the top's segment
for a chain is stitched from registers near that partition's pins. The
``scan_in`` and ``scan_out`` pins share the south edge at the channel with
the clock and reset.

5 Clock gating
==============

At least 90% of the flip-flops are behind a clock gate. The gated groups are
the per-slot contexts, the accumulators, the pipeline stages and the
least-squares registers, each enabled only in the cycles that load it. The
gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper, with
their test enable on ``scan_en`` so that every gate is open in ``shift``.

The per-slot gates sit near each partition's clock root, so large gated
subtrees hang beside ungated ones. The tree must balance the two kinds of
subtree within the skew target, and this is one of the known risks. The share of gated
flip-flops is measured on the netlist by the project's own script.

6 Floorplan
===========

6.1 Arrangement
---------------

The die is a rectangle of about 1.7:1, long side west to east. The four
partitions sit in a 2 by 2 array. A spine across the middle holds the top's
logic and its three macros, and a plain channel separates the west and east
partitions. The regions are listed below in die coordinates (um), with the
origin at the south-west corner.

=============  =================  ===============  =============  ======================
Region         Lower left         Size             Orientation    Contents
=============  =================  ===============  =============  ======================
Die            0, 0               3,000 x 1,762    ..             ring and taps in 50 um
``u_part0``    50, 50             1,430 x 706      ``R0``         south-west partition
``u_part1``    1,520, 50          1,430 x 706      ``MY``         south-east partition
``u_part2``    50, 1,006          1,430 x 706      ``MX``         north-west partition
``u_part3``    1,520, 1,006       1,430 x 706      ``R180``       north-east partition
Spine          50, 756            2,900 x 250      ..             top logic and macros
Channel        1,480, 50          40 x 706         ..             clock, reset and test nets
=============  =================  ===============  =============  ======================

The orientations put each partition's interface pins and clock pin on its
spine edge, at the corner nearest the die centre. The north pair is also
40 um apart, and that gap carries supply straps only. The layout scripts snap
every edge to the 0.48 um site and 3.78 um row grid, which makes the die
about 3,001 x 1,769 um, so the coordinates above are those before snapping.

6.2 Partition outline
---------------------

A partition is sized from about 3,400 scan flip-flops, 13,600 other cells
and its two snapshot macros, at 52% utilization over its whole outline. The
partition has no core ring of its own, so cells and macros are counted over
the full outline. The arithmetic is shown below.

=======================================  ================================  ============
Item                                     Calculation                       Area (um2)
=======================================  ================================  ============
Scan flip-flops (``sg13g2_sdfrbp_1``)    3,400 x 16.80 x 3.78              215,900
Other cells                              13,600 x 11                       149,600
Snapshot macros                          2 x 416.64 x 191.34               159,440
Total                                    ..                                524,940
Outline at 52%                           524,940 / 0.52                    1,009,500
=======================================  ================================  ============

The outline's shape follows from the die. With partition width ``W`` and
height ``H``, the die is ``2 W + 40 + 100`` um wide and ``2 H + 250 + 100``
um high (section 6.4). Setting that ratio to 1.7 gives ``W = 1.7 H + 227.5``,
and with ``W H`` = 1,009,500 um2 the solution is ``H`` = 706.6 um and
``W`` = 1,428.7 um. On the grid the outline is 2,980 sites by 187 rows,
1,430.40 x 706.86 um, at 51.9% utilization. It is resized after the first
synthesis.

The two snapshot macros lie side by side on the partition edge away from the
spine, flush with the core and towards the end where the pins are. Together
with the 10 um between them they take 843 um of the 1,430 um edge. Their pins
face the correlators (``MX`` in the partition's own frame, since a macro's
pins are on its own south edge), and a 15 um keep-out surrounds each. The
471 pins of the partition interface lie on the spine edge on Metal2 and
Metal4. The clock pin is 20 um from the corner nearest the die centre, the
reset and test pins lie 30 to 90 um from it, and the signal pins 90 to
850 um from it.

6.3 Spine
---------

The three 64x64 macros lie in one row along the middle of the spine, with
their pins facing south to the least-squares logic. Bands of logic lie
between the row and each spine edge, so that no macro pin edge or back faces
a partition. The review of the plan set the bands at 60 um or more, which
gives a spine of at least 64.36 + 2 x 60 = 184.4 um. The top's own logic sets
the rest, as shown below.

=========================================  ====================================  ==========
Item                                       Calculation                           Value
=========================================  ====================================  ==========
Mean cell area (partition estimate)        365,500 um2 / 17,000                  21.5 um2
Top's cells                                13,000 x 21.5                         279,500 um2
Band area at 52%                           279,500 / 0.52                        537,500 um2
Band height, both bands                    537,500 / 2,900                       185.3 um
Each band                                  185.3 / 2                             92.7 um
Spine height                               64.36 + 185.3                         250 um
=========================================  ====================================  ==========

With the spine at 250 um each band is 92.8 um high, 32.8 um above the
60 um minimum, so the bands are
set by area and not by the minimum. On the row grid the spine is 249.48 um
high, with bands of 90.72 um to the south and 94.40 um to the north.

A gap in the row carries the north partitions' interface nets to the south
band on Metal2 and Metal4. A single 60 um gap cannot sit on the centre line,
because two macros and half the gap need 2 x 784.48 + 30 = 1,599 um on one
side of a 1,450 um half spine. The gain table and one sums table therefore
lie at the spine's west end, 10 um apart, and the 60 um gap follows them, at
about x = 1,629 to 1,689 um. The other sums table lies east of the gap, so the
row runs from the spine's west end to about x = 2,474 um and leaves 477 um at
the east end. A 10 um keep-out surrounds each macro, and the west pins stay
clear of the row.

The gap lies inside the north-east partition's signal pin group (x = 1,610 to
2,370 um) and 240 um east of the north-west group, whose east end is at
x = 1,390 um. It has 125 tracks on each of Metal2 and Metal4, 250 in all.
The north partitions' pilot results and credits need 64 of them and their
updates 135 each. If each north partition's update registers sit north of
the gap and take the update result as one shared bus, about 200 nets cross
it. If they sit south of it, 334 nets cross, which the gap cannot carry. The
top's global route (planned) checks this.

``pilot_select``, ``phase_meas`` and ``ls_update`` sit in the south band at
the centre, between the four pin groups. ``in_parse`` and ``desc_load`` sit at
the spine's west end beside the west pins, and ``out_merge`` at its east end
beside the east pins.

6.4 Die
-------

The die is built up from the partitions, the spine, the channel and the
ring margin, as shown below.

=========  =====================================  ==========
Axis       Sum                                    Size (um)
=========  =====================================  ==========
Width      50 + 1,430 + 40 + 1,430 + 50           3,000
Height     50 + 706 + 250 + 706 + 50              1,762
=========  =====================================  ==========

The ratio is 1.70. The 50 um margin holds the core ring and its taps. The
channel is 40 um wide, the largest plain channel that the statement of work
allows, and carries the 36 south-edge nets up to the spine.

6.5 Pins
--------

The top's pins are placed by edge as listed below.

==========  =====  ==================================================  ===========================
Edge        Pins   Ports                                               Position
==========  =====  ==================================================  ===========================
West        36     ``s_axis_*``                                        across the spine's west end
East        66     ``m_axis_*``                                        across the spine's east end
South       36     ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,     at the channel
                   ``scan_in``, ``scan_out``
==========  =====  ==================================================  ===========================

7 Power grid and layers
=======================

Partitions route signals on Metal1 to Metal5. Their grid is Metal1 rails and
vertical TopMetal1 straps, which are also the partition's supply pins.
Metal5 straps run only over the snapshot macros, where they reach the
macros' Metal4 supply pins. No Metal5 strap lies over standard cells, so
Metal5 stays free for signals.

The top routes signals on Metal1 to TopMetal1. Its core ring has three VDD
and three VSS taps on TopMetal2 on each of the north and south sides.
Horizontal TopMetal2 straps cross the whole core and drop onto the
partitions' TopMetal1 pins. The spine and the channel have their own
TopMetal1 straps and Metal1 rails, and Metal5 straps over the spine macros.
The drop analysis is fed at the twelve tap points only.

The drop limit is 2% per rail at 1.25 times full-load power. Drop is
proportional to current, so the limit is 2% / 1.25 = 1.6% at full-load power.
It is shared between the levels, whose drops add, as shown below.

===========  ============================================  ==========
Level        Path                                          Share
===========  ============================================  ==========
Top          taps to partition pins, and the top's cells   1.0%
Partition    partition pins to its cells                   0.6%
Sum          ..                                            1.6%
===========  ============================================  ==========

8 Latency budgets
=================

8.1 Pilot loop
--------------

The pilot loop runs from the cycle in which the last pilot chip is sampled
at the west port to the write of the update into the slot context. Its
planned stages at ``SLOTS`` = 8, without contention, are listed below.

==================================================================  ======  =====
Stage                                                               Cycles  Total
==================================================================  ======  =====
West port register, parser, spine register, partition input         3       3
Next beat, for the interpolator's look-ahead                        4       7
Window write and wait for the slot's lane cycle                     4       11
Interpolation and rotation                                          6       17
Pilot accumulation from the lane output, result register            2       19
Partition output, top input register, ``pilot_select``              3       22
Phase measurement                                                   8       30
Least-squares update (macro read, gain multiply, sum, round)        6       36
Top output register, partition input register, context write        3       39
==================================================================  ======  =====

The loop takes 39 of its 48 cycles and leaves 9 for repeaters and retiming
on the long spine nets. At ``SLOTS`` = 6 the look-ahead and the lane wait are
one cycle shorter each, and the loop is 37 cycles.

8.2 Symbol latency
------------------

A data symbol's latency is counted from the beat of its last chip at the
west port to its east beat. The parts are listed below.

======================================================  =============  =============
Part                                                    ``SLOTS`` = 8  ``SLOTS`` = 6
======================================================  =============  =============
To the lane output (section 8.1)                        17             15
Wait for the slot's turn, at most ``SLOTS`` - 1          7              5
Snapshot lag, ``LAG`` turns of ``SLOTS`` cycles          584            450
Correlator, queue, spine and merge                      about 12       about 12
Total                                                   about 620      about 482
======================================================  =============  =============

The total is the same for every data symbol and leaves about 20 of the
640 cycles at ``SLOTS`` = 8. Under an aligned full-load burst the merge adds
up to 64 cycles, which the bound, stated without contention, does not count.
The east port then carries 28 data symbols in each 64 cycles against 32
output slots, at either slot count.

8.3 Snapshot lag
----------------

The data words of period ``p - 1`` are derotated with the residual set that
the update of pilot ``p`` delivers, so the first of them must not be read
before that update has arrived. ``LAG`` is the smallest odd lag for which
this holds under an aligned full-load burst with the pilot loop at its
48-cycle bound.

The first data word of period ``p - 1`` is word ``64 p - 56``, and the last
word of pilot field ``p`` is word ``64 p + 7``, 63 words later. The first data
word is read when the write counter reaches ``64 p - 56 + LAG``, which is
``LAG - 63`` turns, or ``(LAG - 63) SLOTS`` cycles, after the turn of word
``64 p + 7``. That turn comes at least 13 cycles after the last pilot chip
enters the west port, and the derivation counts from the chip as a margin.

In an aligned burst the two lanes of the four partitions finish 8 pilots a
cycle for ``SLOTS/2`` cycles, ``4 SLOTS`` pilots in all. ``pilot_select``
takes one a cycle, so the last pilot, finished in cycle ``SLOTS/2 - 1``, is
taken in cycle ``4 SLOTS - 1`` and waits ``4 SLOTS - SLOTS/2`` cycles. The
condition and its result are shown below.

=============  ===========================  =================  =================
``SLOTS``      Latest update (cycles)       Smallest ``LAG``    Read at (cycles)
=============  ===========================  =================  =================
8              48 + 28 = 76                 63 + 10 = 73        80
6              48 + 21 = 69                 63 + 12 = 75        72
=============  ===========================  =================  =================

``LAG - 63`` is the smallest whole number of turns that covers the latest
update, 76 / 8 rounded up to 10 and 69 / 6 rounded up to 12. Both results are
odd, so the write and the read of a slot's turn fall on different macros.
Both are below the ring depth of 128 words.

Each gain-row write during the burst holds ``pilot_select`` for one cycle.
A row takes three words, so at most one row is written every four cycles at
``SLOTS`` = 8, which stretches the 32-pilot burst by about 11 cycles. The
margin of 4 cycles in the table and the 13 cycles that the derivation leaves
out cover that (at ``SLOTS`` = 6, about 7 cycles against 3 and 13).

9 Port budgets
==============

The west and east budgets are external delays counted from the mean clock
arrival at the port registers, so the clock tree's insertion delay is not
charged to the port. The budgets are listed below.

==========  =================  =====================  ===================================
Port        External delay     Left in the block      Path in the block
==========  =================  =====================  ===================================
West        4.3 ns (input)     4.135 ns               pin, input buffer, wire, port register setup
East        3.5 ns (output)    4.935 ns               port register clock-to-output, wire, pin
==========  =================  =====================  ===================================

The time left is the 8.695 ns period less the external delay and the
0.26 ns setup uncertainty. The minimum external delay is 0 ns on both
edges, so hold is checked at the port registers with the 0.05 ns hold
uncertainty. Each port is driven, or loaded, as by an ``sg13g2_buf_4`` and
10 fF. The west budget is long because the window memory controller sits
across the die, and the east budget is short because the decoder is
adjacent. The port registers sit beside their pins at the spine's west and
east ends, on branches of the tree close to its mean arrival.
