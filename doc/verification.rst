.. ===========================================================================
.. verification.rst : Citadel-DSB verification plan and vector format
.. ===========================================================================

==================================
Citadel-DSB verification plan
==================================

1 Approach
==========

A bit-exact reference model (``model/``) implements the specification in
Python. Its case generator writes each run's west-port stimulus and the
expected east-port symbols into ``tests/cases/NAME/``. The self-checking
testbench (``tb/dsb_tb.sv``) replays the stimulus cycle by cycle into
``dsb_top``, checks every symbol against the expected list, its order within
its slot and the port rules, and prints the figures below.

2 Vector files
==============

Each case folder holds three files, read with ``$readmemh``.

``meta.hex`` has one 32-bit word per line.

====  ======================================
Line  Content
====  ======================================
0     number of lines in ``stim.hex``
1     number of lines in ``expect.hex``
====  ======================================

``stim.hex`` has one 40-bit word per clock cycle. Line ``i`` is applied
before rising edge ``i`` of ``clk``.

=======  ===================================================
Bits     Field
=======  ===================================================
[39]     ``rst_n`` asserted (low) in this cycle
[38]     ``test_mode``
[37]     ``s_axis_tvalid``
[36:35]  ``s_axis_tuser``
[34]     ``s_axis_tlast``
[33:32]  zero
[31:0]   ``s_axis_tdata``
=======  ===================================================

``expect.hex`` has one 104-bit word per expected data symbol, grouped by
global slot and in index order within a slot.

=========  ===========================================================
Bits       Field
=========  ===========================================================
[103:99]   zero
[98]       uncontended: the symbol counts toward the latency figure
[97]       optional: the symbol may be missing (cut by a reset)
[96]       ``m_axis_tlast``
[95:64]    line of ``stim.hex`` that carried the symbol's last chip
[63:0]     ``m_axis_tdata``
=========  ===========================================================

3 Runs
======

The bench takes ``+case=NAME``. The runs are listed below.

===================  ==========================================================
Case                 Content
===================  ==========================================================
``full_load``        every slot (24), aligned starts, the first data symbol of every period in every slot, also the power workload
``single_slot``      one active slot, uncontended latency
``staggered``        staggered starts and packet lengths
``one_partition``    the six slots of partition 0 busy, the rest idle
``idle``             chips streaming, no slot loaded
``limits``           largest Doppler rate, code drift and packet length, a large first correction
``descriptors``      late, duplicate and busy-slot descriptors, leads of 31 and 32 beats into a sleeping partition, gain-table writes during traffic
``drain_reload``     a pass that ends right after the final pilots, a slot reloaded after its drain at a lead of 32 beats
``reset_func``       reset in mid-traffic, beats at every edge around the release, then a second reset and a pass at drift shift 0 whose timing words let single correction bits move a sample fraction
``reset_test_mode``  the same in ``test_mode``
``gain_corners``     gain rows with random low bits, rows rewritten back to back during a pilot burst, phase products and residual steps on rounding edges, over-long packets
===================  ==========================================================

Each descriptor that a run expects to be accepted leads its start chip by at
least 36 chip beats, four more than ``MIN_LEAD``, except in the two runs
below. The ``descriptors`` run sends two descriptors for local slot 1 of
partition 3 after that partition has had no slot waiting or running for at
least 48 chip beats, while chips keep streaming. The first leads its start
chip by 31 beats and must be dropped. The second leads by exactly 32 beats,
and its symbols are checked. In ``drain_reload`` the reloaded slot's
descriptor arrives 48 chip beats into a new pass, with every slot free, and
leads by exactly 32 beats. Both accepted packets carry a timing offset of
about -47.75 samples, so that their first chip reads the beat 24 beats before
the start chip, which arrives 8 beats after the descriptor. A window that has
not refilled by then gives other symbols. The dropped descriptor ends in the
cycle after a chip beat and the accepted one in the cycle before a chip beat,
so that a chip index one beat off in either direction changes an outcome.

4 Figures
=========

The bench prints ``FIGURE NAME VALUE`` lines.

=====================================  =========================================================
Figure                                 Meaning
=====================================  =========================================================
``chip_interval_cycles``               largest interval between chip beats that the full-load run sustained
``slots_per_partition``                ``SLOTS``
``symbol_interval_cycles``             shortest mean interval between east beats over 64 consecutive symbols (full load)
``uncontended_symbol_latency_cycles``  largest latency of a symbol marked uncontended
=====================================  =========================================================
