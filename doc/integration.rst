.. ===========================================================================
.. integration.rst : Citadel-DSB notes for chip integration
.. ===========================================================================

=============================
Citadel-DSB integration notes
=============================

1 Block
=======

``dsb_top`` is delivered as one hardened block of about 3,000 x 1,762 um in
IHP SG13G2, with its four partitions and eleven SRAM macros inside. It has
one clock, one asynchronous reset and one supply pair (``VDD`` and ``VSS``).
The ports, registers and transfer rules are given in the interface
document, and the floorplan and budgets in the implementation plan. The
sizes here are planned figures until the first layout exists.

2 Hand-off views
================

The views below are delivered for the top level. They are to be built from a
clean checkout by ``make handoff`` (planned), which writes them to
``build/handoff/``. The
partitions' own views are used only inside the block and are not delivered.

==========  ===========================================  ==========
View        Content                                      Status
==========  ===========================================  ==========
GDS         merged layout, partitions and macros in it   planned
LEF         outline, pins, routing blockages, supplies   planned
Liberty     timing model, one per corner                 planned
Netlist     routed Verilog netlist of every level        planned
SPEF        parasitics of every level, one per corner    planned
SDC         constraints, one per mode                    planned
==========  ===========================================  ==========

The corners are listed below. The Liberty and SPEF views are written one
corner at a time.

=========  ================  ==============================================
Corner     Conditions        Use
=========  ================  ==============================================
slow       1.08 V, 125 C     setup, with maximum RC
fast       1.32 V, -40 C     hold, with minimum RC (the SRAM views at -55 C)
=========  ================  ==============================================

The SDC views are ``func``, ``shift`` and ``capture``. Each sets the test
ports by case analysis (section 6).

3 Pins and supplies
===================

Every signal pin is on the west, east or south edge, as listed below. The
north edge carries supply taps only.

==========  =====  ================================================================
Edge        Pins   Ports
==========  =====  ================================================================
West        36     ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``
East        66     ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``
South       36     ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
==========  =====  ================================================================

The west and east pins lie across the 250 um of the spine, at the middle of
their edges. The south pins lie at the 40 um channel in the middle of the
south edge.

Power enters on TopMetal2 at twelve taps on the core ring, three ``VDD`` and
three ``VSS`` on each of the north and south edges. The block routes signals
up to TopMetal1 and uses TopMetal2 for its supply straps, so the chip must not
route over it on those layers. The block meets its share of the drop limit
(1.0% for the top, 0.6% for a partition, 1.6% in all at full-load power) with
the taps held at the nominal supply.

4 Clock and reset
=================

The clock and reset requirements are listed below.

==========================  ======================================================
Item                        Requirement
==========================  ======================================================
``clk`` in func, capture    8.695 ns (115 MHz)
``clk`` in shift            40 ns (25 MHz)
Uncertainty                 at most 0.26 ns for setup and 0.05 ns for hold, with
                            jitter and the chip's own skew included
West inputs                 valid no later than 4.3 ns after the clock edge, held
                            to the edge, both counted from the mean clock arrival
                            at the block's port registers
East outputs                3.5 ns of the cycle are left for the receiver, counted
                            the same way
Drive and load              as an ``sg13g2_buf_4`` and 10 fF at each port
``rst_n`` assertion         at any time, asynchronous
``rst_n`` release, func     at any time, synchronized inside the block
``rst_n`` release, test     synchronous to ``clk``, timed from the pin
==========================  ======================================================

The block's clock insertion delay, to be balanced by the chip's tree, is
given in its Liberty views. In functional mode the first beat accepted after
reset is the one sampled at the third rising edge of ``clk`` after ``rst_n``
rises. With ``test_mode`` high it is the one sampled at the first.

5 Required source and sink behaviour
====================================

The block assumes the behaviour below of the window memory controller at its
west edge and the decoder at its east edge. The rules come from the
interface document, which gives the outcome of breaking them.

1. During a pass, chip beats come exactly once every ``SLOTS/2`` cycles (3 in
   this build, with six slots). Descriptor and configuration words use only the cycles
   between them.
2. After the last chip of any packet, at least two more chip beats follow at
   the same interval.
3. After every reset the whole gain table (64 rows) is written before the
   first descriptor. ``K`` returns to 22 and is written again if another
   value is in use.
4. A descriptor's five words all arrive at least 32 chip beats before the
   chip beat that carries its start chip, or the top drops it, and a slot is loaded again only after the previous packet's
   last symbol (``m_axis_tlast``) has left the east port.
5. The capture chip index is counted from the first chip beat accepted after
   reset.
6. Descriptor and configuration packets are not interleaved with each other,
   since a cut packet is dropped.
7. The decoder takes every east beat. There is no backpressure, and a beat
   comes at most once in any two cycles.

6 Test mode and scan
====================

The test ports select the modes ``func``, ``capture`` and ``shift`` by case
analysis, as given in the interface document, section Test mode. In
functional use ``scan_en`` and ``test_mode`` are tied low. ``capture`` runs at
8.695 ns for launch-and-capture tests at speed, and ``shift`` at 40 ns.

Every flip-flop is on one of 16 scan chains, from ``scan_in[i]`` to
``scan_out[i]``. Chain ``i`` runs through chain ``i mod 4`` of partition
``i / 4`` and a segment of the top's own registers. A chain is expected to
hold somewhat over 850 flip-flops, so a load takes about 34 us at 40 ns. The
clock gates are open while ``scan_en`` is high. With ``test_mode`` high the
reset synchronizer is bypassed, so the tester controls the reset from the
``rst_n`` pin. The SRAM macros are not on the chains, and their built-in test
ports are tied inactive inside the block.

The scan insertion and the chain lengths are planned and will be reported
with the first netlist.
