.. ===========================================================================
.. signoff.rst : full sign-off runs of both levels
.. ===========================================================================

==========================
Run record: sign-off runs
==========================

1 Partition
===========

The full sign-off run of ``dsb_part`` on commit ``82b1121`` (frozen RTL
``a174a5d``, partition layout run 6) passed every check that applies. Its
last line was the following.

::

   SIGNOFF PASS dsb_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Its main figures are listed below.

==================================  ===========
Figure                              Value
==================================  ===========
Setup slack, every mode and corner  +1.421 ns
Hold slack, every mode and corner   +0.112 ns
Clock skew                          106 ps
Power on the full-load workload     12.05 mW
Static IR drop                      0.051%
Synthesized cells                   23,803
Cell area                           616,905 um2
Mutants caught, all and control     86.7%, 95%
==================================  ===========

The run before it failed only on a pending row written when the mutant
score was 80%, which the second pass of the reset runs raised to 86.7%.
The survivors left are a busy flag and a memory strobe that only keep a
clock running, a load flag that the pilot-0 update always overwrites before
chip 47, a half-word flag reloaded before it is read, and the lane's
``read_valid``, whose reset only a sub-cycle reset pulse in test mode could
show.

2 Top level
===========

The full run of ``dsb_top`` on the layout of ``38e2d94`` (top run 18) took
112 minutes, most of it in the design-rule check. Its last line was the
following.

::

   SIGNOFF FAIL dsb_top (not signed off): 27 passed; failed: rtl, crossings, levels, record; not applicable: frozen, rebuilt, faults

Setup slack was +0.683 ns and hold slack +0.128 ns, power 52.8 mW on the
full-load workload and the drop 0.34% of the supply. DRC, LVS, antenna,
routing, electrical, clocks, IR and mutants (27 of 30, and 20 of 20 in
control logic) passed. The failing items and what followed are listed below.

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

A run of crossings and rtl alone on the same layout then passed both (6 of
6 and 7 of 7 items). A run of levels, crossings, rtl, bench, size,
placement, slack, power, routing and goals with ``--record`` passed all ten
and wrote the top's main figures to ``runs/signoff.csv``. A whole rerun of
the top has not been made.
