.. ===========================================================================
.. power.rst : block power from routed netlist activity
.. ===========================================================================

=========================
Block power runs
=========================

1 Record
========

The bench ran its three power workloads (``full_load``, ``one_partition``
and ``idle``) on the flat gate netlist of the whole block. The top's routed
netlist held the partition's routed netlist under each of its four
instances, with cell models written from the typical Liberty view, the
project's model of the clock gate cell and the kit's memory models built
with ``FUNCTIONAL``. Each run lasted 2,225 cycles at 8.695 ns and passed its
checks. Activity was recorded from the first chip beat out of reset
(69.6 ns) to the end of the run, about 2,217 cycles in every workload.

OpenROAD read the typical corner's Liberty and LEF, linked both netlists
with their hierarchy kept, and read the top's extraction and, under each
partition instance, the partition's extraction from the same sign-off
runs as the layouts. It then read the activity under ``TOP/dsb_tb/dut``
and reported power. The whole check is ``make check-power``.

2 Figures
=========

The table below gives the power of each workload in mW at the typical
corner (1.20 V, 25 C). Standard cells are the sum of the clock network,
the registers and the combinational logic. The memories are reported
apart and are not part of the ratios.

=============  ======  ==========  =============  ==============  ========  =============
Workload       Clock   Sequential  Combinational  Standard cells  Memories  Of full load
=============  ======  ==========  =============  ==============  ========  =============
full_load      10.894  25.327      13.648         49.866          2.515     100%
one_partition  4.823   10.212      4.605          19.640          0.609     39.4%
idle           2.852   5.402       1.921          10.176          0.025     20.4%
=============  ======  ==========  =============  ==============  ========  =============

Every one of the 532,389 pins was annotated from the recorded activity in
each workload. Power analysis still gave 89 register clock pins on
ungated clock nets the activity of the clock constraint, which equals the
recorded one there.

3 Ratios against the limits
===========================

The one-partition workload draws 39.4% of full load, within the limit of
40%. The idle workload draws 20.4% of full load, above the limit of 15%,
so the check fails. The margin at one partition is 0.3 mW.

4 What dominates at idle
========================

Of the 28,280 registers, 5,071 still see the clock at idle, against
20,519 at full load. Those 5,071 registers draw 4.98 mW, nearly half of
the idle power. The chip window of each partition accounts for 4,160 of
them and 3.12 mW, because the chip stream keeps arriving at idle and each
beat is written into the window. The top's input parser adds 419
registers and 0.91 mW. The clock network up to and through the gates
draws 2.85 mW, with 166 of the 679 clock gates still passing the clock.
The combinational logic draws 1.92 mW.

5 Not measured
==============

Only the typical corner was analysed. The simulation has no delays, so
glitches in the combinational logic are not counted. The memories' power
comes from their Liberty views at their pins and is left out of the
ratios. Scan shift and the test modes were not run. The top's extraction
is from the sign-off run that was in progress at the time, on the same
routed layout.

6 Run times
===========

The steps took the times below on three cores.

==========================================  ==========
Step                                        Time
==========================================  ==========
Bench build, flat netlist                   24 min
Three bench runs, side by side              10 s
Three power analyses, side by side          3 min
==========================================  ==========

The recorded activity takes 287 MB at full load, 114 MB with one
partition and 62 MB at idle.
