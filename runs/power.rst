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
with ``FUNCTIONAL``. Each bench run of run 1 lasted 2,225 cycles at
8.695 ns and passed its checks. Activity was recorded from the first chip beat out of reset
(69.6 ns) to the end of the run, about 2,217 cycles in every workload.

OpenROAD read the typical corner's Liberty and LEF, linked both netlists
with their hierarchy kept, and read the top's extraction and, under each
partition instance, the partition's extraction from the same sign-off
runs as the layouts. It then read the activity under ``TOP/dsb_tb/dut``
and reported power. The whole check is ``make check-power``.

2 Figures
=========

Two runs were made. Run 1 measured the layouts of commit ``38e2d94``, in
which each partition's window was written at every chip beat. Run 2
measured the layouts of commit ``22f038c`` (partition run 7, top run 19),
in which the window and its sample register stop while none of the
partition's slots waits or runs. Run 2's bench runs last 2,297 cycles, since
the cases' descriptors now lead their start chips by 36 beats, and the top's
extraction came from a sign-off run of the same layout.

The table below gives the power of each workload in mW at the typical
corner (1.20 V, 25 C). Standard cells are the sum of the clock network,
the registers and the combinational logic. The memories are reported
apart and are not part of the ratios.

===  =============  ======  ==========  =============  ==============  ========  =============
Run  Workload       Clock   Sequential  Combinational  Standard cells  Memories  Of full load
===  =============  ======  ==========  =============  ==============  ========  =============
1    full_load      10.894  25.327      13.648         49.866          2.515     100%
1    one_partition  4.823   10.212      4.605          19.640          0.609     39.4%
1    idle           2.852   5.402       1.921          10.176          0.025     20.4%
2    full_load      9.721   23.113      12.983         45.815          2.411     100%
2    one_partition  4.264   7.225       4.174          15.663          0.587     34.2%
2    idle           2.494   2.125       1.487          6.106           0.025     13.3%
===  =============  ======  ==========  =============  ==============  ========  =============

Every pin was annotated from the recorded activity in each workload:
532,389 in run 1 and 532,134 in run 2. Power analysis still gave 89
register clock pins on ungated clock nets the activity of the clock
constraint, which equals the recorded one there.

3 Ratios against the limits
===========================

In run 1 the one-partition workload drew 39.4% of full load, within the
limit of 40%, and the idle workload 20.4%, above the limit of 15%. In run 2
the idle workload draws 13.3% and the one-partition workload 34.2%, and
both are within their limits. The margins are 1.2 mW at idle and 2.7 mW
with one partition busy.

4 What dominates at idle
========================

In run 1, 5,071 of the 28,280 registers still saw the clock at idle,
against 20,519 at full load, and drew 4.98 mW. The chip window of each
partition accounted for 4,160 of them and 3.12 mW, because the chip stream
keeps arriving at idle and each beat was written into the window. The
top's input parser added 419 registers and 0.91 mW, and the clock network
up to and through the gates 2.85 mW.

Run 2 keeps the window asleep while no slot waits or runs. Register power
at idle fell from 5.40 to 2.13 mW and the clock network's from 2.85 to
2.49 mW. In the one-partition workload the three idle partitions' windows
sleep too, and the workload fell by 4.0 mW. Full load fell by 4.1 mW as well, since
each window sleeps until its first descriptor and after its last packet.
What is left at idle is mostly the clock network to the gates, the top's
input parser and the chip index registers.

5 Not measured
==============

Only the typical corner was analysed. The simulation has no delays, so
glitches in the combinational logic are not counted. The memories' power
comes from their Liberty views at their pins and is left out of the
ratios. Scan shift and the test modes were not run. In both runs the
top's extraction came from a sign-off run of the same routed layout made
for the purpose, in run 2 one that left out the design-rule and layout
checks.

6 Run times
===========

The steps of run 1 took the times below on three cores.

==========================================  ==========
Step                                        Time
==========================================  ==========
Bench build, flat netlist                   24 min
Three bench runs, side by side              10 s
Three power analyses, side by side          3 min
==========================================  ==========

The recorded activity takes 287 MB at full load, 114 MB with one
partition and 62 MB at idle.
