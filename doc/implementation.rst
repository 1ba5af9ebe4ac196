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

The sizes and budgets were first derived from the cell counts of the
statement of work and the macros' abstract sizes. Each was replaced by the
measured figure once synthesis and layout existed, and section 6.6 compares
the signed-off cell counts with the statement's estimates.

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

Each partition's sample window, 1,024 flip-flops, and the register in front
of it stop while none of the partition's slots waits or runs, since the chip
stream keeps arriving at idle. A registered descriptor wakes them, and the
specification's least descriptor lead of 32 chip beats refills the window
before the slot's first turn, which reads at most 24 beats behind its start
chip. The chip index register stays on the free clock, so that a waiting slot
never compares its start chip with a stale index.

Each gate sits at the centre of the registers that it clocks (section 10),
and large gated subtrees hang beside ungated ones. The tree must balance the
two kinds of subtree within the skew target, and this is one of the known
risks. The share of gated
flip-flops is measured on the netlist by the project's own script.

6 Floorplan
===========

6.1 Arrangement
---------------

The die is a rectangle of 1.66:1, long side west to east. The four
partitions sit in a 2 by 2 array. A spine across the middle holds the top's
logic and its three macros, and a plain channel separates the west and east
partitions. The regions are listed below in die coordinates (um), with the
origin at the south-west corner, as built from the six-slot partition.

=============  ====================  =====================  =============  ===========================
Region         Lower left            Size                   Orientation    Contents
=============  ====================  =====================  =============  ===========================
Die            0, 0                  3,457.44 x 2,079.00    ..             ring and taps in the margin
``u_part0``    50.40, 52.92          1,658.40 x 831.60      ``R0``         south-west partition
``u_part1``    1,748.64, 52.92       1,658.40 x 831.60      ``MY``         south-east partition
``u_part2``    50.40, 1,194.48       1,658.40 x 831.60      ``MX``         north-west partition
``u_part3``    1,748.64, 1,194.48    1,658.40 x 831.60      ``R180``       north-east partition
Spine          50.40, 884.52         3,356.64 x 309.96      ..             top logic and macros
Channel        1,708.80, 52.92       39.84 x 831.60         ..             clock, reset and test nets
=============  ====================  =====================  =============  ===========================

The orientations put each partition's interface pins and clock pin on its
spine edge, at the corner nearest the die centre. The north pair is also
39.84 um apart, and that gap carries supply straps only. Every edge lies on
the 0.48 um site and 3.78 um row grid.

6.2 Partition outline
---------------------

The first outline was sized from the plan's estimate of about 3,400 scan
flip-flops and 13,600 other cells at 52% utilization, which gave
1,430.40 x 706.86 um. The first synthesis found many more cells (run record
of the trial synthesis), and the outline was sized again from it with six
slots, as shown below.

=======================================  ================================  ============
Item                                     Calculation                       Area (um2)
=======================================  ================================  ============
Cells of the six-slot synthesis          synthesis report                  468,000
Scan flip-flops instead of plain ones    5,730 flip-flops x about 14.3     82,000
Snapshot macros                          2 x 416.64 x 191.34               159,440
Total                                    ..                                709,440
Core at 52%                              709,440 / 0.52                    1,364,300
=======================================  ================================  ============

A core at 2:1 with that area is about 1,652 x 826 um. On the grid it is
3,435 sites by 218 rows, 1,648.80 x 824.04 um, inside a margin of ten sites
and one row, which makes the outline 1,658.40 x 831.60 um. The placed
partition holds 54% of its core before the clock tree and 57% after routing.

The two snapshot macros lie side by side on the partition edge away from the
spine, flush with the core and towards the end where the pins are. Their
pins face the correlators (``MX`` in the partition's own frame, since a
macro's pins are on its own south edge), and a keep-out surrounds each. The
pins of the partition interface lie on the spine edge on Metal2 and Metal4.
The clock pin is 20 um from the corner nearest the die centre, with the reset
and test pins beside it and the signal pins beyond.

6.3 Spine
---------

The spine was first planned at 250 um from the top's estimate of 13,000
cells at 52% in two bands beside a row of the three macros. The top's logic
came to about 19,000 placed cells, which filled that spine to 65.7% before
the scan flip-flops and the clock tree, so the spine is 309.96 um (82 rows).
The top's cells take 57% of the spine's and channel's rows after routing.

The pilot phase CORDIC is held in a region of the spine from 200 to 600 um
east of the centre line, over the spine's full height. Left to the placer,
its registers spread over 1.6 mm of the spine, and its two-iteration stage
paths, which have about 7 ns of logic, crossed long wires. The region holds
its 342 registers and the 3,236 gates between them at 44% of its area.

The three 64x64 macros could not stay in one row across the middle of the
spine. Over a macro only TopMetal1 runs north and south, so the nets between
the two bands crossed the row over the macros wherever they stood, and
global routing overflowed (run record of the top level, runs 1 to 6). The
macros are placed as listed below.

==============  ======================  =============  ==========================================
Macro           Lower left (um)         Orientation    Position
==============  ======================  =============  ==========================================
``ls_gain``     60.42, 1,005.48         ``R0``         across the middle of the spine's west end
``ls_sums0``    2,612.58, 894.52        ``MX``         east end, south half, pins facing north
``ls_sums1``    2,612.58, 1,120.12      ``R0``         east end, north half, pins facing south
==============  ======================  =============  ==========================================

The two sums tables stand beyond the east partitions' pin corners, which
span x = 859 to 2,598 um, with their pins facing the 161 um band between
them. No macro stands between the pin corners, so the north partitions'
nets reach the south band directly, and no macro pin edge faces a
partition. The sums tables' backs face the east partitions' edges where
those carry no pins. The channel is kept clear of logic above a 40 um pocket
for the port buffers.

6.4 Die
-------

The die is built up from the partitions, the spine, the channel and the
ring margin, as shown below.

=========  ===========================================  ==========
Axis       Sum                                          Size (um)
=========  ===========================================  ==========
Width      50.40 + 1,658.40 + 39.84 + 1,658.40 + 50.40  3,457.44
Height     52.92 + 831.60 + 309.96 + 831.60 + 52.92     2,079.00
=========  ===========================================  ==========

The ratio is 1.66. The margin holds the core ring and its taps. The channel
is 39.84 um wide, just under the largest plain channel that the statement of
work allows, and carries the south-edge nets up to the spine.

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

6.6 Cell counts
---------------

The statement of work estimates about 81,000 placed cells, 17,000 in each
partition and 13,000 in the top. The signed-off layouts of release 1.1
(partition layout run 7, top layout run 29) hold the counts below, without fill, decap and
antenna cells, as ``make count-cells`` prints them. Synthesized counts leave out the macros. Placed counts add the
clock trees, the port and repair buffers and the tie cells.

=========  ======  ===========  =======  ========  ==========
Level      Copies  Synthesized  Placed   Estimate  Placed/est
=========  ======  ===========  =======  ========  ==========
Partition  4       23,803       29,463   17,000    1.73
Top        1       15,087       26,889   13,000    2.07
All        ..      110,299      144,741  81,000    1.79
=========  ======  ===========  =======  ========  ==========

``SLOTS`` is 6, the smaller of its two values and the one nearest the
estimate. The trial synthesis gave 26,984 partition cells at eight slots and
24,776 at six (run record of the trial synthesis). Placement, the clock tree
and repair add 5,660 cells to a partition and 11,802 to the top, 5,179 of
them tie cells, one for each tied pin (top run record, section 8). Release
1.0's top held 24,059 placed cells. The excess
over the estimate has not been broken down by module. The design is neither
padded nor cut to meet the estimate.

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

10 Recovery
===========

Release 1.3 lays both levels out again from the RTL of release 1.2 to take
back the power and area that the first closure spent. The breakdown of
release 1.2's layouts (run record of the breakdown) ranks the causes, and
each item below is fixed where its cause lies. The breakdown measured
87.74 mW of standard-cell power at full load: registers 45.8 mW (52%),
logic 24.4 mW (28%) and the clock network 17.5 mW (20%). Of 145,319 placed
cells, the largest classes beside the logic and the flip-flops were the
placement stage's repair buffers (2,718 in each partition), the top's
5,212 tie cells and the scan-enable trees (1,031 in each partition).

The items, their causes, the expected gains and their risks are listed
below, the largest first.

==================  ==========================================  ===========================  ==========================
Item                Cause in release 1.2                        Expected gain                Risk to a margin
==================  ==========================================  ===========================  ==========================
Clock gating        Gated flip-flops take a new value at 31%    Register and clock power     Function: the locked bench,
                    of their clock edges at full load; 2.51 M   of the groups whose enable   coverage and mutants must
                    of the partitions' 3.62 M edges load        is made finer                hold
                    nothing new
Clock tree          Leaves aim at the libraries' 84 ps, so      A quarter of the             Clock slew at typical,
                    the tree is built of eight-fold cells;      partitions' tree power       150 ps
                    17.5 mW at full load
Sizing              Setup repair ahead of the route sizes up    1 to 2% of logic power       Setup floor of +0.30 ns
                    cells on paths that meet (4,960 at the
                    top); the partition closes with +1.52 ns
Tie cells           One tie cell per tied pin at the top        About 3,800 top cells        None: tie nets carry no
                    (5,212); shared partition tie nets with                                  timing
                    781 buffers behind them
Hold buffers        Hold repair pads ends that meet its         About 600 cells a            Hold floor of +0.09 ns
                    margin: 640 after the partition's route,    partition, 500 at the top
                    1,985 in the top's tree and global route
Top clock spread    The CORDIC's tree buffers lie outside its   Spread back to 0.458 ns      Hold, port skew
                    region, up to 200 um from their loads       or less, fewer hold buffers
Test-port trees     The ECO left 1.078 ns of slew on the scan   Release 1.1's slews          None
                    enable at ``eco_gate_575``
==================  ==========================================  ===========================  ==========================

The layout flow applies them as follows. The clock gating item was tried as
finer enables in the slot contexts and withdrawn, because the top's
gate-level runs failed from random starts with it; it stands in
``signoff/pending``.

- Tie cells. Each tied pin gets a tie cell of its own ahead of global
  placement, so that no repair sees a tie net with many loads, and once the
  cells are placed, pins of the same placement region share a tie cell
  again, at most 8 pins (the kit's fanout limit) within 50 um of the group's
  median. After legalization every pin must lie within 70 um (Manhattan,
  pin to pin) of its tie cell, and no buffer or inverter may stand behind a
  tie cell. The placement stage stops on a break of this rule. The memories'
  tied pins keep one tie cell each, as the repair places them.
- Clock tree. The leaves aim at a slew of 220 ps at the slow corner in the
  partition and 160 ps in the top, where 220 ps broke the 150 ps limit at
  the typical corner (158.8 ps).
- Sizing. The partition's tree stage gives back slack above 0.45 ns. The
  top's setup repair ahead of the route changes only the cells of failing
  paths, and the top gives back slack above 0.70 ns after the route, on
  extracted wires, since its global route estimates read up to 0.8 ns worse
  than the extraction.
- Hold. Hold repair pads only the ends under its margin. The partition keeps
  0.1 ns through global route and 0.12 ns after the route, with 0.05 ns more
  uncertainty at the snapshot memories' clocks; after the route it extracts
  with the technology LEF's cut resistances, since on the platform's values
  it read a scan hop into the symbol queue at +0.12 ns where sign-off read
  +0.078 ns, under the floor of 0.09 ns. The top mends misses under
  0.05 ns in the tree and global route stages. After the route it extracts
  with the technology LEF's cut resistances, as sign-off does, where the
  platform's values (a tenth of them) read the scan hops between clock-gate
  branches up to 0.135 ns better than sign-off, and it pads misses to
  0.08 ns with 0.03 ns more uncertainty at every register's and memory's
  clock, for sign-off's capacitance scaling by corner, which one extraction
  for both corners cannot give. For the same reason every pin is held to
  268 fF (300 fF / 1.12) in that repair. The partition's snapshot controller takes 0.02 ns more for the same
  reason.
- Clock spread across the hierarchy. Before the tree is built, each clock
  gate of either level moves to the centre of the registers that it clocks,
  and the placement is legalized: the placer had left 62 of the top's 103
  gates and 86 of the partition's 148 outside the box of their registers,
  and a gate, which the library offers in one strength, then drove the wire
  to its branch's first buffer. The partitions' clock pins are brought to
  the top's mean arrival after the tree and again after global route, whose
  wires read the top's registers later than the tree stage's estimate. A
  tree or repair buffer whose loads all belong to one placement region joins
  that region's group before each legalization.
- Test-port trees. Both levels build their reset and scan-enable trees with
  the tree builder on the bare nets, as release 1.1 did, and the worst slew
  of each tree must stay within twice release 1.1's on the same tree.

11 Spare cells
==============

Each level carries spare cells, so that a later change of function can be
made in the metal layers alone. A spare group holds the cells below and the
tie cells of their inputs.

=====================  ==========================  =====
Function               Cell                        Count
=====================  ==========================  =====
Two-input NAND         ``sg13g2_nand2_1``          2
Two-input NOR          ``sg13g2_nor2_1``           2
Inverter               ``sg13g2_inv_2``            2
AND-OR                 ``sg13g2_a21o_1``           1
Two-input multiplexer  ``sg13g2_mux2_1``           1
XOR                    ``sg13g2_xor2_1``           1
Buffer                 ``sg13g2_buf_2``            1
Scan flip-flop         ``sg13g2_sdfrbpq_1``        1
Tie-low                ``sg13g2_tielo``            4
Tie-high               ``sg13g2_tiehi``            1
=====================  ==========================  =====

The groups lie on a regular grid, about 1% of each level's cells, as given
below. Every flip-flop of the level lies within 200 um (straight line, from
its centre to the group's) of a full group.

=========  ========  ======  ==================  ===========
Level      Grid      Groups  Pitch               Spare cells
=========  ========  ======  ==================  ===========
Partition  6 x 3     18      274.8 x 274.7 um    288
Top        10 x 2    20      335.7 x 155.0 um    320
=========  ========  ======  ==================  ===========

The partition's grid covers its core, and the groups that fall on the
memories move to the nearest free rows above them. The top's grid covers
the spine. The channel's rows hold only the south port buffers and get no
group.

Every spare input is tied: data, select and scan inputs to a tie-low cell
of the group, and the flip-flops' ``RESET_B`` to its tie-high cell, each tie
cell with at most 8 pins within 40 um. Outputs are left open. The spare
cells, their tie cells and their nets are placed FIRM and marked
dont_touch, so that neither placement nor repair moves, sizes or removes
them, and their names start with ``spare_``. The spare flip-flops take their
clock from ``clk``, so that the tree builder clocks and balances them with
the other registers and an ECO that uses one needs no clock wire. They hold
a constant and are not on the scan chains, so that the chains and the scan
tests stay as they are. An ECO that uses one stitches it if it must be
tested. A group holds one flip-flop: with two a group, the 184 spare
flip-flops of both levels drew 0.925 mW at full load on their clock edges
alone, and the tree reached 184 pins more to balance them (run record of
release 1.3, section 6). One a group keeps a spare flip-flop within 200 um
of every register.

Spares count towards utilization but not towards the cell count against the
estimate. ``make handoff`` lists each level's spares with their places. The
floorplan checks count the groups, their ties, open outputs, clocking, hold
and reach, and ``make check-spares-fail`` shows each rule failing once on a
damaged copy of the placed level.
