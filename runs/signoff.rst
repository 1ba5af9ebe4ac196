.. ===========================================================================
.. signoff.rst : full sign-off runs of both levels
.. ===========================================================================

==========================
Run record: sign-off runs
==========================

1 Partition
===========

The full sign-off run of ``dsb_part`` on the RTL with the sleeping window
(partition layout run 7, the layout of commit ``22f038c``) passed every
check that applies and wrote its figures to ``runs/signoff.csv``. Its last
line was the following.

::

   SIGNOFF PASS dsb_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

A run before it, without ``--record``, passed every other check and failed
the record, since power (10.95 against 12.05 mW) and wire length
(1,583,879 against 1,622,710 um) had moved by more than 2%. The main
figures of the run before the RTL change (commit ``82b1121``, layout run 6)
and of this one are listed below.

==================================  ==============  ==============
Figure                              Layout run 6    Layout run 7
==================================  ==============  ==============
Setup slack, every mode and corner  +1.421 ns       +1.518 ns
Hold slack, every mode and corner   +0.112 ns       +0.108 ns
Clock skew                          106 ps          171 ps
Power on the full-load workload     12.05 mW        10.95 mW
Static IR drop                      0.051%          0.040%
Synthesized cells                   23,803          23,803
Cell area                           616,905 um2     615,073 um2
Mutants caught, all and control     86.7%, 95%      86.7%, 95%
Coverage, lines and branches        --              99.2%, 98.5%
==================================  ==============  ==============

The mutant check draws its own mutants, and the five survivors of run 7
are the lane's ``read_valid`` without its reset, the reset value of one
slot's pending-update flag, which the slot's load clears before any update
can be applied, a first-chip flag of the snapshot reloaded before it is
read, and two busy flags that only keep a clock running. None changes a symbol at the east port in any
run of the bench.

2 Top level
===========

2.1 Layout run 18
-----------------

The full run of ``dsb_top`` on the layout of ``38e2d94`` (top run 18) took
112 minutes, most of it in the design-rule check. Its last line was the
following.

::

   SIGNOFF FAIL dsb_top (not signed off): 27 passed; failed: rtl, crossings, levels, record; not applicable: frozen, rebuilt, faults

The failing items and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Check
     - Report
     - Fix
   * - crossings
     - ``rst_n`` to ``u_rst_sync`` unlisted in ``func``, and to 244
       registers through the bypass in ``capture``
     - A reset entry for ``func`` and an ``other`` entry for the test modes,
       whose bypass lets the tester drive the reset tree
   * - rtl
     - 231 of 4,755 registers' next states differ, all in ``u_phase_meas``
     - ``u_phase_meas.*`` listed as retimed; the equivalence checker proves the synthesized
       top equal to the RTL
   * - levels
     - ``build/signoff/dsb_part_full/report.json`` says FAIL
     - The partition's macro entry names the passing run's report
   * - record
     - no row for ``dsb_top`` in ``runs/signoff.csv``
     - A run with ``--record``

2.2 Layout run 19
-----------------

Layout run 19 holds the RTL with the sleeping window, the top's netlist
synthesized again from it and the partition of layout run 7. A run of every
check but DRC, LVS, mutants and levels first found the top's netlist older
than the RTL: the rtl check named ``u_in_parse.desc_valid``, and the
``descriptors`` run failed in gate-level simulation, since the top's layout
had not waited for the top's synthesis. With that fixed in the Makefile and
the top laid out again, the same checks passed, and a run with ``--record``
wrote the top's figures.

The first whole run on that layout ended as follows.

::

   SIGNOFF FAIL dsb_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The record held no row for the top's count of timed endpoints, which the
run with ``--record`` had not measured. A run of the constrained check with
``--record`` added it (34,560), and the next whole run on the same layout,
which took 128 minutes beside the clean-checkout run, ended as follows.

::

   SIGNOFF PASS dsb_top: 31 passed; not applicable: frozen, rebuilt, faults

The main figures of the top's two layouts are listed below.

==================================  ==============  ==============
Figure                              Layout run 18   Layout run 19
==================================  ==============  ==============
Setup slack, every mode and corner  +0.683 ns       +0.267 ns
Hold slack, every mode and corner   +0.128 ns       +0.108 ns
Clock skew                          167 ps          201 ps
Power on the full-load workload     52.8 mW         48.3 mW
Static IR drop from the ring taps   0.34%           0.32%
Synthesized cells                   15,041          15,087
Cell area                           489,877 um2     491,557 um2
Mutants caught, all and control     90%, 100%       90%, 100%
Coverage, lines and branches        --              99.5%, 98.3%
DRC, LVS                            pass            pass
==================================  ==============  ==============

Setup now binds in the pilot phase's CORDIC, from
``u_phase_meas.gen_stage[2].x[17]`` to ``u_phase_meas.gen_stage[3].z[15]``,
at +0.267 ns in the functional and capture modes at the slow corner. The
next paths are the same stage's y outputs (+0.271 ns) and the CORDIC's
last stage into ``u_ls_update.partial_high`` (+0.431 ns). Recovery from the
reset synchronizer has +3.35 ns. The three surviving mutants are the input
parser's saturating word count, which only a packet of more than eight
words reaches and where the two counts act alike, the pilot loop's clock
gate enable held at 1, which changes power and no output, and the top bit
of a correlator's product index, which only a packet of about 14,000 cycles
reaches.

3 Rebuild from a clean checkout
===============================

``make signoff`` and then ``make handoff`` ran in a fresh clone of commit
``22f038c`` with an empty ``build/`` folder, on seven cores beside the other
runs. The partition and the top were synthesized, laid out to GDS and
signed off, and the project's own checks ran after them. The steps ended as
follows.

=======================  ================================================
Step                     Result
=======================  ================================================
``signoff-part``         SIGNOFF PASS, 29 checks, the record compared
``signoff-top``          SIGNOFF FAIL, 30 checks passed, record failed
``checks``               pilot loop 29 cycles, update margin 40 cycles,
                         no unknown control output, 99.73% gated
``check-part``           floorplan check passed
``check-top-floorplan``  floorplan check passed
``check-scan``           4 and 16 chains shifted through
``check-power``          idle 13.3%, one partition 34.2%
``check-flat-timing``    setup +0.267 ns, hold +0.095 ns, skew 0.623 ns
``handoff``              GDS, LEF, Liberty, netlists, SPEF and SDC of
                         both levels written
=======================  ================================================

The top's record failed for the missing count of timed endpoints, as in
the first whole run of section 2.2, since the clone was taken before that
row was added. Every figure that both levels' sign-off runs printed equals
the one of the runs in the working tree, so the flow rebuilt the same
layouts from the committed files.

4 Closure and release 1.0
=========================

4.1 Partition
-------------

The partition's layout did not change (layout run 7, the same DEF). With
the bench's twelfth run, ``long_packet``, its full run in the working tree
printed the line below and wrote the same figures to the record.

::

   SIGNOFF PASS dsb_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

4.2 Top level
-------------

Top layout run 27 was first judged by a run of the recorded checks (bench,
size, placement, slack, constraints, exceptions, power, routing and goals)
with ``--record``. Power read 4.71 mW in a first such run, since the
partition's GDS had been written again and the command then counted the
partition at its Liberty view alone. Once the partition's full run had
read that GDS, the run gave 48.52 mW and its figures were recorded: setup
+0.579 ns, hold +0.086 ns, 512,122 um2 of cells and 2.75 m of wire.

The configuration no longer lists the CORDIC's registers as retimed, and
``signoff/pending`` holds the row ``dsb_top:rtl:registers`` (README,
section Status). A normal full run therefore ends SIGNOFF OPEN.

4.3 Release runs from a clean checkout
--------------------------------------

A fresh clone of commit ``329b37b`` with an empty ``build/`` folder ran
``make signoff-part signoff-top SIGNOFF_FLAGS=--release`` and then ``make
handoff``. A first attempt with ``--release --record`` stopped at once,
since the command takes the record only from a run of its own. Both levels
were synthesized and laid out again, and their DEF files equal the working
tree's byte for byte. The release runs ended as below.

::

   SIGNOFF PASS dsb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL dsb_top (not signed off): 30 passed; failed: rtl; not applicable: frozen, rebuilt, faults

The top's one failure is the open row: 231 of 4,755 registers' next states
differ from the RTL, all in ``u_phase_meas``, which the command reads in
reverse. The record check compared 18 figures at the partition and 20 at
the top, and all lay within 2% of ``runs/signoff.csv``. The kit's extra DRC
rules are left out of a release of over 10,000 cells. The top's release
run took 80 minutes, most of it in DRC, LVS and the register comparison.

The main figures of the top's last full run before the closure (layout
run 19) and of the release run are listed below.

==================================  ==============  ==============
Figure                              Layout run 19   Layout run 27
==================================  ==============  ==============
Setup slack, every mode and corner  +0.267 ns       +0.579 ns
Hold slack, every mode and corner   +0.108 ns       +0.086 ns
Clock skew (typical corner)         0.201 ns        0.343 ns
Largest clock slew (typical)        68 ps           141 ps
Power on the full-load workload     48.34 mW        48.52 mW
Static IR drop                      0.32%           0.32%
Cell area                           491,557 um2     512,122 um2
Mutants caught, all and control     90%, 100%       93.3%, 100%
Coverage, lines and branches        99.5%, 98.3%    99.5%, 98.7%
==================================  ==============  ==============

The clock skew that the command reports at the top's own registers rose
from 0.201 to 0.343 ns, and the largest clock slew from 68 to 141 ps
against a limit of 150 ps, at a register of the gain queue. Both came with
run 27's clock tree and its delay at the partitions' pins, and were not
examined further.

4.4 Own checks
--------------

The project's own checks ran in the working tree on the same layouts, with
the extraction of the top's slack run of layout run 27, and all passed. The
same steps then ran in the clean checkout on its rebuilt layouts, with the
extraction of its release runs, and every figure below came out the same.

========================  ====================================================
Step                      Result
========================  ====================================================
``checks``                pilot loop 29 cycles, update margin 40 cycles,
                          no unknown control output, 99.73% gated
``check-sram-enables``    0 faults in 11 macros and 3 workloads
``check-part``            floorplan check passed
``check-top-floorplan``   floorplan check passed, 57.1% of the rows
``check-scan``            4 and 16 chains shifted through
``check-scan-capture``    23,329 and 111,322 captured bits, none differ
``check-power``           idle 7.1%, one partition 18.0% (block power run 4)
``check-flat-timing``     setup +0.579 ns, hold +0.086 ns, spread 0.487 ns,
                          28,295 of 28,295 clock pins
``measure-trees``         reset 5 levels, 0.173 ns; scan enable 7 levels,
                          0.181 ns
``count-cells``           141,911 placed cells in all
========================  ====================================================

5 Release 1.1
=============

5.1 The register comparison at release 1.0
------------------------------------------

Release 1.0's top, laid out again on this machine from its own commit, was
run through the register comparison of the sign-off command's version 1.6d.
It reported the same 231 registers as before, all in ``u_phase_meas``.
The command still reads the unpacked array in reverse, so release 1.1
removes the cause on the design's side (specification, section 13).

5.2 Working tree
----------------

On release 1.1's layouts (partition layout run 7, rebuilt from the same
files; top layout run 29):

- the partition's full run printed ``SIGNOFF PASS dsb_part: 30 passed; not
  applicable: frozen, rebuilt, levels, faults``, with release 1.0's figures;
- the top's recorded checks with ``--record`` wrote its new figures to
  ``runs/signoff.csv`` (top run record, section 8);
- every other check of the top but DRC and LVS passed in two further runs,
  the register comparison among them (7 of 7 items).

5.3 Release runs from a clean checkout
--------------------------------------

A fresh clone of commit ``96ffcc7`` with an empty ``build/`` folder ran
``make signoff SIGNOFF_FLAGS=--release``, from 13:26 to 15:53 on
2026-12-21 (2 h 27 min, with the own checks). Both levels were synthesized and laid out again, and
their DEF files equal the working tree's byte for byte. The sign-off runs
ended as below.

::

   SIGNOFF PASS dsb_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dsb_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The partition's run took 13 minutes and the top's 75, most of it in the
top's DRC (75 minutes) and LVS (73 minutes), which ran side by side. The
clone lay outside the folder that holds the locked limits, so the lock
comparison had nothing to compare and was not applicable there; the same
commit's lock check passed in the working tree. The record check compared
18 figures at each level, all within 2% of ``runs/signoff.csv``.

The top's main figures, release 1.0 against release 1.1, both from release
runs:

==================================  ==============  ==============
Figure                              1.0, run 27     1.1, run 29
==================================  ==============  ==============
Verdict                             SIGNOFF FAIL    SIGNOFF PASS
Checks passed, of those applying    30 of 31        30 of 30
Register comparison                 231 differ      7 of 7 items
Setup slack, every mode and corner  +0.579 ns       +0.494 ns
Hold slack, every mode and corner   +0.086 ns       +0.096 ns
Clock skew (sign-off)               0.343 ns        0.400 ns
Largest clock slew (typical)        141 ps          78 ps
Power on the full-load workload     48.52 mW        48.51 mW
Static IR drop                      0.32%           0.33%
Cell area                           512,122 um2     534,925 um2
Wire length                         2.75 m          2.61 m
Mutants caught, all and control     93.3%, 100%     93.3%, 100%
Coverage, lines and branches        99.5%, 98.7%    99.5%, 98.7%
Duration of the top's run           80 minutes      75 minutes
==================================  ==============  ==============

The cell area grew by the 5,179 tie cells. The worst setup path moved from
the CORDIC's stage logic to the pilot selection (top run record, section 8).

5.4 Own checks
--------------

The project's own checks ran in the same ``make signoff`` of the clean
checkout, on its rebuilt layouts, with the extraction of its release runs,
and all passed. ``make handoff`` then wrote 32 files, 556.9 MB, whose
manifest names commit ``96ffcc7`` and both release runs.

========================  ====================================================
Step                      Result
========================  ====================================================
``checks``                pilot loop 29 cycles, update margin 40 cycles,
                          no unknown control output, 99.73% gated
``check-sram-enables``    0 faults in 11 macros and 3 workloads
``check-part``            floorplan check passed
``check-top-floorplan``   floorplan check passed, 59.6% of the rows
``check-scan``            4 and 16 chains shifted through
``check-scan-capture``    23,329 and 111,477 captured bits, none differ
``check-power``           idle 7.1%, one partition 18.0% (block power run 5)
``check-flat-timing``     setup +0.494 ns, hold +0.094 ns, spread 0.458 ns
                          (slow) and 0.198 ns (fast), 28,295 of 28,295
                          clock pins
``measure-trees``         reset 5 levels, 0.183 ns; scan enable 7 levels,
                          0.182 ns
``count-cells``           144,741 placed cells in all
========================  ====================================================

Flat hold (+0.094 ns) reads 2 ps below the top's own sign-off (+0.096 ns),
which times the partitions by their Liberty views. The top's scan capture
compares 155 more bits than at release 1.0, and masks 155 fewer behind
memory reads.

6 Release 1.2
=============

6.1 Release run from a clean checkout
-------------------------------------

A fresh clone of commit ``c11e069``, in a folder beside the locked limits
and with an empty ``build/`` folder, ran ``make signoff SIGNOFF_FLAGS=--release``
from 00:34 to 02:41 UTC on 2026-12-22 (2 h 7 min, with the own checks). It
rebuilt the partition, release 1.1 from its commit, and release 1.2's top
by ECO run 14 on release 1.1's routed top; the partition's DEF, release
1.1's top DEF and the ECO'd top's DEF equal the working tree's byte for
byte. The sign-off runs ended as below.

::

   SIGNOFF FAIL dsb_part (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL dsb_top (not signed off): 31 passed; failed: levels; not applicable: rebuilt, faults

The lock check ran at both levels and passed. The partition's frozen check
stopped with "frozen.start is the final layout itself": its start, release
1.1's partition rebuilt from its commit, equals the final DEF byte for byte.
That is a fault of the command on an unchanged layout and stands in
``signoff/pending`` as a ``tool:`` row; a release run allows no open row,
so the partition fails, and the top's levels check, which reads the
partition's verdict, fails with it. Every other check of both levels
passed. The top's run passed DRC (64 minutes into the run) and LVS, its
frozen table against release 1.1's routed top, and its goals. The record
check compared 20 figures with ``runs/signoff.csv``, all within 2%.

The top's main figures, release 1.1 against release 1.2, both from release
runs:

==================================  ==============  ==============
Figure                              1.1, run 29     1.2, ECO run 14
==================================  ==============  ==============
Checks passed, of those applying    30 of 30        31 of 32
Setup slack, every mode and corner  +0.494 ns       +0.741 ns
Hold slack, every mode and corner   +0.096 ns       +0.095 ns
Largest clock slew (typical)        78 ps           97 ps
Power on the full-load workload     48.51 mW        48.57 mW
Static IR drop                      0.33%           0.33%
Cell area                           534,925 um2     545,318 um2
Wire length                         2.61 m          2.70 m
Mutants caught, all and control     93.3%, 100%     93.3%, 100%
Coverage, lines and branches        99.5%, 98.7%    99.5%, 98.8%
Cells added, removed, moved         --              589, 0, 0
Nets drawn again                    --              1,650 of 27,489
==================================  ==============  ==============

6.2 Own checks
--------------

The project's own checks ran in the same ``make signoff``, on the rebuilt
layouts. Two failed, and stand in ``signoff/pending``.

==========================  ====================================================
Step                        Result
==========================  ====================================================
``checks``                  pilot loop 29 cycles, update margin 40 cycles,
                            no unknown control output (43), 99.73% gated
``check-sram-enables``      0 faults in 11 macros and 3 workloads
``check-part``              floorplan check passed
``check-top-floorplan``     fails: 60.8% of the spine's and channel's rows
``check-scan``              4 and 16 chains shifted through
``check-scan-capture``      23,329 and 112,135 captured bits, none differ
``check-power``             idle 7.2%, one partition 18.1%, against 87.72 mW
                            at full load
``check-flat-timing``       setup +0.741 ns, hold +0.095 ns; fails: spread
                            0.860 ns (slow) and 0.324 ns (fast), from a
                            partition snapshot memory's clock to a new row
                            flag's, 28,360 of 28,360 clock pins
``measure-trees``           reset 7 levels, 0.360 ns at a row flag; scan
                            enable 8 levels, 1.560 ns at the copied clock
                            gate ``eco_gate_575``
``count-cells``             145,330 placed cells in all, 27,478 in the top
``check-gain-x``            259 of 259 symbols known and equal to the model
``check-part-unchanged``    partition equal to release 1.1's
``check-eco-chain``         65 new flip-flops on chain 3 (1,833); fails as it
                            should with one left out
==========================  ====================================================

The scan-enable slew of 1.560 ns at the copied clock gate is inside the
gate's own limit, which sign-off's electrical check passed, but it is over
eight times release 1.1's largest (0.182 ns): the copy takes its scan
enable from the net of the gate that it copies, across the spine.
``make equiv-eco`` is not among ``make signoff``'s steps; it ran in the
working tree on the same layout (ECO run record, section 5).

``make handoff`` then wrote 32 files, whose manifest names commit
``c11e069``, both sign-off runs and their verdicts. The partition's files
equal those of release 1.1's hand-off byte for byte, except the GDS, whose
217 date records in its headers differ and whose other 4,218,969 records
are equal, and the three SPEF files, whose ``*DATE`` lines differ.

7 Release 1.2, second release run
=================================

7.1 Release run from a clean checkout
-------------------------------------

The first release run (section 6) left the clock spread across the
hierarchy at 0.860 ns. ECO runs 15 to 20 (ECO run record, section 3)
changed the new clock branch and added the closing stage. A fresh clone of
commit ``75fac6d``, in a folder beside the locked limits and with an empty
``build/`` folder, ran ``make signoff SIGNOFF_FLAGS=--release`` from 04:21
to 06:48 UTC on 2026-12-22 (2 h 27 min, with the own checks). It rebuilt
the partition, release 1.1 from its commit, and release 1.2's top by ECO
run 20; the ECO'd top's DEF equals the working tree's byte for byte. The
sign-off runs ended as below.

::

   SIGNOFF FAIL dsb_part (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL dsb_top (not signed off): 31 passed; failed: levels; not applicable: rebuilt, faults

The lock check ran at both levels and passed. The partition's frozen check
stopped again with "frozen.start is the final layout itself" (sign-off
1.6d); it was also run alone in the working tree at the start of the
session, with the same result, and stays a ``tool:`` row in
``signoff/pending``. A start given as release 1.1's database rather than
its DEF was tried there too: the command's own layout tool cannot read that
database ("incompatible database schema revision"). As in section 6, the
partition fails on the open row and the top's levels check on the
partition's verdict. Every other check of both levels passed; the top's
DRC passed 60 minutes into its run, and LVS, its frozen table and its
goals passed. The record check compared 20 figures with
``runs/signoff.csv`` (written from ECO run 14), all within 2%.

==================================  ==============  ==============  ==============
Figure                              1.1, run 29     1.2, ECO 14     1.2, ECO 20
==================================  ==============  ==============  ==============
Checks passed, of those applying    30 of 30        31 of 32        31 of 32
Setup slack, every mode and corner  +0.494 ns       +0.741 ns       +0.690 ns
Hold slack, every mode and corner   +0.096 ns       +0.095 ns       +0.102 ns
Largest clock slew (typical)        78 ps           97 ps           94 ps
Power on the full-load workload     48.51 mW        48.57 mW        48.59 mW
Static IR drop                      0.33%           0.33%           0.33%
Cell area                           534,925 um2     545,318 um2     545,136 um2
Wire length                         2.61 m          2.70 m          2.70 m
Mutants caught, all and control     93.3%, 100%     93.3%, 100%     93.3%, 100%
Coverage, lines and branches        99.5%, 98.7%    99.5%, 98.8%    99.5%, 98.8%
Cells added, removed, moved         --              589, 0, 0       578, 0, 0
Nets drawn again of 27,489          --              1,650           1,850
==================================  ==============  ==============  ==============

7.2 Own checks
--------------

The project's own checks ran in the same ``make signoff``, on the rebuilt
layouts. One failed and stands in ``signoff/pending``.

==========================  ====================================================
Step                        Result
==========================  ====================================================
``checks``                  pilot loop 29 cycles, update margin 40 cycles,
                            no unknown control output (43), 99.73% gated
``check-sram-enables``      0 faults in 11 macros and 3 workloads
``check-part``              floorplan check passed
``check-top-floorplan``     fails: 60.7% of the spine's and channel's rows
``check-scan``              4 and 16 chains shifted through
``check-scan-capture``      23,329 and 112,135 captured bits, none differ
``check-power``             idle 7.2%, one partition 18.1%, against 87.73 mW
                            at full load
``check-flat-timing``       setup +0.690 ns, hold +0.101 ns; spread 0.589 ns
                            (slow) and 0.247 ns (fast), 28,360 of 28,360
                            clock pins
``measure-trees``           reset 7 levels, 0.454 ns at a row flag; scan
                            enable 8 levels, 1.165 ns at the copied clock
                            gate ``eco_gate_575``
``count-cells``             145,319 placed cells in all, 27,467 in the top
``check-gain-x``            259 of 259 symbols known and equal to the model
``check-part-unchanged``    partition equal to release 1.1's
``check-eco-chain``         65 new flip-flops on chain 3 (1,833); fails as it
                            should with one left out
==========================  ====================================================

The slow-corner spread now runs from the new lookup register
``row_known6`` (2.652 ns) to a gain pin register (3.241 ns), both top
sinks; the partitions' sinks lie between 2.727 and 3.106 ns. The
scan-enable slew at the copied clock gate, 1.165 ns, is inside the gate's
limit, which sign-off's electrical check passed, but still over six times
release 1.1's largest (0.182 ns). ``make equiv-eco`` is not among
``make signoff``'s steps; it ran in the working tree on the same layout
(ECO run record, section 5).

``make handoff`` then wrote 32 files (570.9 MB), whose manifest names
commit ``75fac6d``, both sign-off runs and their verdicts. The partition's
files equal those of release 1.1's hand-off byte for byte, except the GDS,
whose 217 date records in its headers differ and whose other records are
equal, and the three SPEF files, whose ``*DATE`` lines differ.

8 Release 1.2, third release run
================================

Commit ``9433227`` gives the partition's frozen table a start database in
place of release 1.1's DEF: ``make signoff`` rebuilds release 1.1 from its
commit and writes the routed partition, read from its DEF, as a database
(``flow/eco/part_start.tcl``); the step fails unless the database's cell
and net counts equal the DEF's headers. On that start the frozen check ran
in the working tree and passed 11 of 11 items, so its pending row was
removed. Nothing else changed against ``75fac6d``: the RTL, the flow of both
levels and the ECO's stages are those of ECO run 20.

8.1 Release run from a clean checkout
-------------------------------------

A fresh clone of commit ``9433227``, in a folder beside the locked limits
and with an empty ``build/`` folder, ran ``make signoff SIGNOFF_FLAGS=--release``
from 11:37 to 13:41 UTC on 2026-12-22 (2 h 4 min, with the own checks), and
then ``make handoff``. It rebuilt the partition, release 1.1 from its
commit, the partition's start database and release 1.2's top by ECO run 20.
The sign-off runs ended as below.

::

   SIGNOFF PASS dsb_part: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dsb_top: 32 passed; not applicable: rebuilt, faults

The lock check ran at both levels and passed (2 of 2 items each). The
partition's frozen check passed 11 of 11 items against release 1.1's
partition, and the top's frozen check 7 of 7 against release 1.1's routed
top, with 83 clock-tree changes allowed by its ``except`` list. The top's
goals passed 8 of 8, LVS 11 of 11 (44 minutes into its run) and DRC 3 of 3
(45 minutes). The record check compared 20 figures of the top and 18 of the
partition with ``runs/signoff.csv``, all within 2%. The figures that
sign-off printed equal ECO run 20's of section 7: setup +0.690 ns, hold
+0.102 ns, 48.59 mW, 545,140 um2 of cells and 2.70 m of wire at the top;
setup +1.517 ns and hold +0.108 ns in the partition.

8.2 Own checks
--------------

The project's own checks ran in the same ``make signoff``. One failed, as
in sections 6 and 7, and stands in ``signoff/pending``; ``make signoff``
therefore exits with an error after both verdicts.

==========================  ====================================================
Step                        Result
==========================  ====================================================
``checks``                  pilot loop 29 cycles, update margin 40 cycles,
                            reset probe passed, 99.73% gated
``check-sram-enables``      0 faults in 11 macros and 3 workloads
``check-top-floorplan``     fails: 60.7% of the spine's and channel's rows
``check-scan``              4 and 16 chains shifted through; chain lengths
                            1,469 to 1,470 and 1,766 to 1,833
``check-scan-capture``      23,329 and 112,135 captured bits, none differ
``check-power``             idle 7.2%, one partition 18.1%, against 87.73 mW
                            at full load (cycles 595 to 1,406)
``check-flat-timing``       setup +0.690 ns, hold +0.101 ns; spread 0.589 ns
                            (slow) and 0.247 ns (fast), 28,360 of 28,360
                            clock pins
``measure-trees``           reset 0.454 ns at a row flag; scan enable
                            1.165 ns at the copied clock gate ``eco_gate_575``
``count-cells``             145,319 placed cells in all, 27,467 in the top
``check-gain-x``            259 of 259 symbols known and equal to the model,
                            gain memory unknown at power-up, no row written
``check-part-unchanged``    partition equal to release 1.1's; GDS with 217
                            date records differing and no other record
``check-eco-chain``         65 new flip-flops on chain 3 (1,833); fails as it
                            should with one left out
==========================  ====================================================

``make handoff`` then wrote 32 files (570.9 MB). Its manifest names commit
``9433227`` with a clean tree and both verdicts. ``make equiv-eco`` is not
among ``make signoff``'s steps; its results are those of ECO run 20 in the
working tree (ECO run record, section 5), on the same RTL and ECO stages.
The hand-off files were not compared byte for byte with release 1.1's
hand-off in this run, since that hand-off was not rebuilt; section 7 holds
the comparison for ``75fac6d``, whose partition flow is the same.
