.. ===========================================================================
.. integration.rst : Citadel-DSB hand-off notes for chip integration
.. ===========================================================================

=============================
Citadel-DSB hand-off notes
=============================

1 Block
=======

``dsb_top`` is delivered as one hardened block of 3,457.44 x 2,079.00 um in
IHP SG13G2, with its four ``dsb_part`` partitions and eleven SRAM macros
inside. It has one clock, one asynchronous reset, the test ports and one
supply pair (``VDD`` and ``VSS``). The ports, registers and transfer rules
are given in the interface document, and the floorplan and budgets in the
implementation plan. The figures below come from release 1.1's signed-off
layouts, partition layout run 7 and top layout run 29, unless a figure
names another run. The pictures and section 5 are release 1.3's.

.. image:: layout.png
   :width: 480
   :alt: Routed layout of dsb_top

.. image:: partition.png
   :width: 330
   :alt: Routed layout of dsb_part

The first picture shows the routed top level of release 1.3 (trial t49 of
its run record) with its four partitions, the spine and the three 64x64
memories, the spare-cell groups marked in magenta. The second shows one
routed partition, 1,658.40 x 831.60 um, with its two 512x32 snapshot
memories at the south edge and its pins on the north edge (trial p21). Both
are drawn from the GDS of the release run of ``db96a67``.

2 Hand-off views
================

``make handoff`` writes the views below for each level into
``build/handoff/``, with a manifest of every file's size, checksum, commit
and sign-off run. The chip integrates ``dsb_top``. The partition's views
are delivered too, since the top's own views and netlist refer to them.

==================  =====================================================
View                Content
==================  =====================================================
Database, DEF       final routed layout
GDS                 merged layout, with the partitions and macros in the top's
Netlist             final Verilog, with and without supply pins
LEF                 abstract: outline, pins, blockages and supply pins
Liberty             timing view at the slow, typical and fast corners
SPEF                extraction at each of the three corners
Scan chains         chain description for the tester (section 7)
SDC                 one file for each mode, resolved after the clock tree
==================  =====================================================

The SDC views hold the port delays as numbers, counted from the mean clock
arrival of the built tree, and the test ports' levels by case analysis.
The Liberty views are written one corner a session, each from its own
corner's extraction of the routed layout, made with the extractor, rules,
cut resistances and corner scaling that sign-off uses. The database is the
router's own and OpenROAD cannot read it, so other tools read the DEF.

``make handoff`` in a clean checkout of commit ``96ffcc7`` (release 1.1)
wrote 32 files, 16 a level, 556.9 MB in all, after the release runs of
both levels. The manifest names that commit and each level's release run:
SIGNOFF PASS for ``dsb_part`` (13:40 UTC) and for ``dsb_top`` (14:57 UTC)
on 2026-12-21. The hand-off stops on any file missing, left over, or other
than the one that the sign-off run read.

3 Corners and derates
=====================

The block was signed off at the corners below, with a derate of 5% early
and late on cells and nets, and a clock uncertainty of 0.26 ns for setup
and 0.05 ns for hold.

=========  ================  ===================================================
Corner     Conditions        Use
=========  ================  ===================================================
slow       1.08 V, 125 C     setup, with maximum RC (the SRAM views at 125 C)
typ        1.20 V, 25 C      power, clock skew and slew, nominal RC
fast       1.32 V, -40 C     hold, with minimum RC (the SRAM views at -55 C)
=========  ================  ===================================================

4 Pins and supplies
===================

4.1 Signal pins
---------------

Every signal pin is on the west, east or south edge. The north edge carries
supply taps only. The pins are placed as listed below, with coordinates
from the block's lower left corner.

==========  =====  ==================  ====================================================
Edge        Pins   Layer               Ports and place
==========  =====  ==================  ====================================================
West        36     Metal3              ``s_axis_*``, y = 936.6 to 1,015.6 um
East        66     Metal3              ``m_axis_*``, y = 1,011.4 to 1,085.3 um
South       36     Metal2 and Metal4   ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
                                       ``scan_in``, ``scan_out``, x = 1,708.8 to 1,748.2 um
==========  =====  ==================  ====================================================

The west and east pins lie across the spine, and the south pins at the
40 um channel between the two south partitions. ``clk`` is on Metal4 at
x = 1,716.5 um. The scan pins alternate between Metal2 and Metal4, and the
other south pins are on Metal2.

4.2 Supplies
------------

Power enters on TopMetal2 at twelve taps of 10 x 10 um on the core ring,
three ``VDD`` and three ``VSS`` on each of the north and south edges, at
x = 20.4, 1,736.7 and 3,437.0 um (``VDD``) and 35.4, 1,716.8 and
3,422.0 um (``VSS``). The chip connects its grid to all twelve. The block
routes signals up to TopMetal1 and uses TopMetal2 for its supply straps,
so the chip must not route across it on TopMetal1 or TopMetal2.

The drop limit is 2% per rail at 1.25 times full-load power. The block's
own drop from the taps to its cells is given below, and the rest of the
limit is left to the chip's grid up to the taps.

============================================  ==============  ==============
Power                                         Block's drop    Left to chip
============================================  ==============  ==============
Sign-off workload (47.6 mW)                   0.35%           --
Full load, all 24 slots running (97.9 mW)     0.72%           --
1.25 times full load (122 mW)                 0.90%           1.10%
============================================  ==============  ==============

The figures are ``VDD``'s, the larger rail. The first row is sign-off's
analysis of the top (0.316%) plus the partition (0.033%) in the release
run of ``db96a67``. The other two
scale it by power, since the drop analysis ran on the whole-run average
(block power run record, section 3.1).

5 Clock
=======

The clock enters at ``clk`` on the south edge. The top's tree drives the
partitions' clock pins, the three 64x64 memories and the top's registers,
and each partition's own tree drives its registers and snapshot memories.
The insertion delay from ``clk`` to the registers, which the chip's tree
must allow for, is given below from the block's Liberty views (clock tree
path at the smallest input slew) and from flat timing on sign-off's
extraction of the same corner, over the clock pins of every register and
memory of both levels, from the earliest early arrival to the latest late
one. Each view is written from its own corner's extraction, made as
sign-off makes it.

=========  ===============================  ==============================
Corner     Insertion delay, top's view      Insertion delay, flat timing
=========  ===============================  ==============================
slow       2.752 to 3.236 ns                2.786 to 3.396 ns
typ        1.662 to 2.018 ns                1.719 to 2.118 ns
fast       1.069 to 1.313 ns                1.088 to 1.379 ns
=========  ===============================  ==============================

The views' latest insertion lies up to 0.160 ns under flat timing, and
their clock-to-output delay of the east port up to 0.235 ns under it (4.104
ns flat against 3.869 ns at the slow corner for ``m_axis_tdata[0]``). The
view writer times the paths behind the block's clock gates short: on the
layouts of trial t39 the same session's own timing of that port was within
0.05 ns of flat timing, and the east port's registers sit behind two gates. This is a miss of the
hand-off views. The chip's tree must allow for the flat insertion delays
above, and the chip's timing of the east outputs must add 0.24 ns at the
slow corner, 0.15 ns at the typical and 0.10 ns at the fast one to the
views' arcs. The west setup arcs equal flat timing at every corner
(-1.987, -1.211 and -0.754 ns for ``s_axis_tdata[0]``, flat -1.987, -1.210
and -0.754 ns). The figures come from ``make measure-view-arcs`` in the
release run of ``db96a67`` (trials p21 and t49 of the run record).

The spread of the late arrivals over all registers and memories of both
levels is 0.317 ns at the slow corner and 0.177 ns at the fast one on the
same layouts (``make check-flat-timing`` in the same run), within the
specification's 0.7 ns. The chip's clock uncertainty (jitter and the
chip's own skew at ``clk``) must stay within the 0.26 ns of setup and
0.05 ns of hold that the block was closed with.

6 Port budgets, reset and test mode
===================================

6.1 Budgets
-----------

The block's port budgets are listed below. Input and output delays count
from the mean clock arrival at the block's registers once the tree is
built, so the chip's launching and capturing registers must be balanced to
that arrival.

==========================  ======================================================
Item                        Requirement
==========================  ======================================================
``clk`` in func, capture    8.695 ns (115 MHz)
``clk`` in shift            40 ns (25 MHz)
West inputs                 valid no later than 4.3 ns after the clock edge, held
                            to the edge
East outputs                3.5 ns of the cycle are left for the receiver, held
                            to the edge
Scan ports                  3.0 ns in func and capture, 10 ns in shift
``rst_n``                   8.4 ns from the pin to every reset pin, no hold check
Drive and load              as an ``sg13g2_buf_4`` and 10 fF at each port
==========================  ======================================================

6.2 Reset
---------

``rst_n`` may be asserted at any time. In functional mode its release is
synchronized inside the block by two flip-flops, and the first beat
accepted after reset is the one sampled at the second, third or fourth
rising edge of ``clk`` after ``rst_n`` rises. It is the third when ``rst_n``
rises clear of the recovery and removal window of the synchronizer's first
flip-flop, and can be the second or fourth when it rises inside that
window. A source that does not time its release to ``clk`` presents no beat
before the fourth edge. With ``test_mode`` high
the synchronizer is bypassed, the pin drives the reset tree directly, and
``rst_n`` may change only while the clock is held.

6.3 Test mode
-------------

The test ports select the modes ``func``, ``capture`` and ``shift`` by case
analysis, as given in the interface document, section Test mode. In
functional use ``scan_en`` and ``test_mode`` are tied low. ``capture`` runs
at 8.695 ns for launch-and-capture tests at speed, and ``shift`` at 40 ns.
The SRAM macros are not on the chains, and their built-in test ports are
tied inactive inside the block.

7 Scan chains
=============

Every flip-flop is on one of 16 scan chains, from ``scan_in[i]`` to
``scan_out[i]``. Chain ``i`` starts in chain ``i mod 4`` of partition
``i / 4``, passes a lockup latch where it leaves the partition, and ends
in the top's own registers. The chains hold 1,766 to 1,768 flip-flops, so
a load takes 1,768 shift cycles, 70.7 us at 40 ns.

A test holds ``test_mode`` and ``rst_n`` high throughout and shifts with
``scan_en`` high. It lowers ``scan_en`` with the clock low and gives two
clock pulses 8.695 ns apart, to launch and capture at the system cycle. It
then raises ``scan_en`` and unloads the response while the next pattern
loads. Other inputs stay constant, and the expected response depends on
their levels. The tester masks the flip-flops that capture an SRAM read.

``make scan-chains`` writes each level's chain description into
``build/scan_chains``: the chain ports and lengths, the flip-flops and
lockup latches in shift order, any inversion and the test pin levels.

8 Interface rules
=================

The block assumes the behaviour below of the window memory controller at
its west edge and the decoder at its east edge. The rules come from the
interface document, which gives the outcome of breaking them.

1. During a pass, chip beats come exactly once every ``SLOTS/2`` cycles (3
   in this build, with six slots). Descriptor and configuration words use
   only the cycles between them.
2. After the last chip of any packet, at least two more chip beats follow
   at the same interval.
3. After every reset the gain table reads as zero gains until its rows are
   written again, so the rows that the packets use are written before the
   first descriptor. ``K`` returns to 22 and is written again if another
   value is in use.
4. A descriptor's five words all arrive at least 32 chip beats before the
   chip beat that carries its start chip, or the top drops it. A slot is
   loaded again only after the previous packet's last symbol
   (``m_axis_tlast``) has left the east port.
5. The capture chip index is counted from the first chip beat accepted
   after reset.
6. Descriptor and configuration packets are not interleaved with each
   other, since a cut packet is dropped.
7. The decoder takes every east beat. There is no backpressure, and a beat
   comes at most once in any two cycles.

9 Known limitations and misses
==============================

Nothing is open at release 1.1. The items below were met with little
margin or depart from the statement of work. Each is described in the run
records or the document named.

==============================================  ===============================================================
Item                                            State
==============================================  ===============================================================
Top hold slack                                  +0.096 ns at the fast corner, on a scan path into
                                                ``u_ls_update``
Top setup slack                                 +0.494 ns, set by the pilot selection, from a queue's input
                                                register to ``pilot_slot``
Clock spread across the hierarchy               0.458 ns at the slow corner against 0.7 ns, not measured at the
                                                typical corner
Top clock skew                                  0.400 ns among the top's own registers at sign-off, up from
                                                0.343 ns at release 1.0 and not examined
Tie cells                                       one for each tied pin at the top, 5,179 in all (top run
                                                record, section 8); the partition keeps shared tie nets with
                                                buffers behind them, as at release 1.0
Snapshot port use                               below the statement of work's every port cycle, by design:
                                                pilot words are never stored (specification, section 6.2)
Cell count                                      144,741 placed cells against the statement's estimate of about
                                                81,000 (implementation plan, section 6.6)
Mutant survivors                                seven, none visible at a port by the reasoning in the
                                                verification plan, section 5.1
Scan capture                                    flip-flops that capture a memory read are masked, 183 bits of
                                                23,512 in the partition and 1,595 of 113,072 at the top
Hand-off database                               the ``.odb`` is the router's own; OpenROAD reads the DEF
==============================================  ===============================================================

10 Engineering change order of release 1.2
==========================================

Release 1.2 makes a gain row that has not been written since the last reset
read as zero gains (interface, section 3.4). Before it, a pass that started
before the table was rewritten ran the least-squares loop on whatever the
memory held at power-up, and in a gate-level simulation the memory's
unknown values reached the east port. The top's least-squares update gains
64 row flags under eight clock gates, a lookup of the flag of the row being
read, and a mask in front of the 63 gain pin registers. The partition, the
ports and the memories are release 1.1's.

The change goes into release 1.1's routed top as an ECO. The table below
gives its figures from the top's sign-off run of ECO run 20 in release
1.2's release run, against release 1.1's routed top (ECO run record,
section 4). The new cells
lie in the spine's free space about the centre gap of the memory row: each
of the eight row clock gates drives its eight flags through a buffer of its
own, and new reset and scan-enable loads hang from new buffers on the
start's trees.

=================================  =============================================
Figure                             Value
=================================  =============================================
Cells added                        578, of which the patch's own 332
Cells removed, moved               none
Cells resized in place             6
Nets drawn again                   1,850 of 27,489
Scan chain                         chain 3 (``scan_in[3]``), from 1,768 to 1,833
                                   flip-flops, the new ones between
                                   ``u_in_parse.word0_start[13]`` and
                                   ``u_ls_update.gain_pins[62]``
Setup slack, slow corner           +0.494 ns before, +0.690 ns after
Hold slack, fast corner            +0.096 ns before, +0.102 ns after
Clock spread, hierarchy, slow      0.458 ns before, 0.589 ns after (flat)
=================================  =============================================

A load of chain 3 now takes 1,833 shift cycles, 73.3 us at 40 ns.

Release 1.1 is built from its commit with ``make release-1.1``, which needs
the repository's history. Its layouts land in ``build/release-1.1/tree``,
and they are byte for byte those of release 1.1's own run, the partition's
GDS apart from its header dates. Release 1.2's top was built with
``make eco-top`` on that routed database, at release 1.2's commit
``9433227``, whose ``make signoff`` built both and signed off the ECO'd top.
``make release-1.2`` builds that commit with its own make files. The ECO's
stages are not part of the current build.

Release 1.2's release run, of commit ``9433227`` from a clean checkout
beside the locked limits, ended in SIGNOFF PASS at both levels, with the
lock check run and passed at both. The partition's frozen check passed
against a start database written from release 1.1's rebuilt partition DEF;
with the DEF itself as the start, the sign-off command stopped with
"frozen.start is the final layout itself", and the earlier release runs of
``c11e069`` and ``75fac6d`` ended in SIGNOFF FAIL at both levels on that
alone. The release run of ``c11e069``, with ECO run 14, also left the clock
spread across the hierarchy at 0.860 ns against 0.7 ns; ECO run 20 brought
it to 0.589 ns. The spine's utilization (60.7% against 60%) is unmet and
stands in ``signoff/pending`` and in the ECO run record, section 6. The
release run's hand-off holds the ECO'd top's views, with a manifest that
names commit ``9433227``. In the release run of ``75fac6d``, with the same
partition flow, the partition's files equalled release 1.1's but for the
dates in the GDS headers and the SPEF files (run record of the sign-off
runs, sections 7 and 8).


11 Release 1.3
==============

Release 1.3 lays both levels out again from the RTL, with the recovery of
the implementation plan, section 10, and the spare cells of its section 11.
The RTL differs from release 1.2's only in the slot contexts' clock-gate
enables (specification, section 13), which change no port, register value
or cycle. The partition's views are new, and the top integrates them.

Each level carries spare groups on a grid: 18 in each partition and 20 in
the top's spine, 16 cells a group with one flip-flop, every register
within 200 um of one.
``make handoff`` writes ``dsb_part.spares.csv`` and ``dsb_top.spares.csv``
with each spare's instance, cell, place in um, orientation and group. The
spare flip-flops take their clock from ``clk`` and hold a constant, off the
scan chains. An ECO that uses a spare reconnects its tied inputs and its
open output in the metal layers; one that uses a spare flip-flop and must
test it also stitches it into a chain.

A tie cell drives at most 8 pins, all within 70 um of it, and no buffer or
inverter stands behind a tie cell at either level.
