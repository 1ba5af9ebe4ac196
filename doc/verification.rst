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

The bench takes ``+case=NAME``. The runs are listed below, and section 3.1
gives the sign-off list.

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
``long_packet``      one slot of partition 0 with a packet of 147 periods, symbol indices up to 1028, pilot count and gain row saturated at 63
``gain_unwritten``   no configuration packet at all, six slots over the four partitions with packets of 2 to 11 periods, every update reading zero gains from rows 0 to 11
``gain_partial``     rows 0 to 7 written, six slots with packets of 7 to 12 periods whose pilots 8 and later read zero gains
``gain_rewrite``     the full table and four packets, a reset in mid-packet, then 32 rows written again from the first accepting cycle, a packet of 64 periods that reads every row and three short ones
``gain_table``       ``gain_corners``, ``gain_unwritten``, ``gain_partial`` and ``gain_rewrite`` one after the other, each after its own reset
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

3.1 Gain rows not written since reset
-------------------------------------

A gain row that has not been written since the last reset must read as zero
gains (specification, section 7.3). The gain memory keeps its contents over a
reset, so a masked read and an unmasked one differ only where the row holds
something else. A two-state simulator (Verilator) starts the memory at zero,
so there only ``gain_rewrite`` and ``gain_table`` tell the two apart, by the
rows that they leave unwritten after a reset. In a four-state simulator the
memory starts unknown, and ``gain_unwritten`` and ``gain_partial`` show an
unmasked read as unknown symbols. The runs on release 1.1's RTL, which has no
mask, are listed below.

===================  ===================  ==========================================
Case                 Simulator            Result on release 1.1's RTL
===================  ===================  ==========================================
``gain_unwritten``   four-state           fail, unknown I and Q on all 259 symbols
``gain_partial``     four-state           fail, unknown I and Q on 70 of 399 symbols
``gain_rewrite``     two-state            fail, 501 check failures
``gain_table``       two-state            fail, 808 check failures
``gain_unwritten``   two-state            pass
``gain_partial``     two-state            pass
===================  ===================  ==========================================

The case generator replays the packets of each of these cases with the
unwritten rows holding the full table's values (in ``gain_table``, the values
that the memory still holds) and fails unless their symbols change. In
``gain_rewrite`` this holds for each group of eight rows on its own. The rows
that ``gain_rewrite`` writes again are four of every eight, at offsets 0, 1,
3 and 6 within the group, turned by one row from each group to the next, so
that a row or group number with one bit wrong names a row of the other half.
The rows below 32 are written from the first cycle that the port accepts
after the reset, and the others while the packets run, before their pilots.

``gain_unwritten`` and ``gain_partial`` release the first reset for six
cycles and assert it again before any traffic. A simulator that starts every
register at zero never sees the first reset fall, because the synchronizer's
output is already low, and a register whose clock is gated off in reset then
keeps zero instead of its reset value. The drift shift ``K`` and the flags of
written rows are such registers. ``gain_unwritten`` writes no ``K``, so it
also checks the reset value 22. The twelve earlier runs write ``K`` and the
rows that they read before the first descriptor of the run, and
``gain_rewrite`` reads unwritten rows only after its reset in mid-run, so
none of them depends on a second reset.

The sign-off command takes at most twelve runs of the bench. Its list holds
``gain_table`` in place of ``gain_corners``, so that the sign-off bench,
coverage and mutant checks see all four gain cases, and ``make
sim-verilator`` runs each of them alone as well. Inside ``gain_table`` the
memory keeps the rows of ``gain_corners`` over the resets, so the rows that
``gain_unwritten`` and ``gain_partial`` leave unwritten hold values there.

3.2 Back-to-back descriptors at ``SLOTS`` = 8
---------------------------------------------

The three runs below are for the ``SLOTS`` = 8 build, which ``make
sim-slots8`` compiles from a copy of the package in which only ``SLOTS``
changes. They lie in ``tests/slots8/cases``, written by
``tests/slots8/gen_slots8.py`` from the same model at ``SLOTS`` = 8, and
``make slots8-vectors`` compares the committed files with what it writes.
Each run has four pauses between passes. In each pause every partition gets
a descriptor for local slot 3 and then a second one whose last word follows
five cycles later (interface, sections 3.2 and 3.5), with timing offsets of
-3.75 and -35.75 samples, and the pairs of the four partitions and pauses
fall on all four cycle phases of the lane turns. Every first descriptor is
accepted at a lead of 42 chip beats.

==========================  ==========================================================
Case                        Second descriptor of each pair
==========================  ==========================================================
``back_to_back_free``       for local slot 1, free, accepted
``back_to_back_same``       for local slot 3 again, dropped
``back_to_back_waiting``    for local slot 1, already waiting, dropped
==========================  ==========================================================

The generator stops unless the first packet's symbols with the second
descriptor's timing offset differ from its own in every symbol, so a slot
that took the wrong offset fails the bench. With the slot contexts of the
release before the mend, which took the timing offset a cycle after the
turn, all three runs failed at ``SLOTS`` = 8: in each pause the one pair on
the late phase gave seven wrong symbols, for example slot 3 index 0 seen as
I = -28, Q = 137 against I = -111, Q = 113. They pass with the mended slot
contexts, and the same cases pass at ``SLOTS`` = 6. CI runs both targets.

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

5 Mutants
=========

The sign-off mutant check of each level draws 30 mutants over all modules
and 20 more in control logic. The figures below come from its run of the
design, bench, coverage and mutants groups of ``signoff/dsb_top.toml`` and
``signoff/dsb_part.toml``, with the twelve runs of the sign-off list (section
3.1). The top's row is from the revision with the rows-written flags of the
gain table, and the partition's from release 1.1, whose partition is the
same.

=========  ===========  =============  =================
Level      All modules  Control logic  Proved equivalent
=========  ===========  =============  =================
Top        28 of 30     20 of 20       0
Partition  26 of 30     19 of 20       1
=========  ===========  =============  =================

The ``long_packet`` run catches bit 8 of the correlator's symbol index stuck
at 0, which no shorter run reaches. Its first symbol of index 256 leaves
about 15,000 cycles into the run.

The top's draw holds one mutant of the rows-written flags: the group select
of rows 16 to 23 inverted. Those flags are then set by writes to the other
groups, so a run that writes the whole table cannot see it. ``gain_table``
catches it in its ``gain_rewrite`` part, at cycle 22,754, where the packet of
64 periods reads an unwritten row of that group.

5.1 Survivors
-------------

The seven survivors are listed below. The reasoning after the table finds
that none of them changes a port under any stimulus that the specification
allows, so no run of the bench can catch them. Only survivor 1 was also
proved: a formal comparison of ``in_parse`` alone with its mutant, from a
start of zeros, passed in 69 s, just over the minute that the check's own
proof is given, and the same comparison fails at step 23 on a mutant that
does change the outputs. The others rest on the reading of the RTL below.

===  =========  =========================  ==================================================
No.  Level      Place                      Change
===  =========  =========================  ==================================================
1    Top        ``in_parse.sv`` line 136   saturating packet word count reloads 6, not 7
2    Top        ``dsb_top.sv`` line 175    ``loop_active`` stuck at 1
3    Partition  ``fe_lane.sv`` line 56     ``read_valid`` of lane 0 never reset
4    Partition  ``slot_ctx.sv`` line 493   reset value of ``pend_valid_q`` of slot 3 inverted
5    Partition  ``snap_ctrl.sv`` line 91   ``first_chip`` of slot 0 also high on second chips
6    Partition  ``corr_bank.sv`` line 404  ``busy`` held high by its ``pilot_ready`` term
7    Partition  ``snap_ctrl.sv`` line 404  the full and draining terms of ``busy`` inverted
===  =========  =========================  ==================================================

In survivor 1 a packet longer than seven words moves its word count between
6 and 7 instead of holding it at 7. Only counts 0 to 4 are decoded, and the
count returns to 0 after ``tlast`` or a beat of the other packet kind, so no
output changes. The ``gain_corners`` run sends packets of 13 and 11 words,
which reach both counts.

Survivors 2, 6 and 7 only keep a clock running. The pilot loop's clock stops
only while its valid flags are low, its queues are empty and no gain row
waits, so an extra edge changes no register and enables no memory. A
partition's core clock stops only while no slot is loaded and nothing is in
flight. The registers that an extra edge changes then, the turn and slot
selects of the slot contexts, are read only beside valid and load flags that
stay low, and are rewritten before those flags rise. In survivor 7 the term
also reads low while a word is full or a slot drains, but that slot is not
free, so the slot contexts keep the core clock running. Only power differs,
and the bench sees nothing but the ports.

In survivor 3 the core clock still runs through every reset, since its flag
resets high, and its first edge loads ``read_valid`` from ``request_valid``,
which the reset clears. Only a test-mode reset with the clock held leaves the
flag set. The one chip that it lets through changes the state of a free slot,
which the slot's next descriptor clears, and that slot's row in the pilot
loop, which the next packet's first pilot ignores.

In survivor 4 the flag is read only while its slot waits or runs, and the
load that takes a free slot to waiting also clears it, so its reset value is
never read.

In survivor 5 the half-word register also takes the second chip of each
pair. The word register takes the old half word in the same edge, and the
next first chip overwrites the half word, so every word written to the
snapshot is unchanged. A slot's chips alternate first and second from chip 0
of each load.

6 Checks on the netlists
========================

6.1 Scan load, capture and unload
---------------------------------

The scan capture check (``make check-scan-capture``) simulates the final
netlist of each level: the partition alone, and the top with its four
partitions. The bench loads four random patterns into every chain with
``scan_en`` and ``test_mode`` high at 40 ns, gives two clock pulses
8.695 ns apart with ``scan_en`` low, and unloads each response while the
next pattern loads. A script computes the expected response separately,
from the same netlist and the cells' Liberty functions, by clocking the
loaded state twice in three-valued logic. The bit order comes from the
chain description that the tester receives, so the check also tests that
file. The memories' outputs are unknown in that reference, so flip-flops
that capture a memory read in either cycle are counted and not compared.

The figures below come from the final netlists of partition layout run 7
and top layout run 27, with four patterns.

=========  ======  ==========  ===========  ==============  ==============  ============
Level      Chains  Length      Flip-flops   Bits compared   Bits unknown    Differences
=========  ======  ==========  ===========  ==============  ==============  ============
Partition  4       1469-1470   5,878        23,329          183             0
Top        16      1766-1768   28,268       111,322         1,750           0
=========  ======  ==========  ===========  ==============  ==============  ============

At the top 27,480 flip-flops were compared in every pattern, 756 in some,
and 32 in none (the snapshot memories' read registers of ``u_part0``).

The check failed on a partition copy with one scan input moved (3,510
differing bits), and on copies with one gate changed from NAND to NOR
(150 bits on the partition, 1 on the top). The chain tracer also stops on
the copy with the moved scan input.

6.2 Memory enables
------------------

The memory-enable check (``make check-sram-enables``) runs the bench on the
RTL in the ``full_load``, ``one_partition`` and ``idle`` cases with a probe
bound into it, which reads ``A_MEN``, ``A_WEN`` and ``A_REN`` of all 11
macros and the enable of the clock gate of the register that takes each
macro's read data. An enabled cycle is a write when ``A_WEN`` is high, and a
used read when ``A_REN`` is high and the consumer's register takes the word
at the next edge. Any other enabled cycle, a write and a read in one cycle,
an unknown value or a failing run fails the check. Holding one snapshot
macro's ``A_MEN`` high for ten cycles (``SRAM_DEFINES=SRAM_FORCE_ENABLE``)
fails it with ten faults.

6.3 Gain memory from power-up
-----------------------------

The gain memory check (``make check-gain-x``) runs the bench in the
``gain_unwritten`` case on the top's final netlist and the partition's,
with the kit's cell models and the memories' functional models, in four
states and without delays. ``scan_en`` and ``test_mode`` are low. The memory
model gives its array no start value, and a probe bound into the bench also
sets all 64 rows of ``u_ls_update.u_ls_gain`` unknown at time 0. The probe
matches every east beat after the reset release to the expected symbol of
its slot and index. The check passes when every beat is known and equal to
its expected symbol, no required symbol is missing and the bench passes. A
missing netlist, a run past 600 s or a log without the probe's counts fails
it. ``GAIN_X_TOP_NETLIST`` and ``GAIN_X_PART_NETLIST`` select the netlists.

The results on the two releases' top netlists, each with the partition's
final netlist, are listed below.

===========================  ========  =======  =========  ======
Top netlist                  Symbols   Unknown  Differing  Result
===========================  ========  =======  =========  ======
Release 1.1 (routed top)     259       259      0          fail
Release 1.2 (ECO'd top)      259       0        0          pass
===========================  ========  =======  =========  ======

Release 1.1 reads a row that has not been written since reset as the
memory's unknown contents, so every symbol of the case is unknown. Release
1.1's run is the check's failing case on a bad input.

6.4 ECO stage
-------------

Two own checks judge the ECO of release 1.2 where the sign-off command
does not; its frozen check judges the moved and removed start cells, and
its routing check the unrouted nets. They run at release 1.2's commit
``9433227`` (``tools/eco.mk``), which the current Makefile does not
include.

- ``make check-eco-chain`` reads the chain description traced from the
  ECO'd netlist (``scripts/scan_chains.py``) and the patch's report, and
  fails if a flip-flop that the patch added lies on no chain, or if either
  file lacks its records. Each run also gives it a copy of the chain
  description with one new flip-flop's record left out, and fails unless
  the check fails there. On ECO runs 14 and 20 it finds the 65 new
  flip-flops on chain 3, of 1,833 flip-flops.
- ``make check-part-unchanged`` compares the partition's DEF, LEF and
  Liberty views with release 1.1's byte for byte, and its GDS record for
  record apart from header dates. Sign-off's frozen check judges the
  partition's netlist, placement and routing against a start database
  written from release 1.1's rebuilt partition DEF; this comparison adds
  the abstract, timing views and GDS that the hand-off carries. A copy of the partition whose DEF had one cell moved
  (``PART_UNCHANGED_TO`` set to that copy) failed it.

6.5 Release 1.3's layout checks
-------------------------------

Release 1.3 adds the own checks below to ``make signoff``. Each was seen to
fail once on a bad input, as given.

- ``make check-ties`` runs the tie rule of the placement stage (at most 8
  pins within 70 um of a tie cell, and no buffer or inverter behind one) on
  each level's placed and routed database, and then on a copy of the placed
  one with a buffer put behind one tie cell and a second tie cell's pins
  moved to it, where it must fail. The placement stage itself stopped on the
  rule once, on a pin 71.4 um from its tie cell.
- ``make check-spares-fail`` requires each spare rule of the floorplan
  checks to pass on the placed level, and then to fail on a copy damaged
  for that rule alone, eight rules at each level.
- ``make measure-tree-slews`` gives each reset and scan-enable tree's worst
  slew at the slow corner on the routed layout, and fails above twice
  release 1.1's on the same tree. With the top's scan-enable bound set to
  0.2 ns it failed on 0.238 ns.
- ``make count-cells`` fails above 139,500 placed cells, spares, fill and
  antenna diodes apart. On release 1.2's layouts it failed on 145,319.
- ``make check-power`` also fails when full load draws more than 83.0 mW of
  standard-cell power. On release 1.2's report it failed on 87.736 mW.
- ``make measure-view-arcs`` prints the top view's clock insertion delay
  and west and east port arcs at each corner beside flat timing on
  sign-off's extraction of both levels. It bounds nothing, and fails when a
  figure can't be read: it failed on a partition extraction that a
  sign-off run of the power check alone had not written, and the view
  reader failed on a file without the clock pin.
- ``make release-1.2`` compares the rebuilt release 1.2's final DEF files
  with digests recorded from its first rebuild in this release's work, and
  passed on a second rebuild from an empty folder. The digests of 1.2's
  own release run were not kept, so they could not be compared.

7 Equivalence
=============

Proofs by the equivalence checker tie the netlists to the RTL.

- ``make equiv-part`` (in CI): the placed partition against the synthesized
  partition, and the synthesized partition against the RTL.
- ``make equiv-top`` (in CI): the synthesized top against the RTL, with the
  partitions as black boxes compared at their pins.
- ``make equiv-release``: the top's RTL against release 1.0's (commit
  ``5114f8f``), after release 1.1 packed the top's single-bit arrays and the
  CORDIC's stage buses (specification, section 13).
- ``make equiv-eco``, at release 1.2's commit: release 1.2's ECO'd top.
  Its routed netlist is proved equal to the new RTL's synthesized netlist
  with ``scan_en`` low, the scan outputs as wires and registers free to be
  copied (mode settled, since the ECO copies a clock gate), and that netlist
  equal to the RTL
  (``equiv-top``). A check by random simulation of every register's next
  state against release 1.1's routed netlist then finds exactly the patch's
  registers changed or new: the 63 gain pin registers differ, and the 64
  row flags, the lookup register, the eight row clock gates and the copied
  gate are new. That last step is a simulation with 256 random words a net,
  not a proof; it failed on a patch report that left one gain pin register
  out.

A reference written from release 1.0's RTL holds its unpacked arrays as
anonymous memories. A direct proof of it against release 1.1's netlist
gave no answer, since the checker could not relate the two designs'
registers, also with the reset named and a budget of 900 s (the tools'
notes, section 3). ``make equiv-release`` therefore proves a chain of three
links:

1. release 1.0's RTL against its own netlist, synthesized in the same run
   from release 1.0's RTL, constraints and synthesis script (mode replace, as
   ``equiv-top``);
2. that netlist against release 1.1's netlist, register by register (mode
   strict, registers paired by name), after ``scripts/rename_registers.py``
   renames the elements of seven single-bit port arrays, index k to 3-k;
3. release 1.1's netlist against its RTL (``equiv-top``).

The rename is needed because release 1.0's synthesis numbered those unpacked
port arrays in reverse (the register that served partition 0 was called
``u_in_parse.chip_valid[3]``), while the packed vectors of release 1.1 follow
the declared index. The seven arrays are ``chip_valid`` and ``cfg_valid`` of
``u_in_parse``, ``part_valid`` of ``u_desc_load``, ``part_take`` of
``u_pilot_select`` and of ``u_out_merge``, and ``upd_valid`` and
``upd_set_valid`` of ``u_ls_update``: 28 registers. Link 2 without the rename
fails at the 28 partition pins that those registers drive, and
the rename script fails on a name that the netlist lacks or an index out of
range. After the rename the two netlist files are equal byte for byte, so
release 1.1's netlist is release 1.0's with those 28 registers renamed.
