.. ===========================================================================
.. dsb_top_eco.rst : record of the release 1.2 ECO on the routed top
.. ===========================================================================

=================================
dsb_top ECO of release 1.2
=================================

1 Purpose
=========

Release 1.2 makes a gain row that has not been written since the last reset
read as zero gains (the interface, section 3.4). The change lies inside the
top's least-squares update. It adds 64 row flags under eight clock gates, a
lookup of the flag of the row being read, and a mask in front of the 63 gain
pin registers. It goes into release 1.1's routed top as an engineering change
order (ECO). The partition, the ports, the memories and the other units are
release 1.1's.

2 Flow
======

Release 1.1 is rebuilt from its commit (``make release-1.1``) and its routed
database is the start. The stages below are run by ``make eco-top`` and
each saves a database.

==========  ==================================================================  ==============
Stage       Work                                                                Database
==========  ==================================================================  ==============
patch       new netlist against the layout by random simulation; the changed    ``8_patch.odb``
            registers' cones copied, new loads of the clock, reset and scan
            trees given drivers of their own; new cells legalized with the
            start's cells locked; new flip-flops into a chain; design repair
            on new cells; incremental global route
route       detailed route of the nets whose pins changed                       ``8_route.odb``
repair      timing repair on extracted wires: sizing in place, new-logic        ``9_repair.odb``
            repair, hold repair, legalization with the start locked
route       detailed route of the repaired nets                                 ``7_route.odb``
final       netlist, DEF and GDS as the top's flow writes them                  ``final.gds``
==========  ==================================================================  ==============

3 Runs
======

Each trial below started from release 1.1's routed top. Flow figures are the
router's own timing after the last route; sign-off figures come from
``signoff run --only slack``. Release 1.1 reads +0.764 and +0.120 ns in the
flow's timing and +0.494 and +0.096 ns at sign-off.

===  ==============================================  ==============  ===============  =========================================
Run  Change                                          Flow ns         Sign-off ns      Outcome
===  ==============================================  ==============  ===============  =========================================
1    patch, legalization and route only              +0.573 +0.032   not run          pilot selection 0.19 ns slower
2    untouched nets near a limit held as fixed       +0.350          not run          24 violations left, 12 min route
     wiring during the route (10,055 nets)
3    repair on extracted wires, clock loads on       +0.785 +0.121   -0.45 hold       new clock buffer on a 484 fF wire
     buffers from the gated trees
4    gated-clock loads on copies of their gate       +0.696 +0.121   -0.145 +0.036    row lookup 0.84 ns later at sign-off
5    lookup in both pin registers (RTL trial)        -5.93           -7.39            pin registers 2 mm apart
6    lookup in the data's cycle (RTL trial)          -0.359          -0.233           mask reached over 784 um in one cycle
7    data values taken at their source net           -6.14           not run          weak drivers on long wires
8    new nets held to 0.4 ns transition              -0.927          not run          160 buffers, 16 min route
9    extra setup uncertainty on patched registers    +0.787 +0.121   +0.732 +0.036    hold link into the start left thin
10   start cells free in hold repair, 0.25 ns        +0.787 +0.121   +0.762 +0.100    sweep corrected; two memory outputs
     extra hold uncertainty                                                           over 64 fF, 271 nets partly extracted
11   database names for new registers, placement     +0.789 +0.122   +0.724 +0.080    taken; one write-data pin over its
     by own logic, design repair on extracted wires                                   slew limit
===  ==============================================  ==============  ===============  =========================================

The causes, in order, were these.

- The router draws the patch's nets and rips up neighbours to clear its
  violations (2,400 at the start of run 1). It drew 762 untouched nets
  again, and the pilot selection's long nets came out 10 fF heavier. Holding
  untouched nets as fixed wiring (run 2) kept them, but the new wires then
  ran beside them and added as much coupling, and the router could not
  clear its last violations. Holding every net left 380 shorts. The flow
  therefore lets the router move neighbours and wins the slack back by
  sizing on extracted wires, each resized start cell staying at its place
  or taking its old size back.
- A new flip-flop on a gated clock first hung from a buffer on its gate's
  upper tree level. The router reached that buffer with a 484 fF wire, and
  its clock came 1.1 ns late (run 3). Loads of a small gated tree now get a
  copy of the gate, fed from the same enable, and other clock loads a buffer
  from a level above the leaves, near them.
- The row lookup starts from the gain memory's row number, which arrives
  late behind the address wires from the sums memories at the spine's east
  end. Sign-off reads that path 0.84 ns later than the flow does, where the
  start's worst paths differ by 0.27 ns. The RTL trials of runs 5 and 6 made
  it worse and were dropped. The repair pass for new logic gives the patched
  registers' clock pins 0.85 ns more setup uncertainty (run 9), and 0.25 ns
  more hold uncertainty for the chain's new link into the start (run 10).
  A held start register takes no hold buffer at its own pin, so hold repair
  runs with the start's cells free.
- The sweep first counted the patch's new loads against a net, so it
  removed 66 buffers whose outputs the new mask gates read. The netlist
  comparison found the undriven net, and the corrected sweep removes none.
- The new registers' names were written with plain brackets, where the
  names that the database read from Verilog keep theirs escaped, and the
  DEF's readers took them for bus indices. Sign-off's extraction then left
  271 nets of the scan-enable and clock trees partly extracted, and its
  power run could not match the parasitics to the layout (run 10). New
  names now take the escaped form.
- The placement of new cells drew the mask gates toward the gain memory's
  origin, 60 um from its west end, and along the broadcast net of the
  lookup, so two memory outputs broke their 64 fF limit. Memories and nets
  with more members than the fanout limit no longer count, and each mask
  gate sits by its register (run 11).

4 Results
=========

The figures of run 11 are listed below, from sign-off's frozen and slack
checks against release 1.1's routed top.

=================================  =====================================
Figure                             Value
=================================  =====================================
Cells added                        597 (patch 313, repair 284)
Cells removed                      0
Cells resized                      5
Cells moved                        0
Nets drawn again                   1,515 of 27,489
Scan chain                         chain 3 (``scan_in[3]``), 1,768 to 1,833 flip-flops
Setup, slow corner                 +0.494 to +0.724 ns
Hold, fast corner                  +0.096 to +0.080 ns
Stage run time                     4.8 to 8.5 min (routes 3 to 4 min each)
Top's own flow, floorplan to GDS   2.3 min
=================================  =====================================

The 65 new flip-flops (64 row flags and the lookup register) join chain 3
between ``u_in_parse.desc_freq[12]`` and ``u_in_parse.desc_freq[26]``. Hold
at the fast corner is 16 ps below release 1.1's, within the 20 ps that the
release allows, and is set by a scan path into ``u_ls_update``.
The ECO takes longer than the top's own flow because its detailed route
works through the violations that the patch's nets leave in a crowded
spine, where the full route starts clean.

The same RTL laid out from scratch by the top's flow (``make final-top``)
is the control run. The flow's timing reads +0.554 and +0.117 ns there,
against +0.789 and +0.122 ns for the ECO, and its design area is
6,212,781 um2 against the ECO's 6,213,434 um2. The control's layout was not
signed off.

5 Checks on the ECO'd top
=========================

A whole sign-off run of run 11's top (``signoff run signoff/dsb_top.toml``,
started 20:20 UTC) had passed 29 checks when this record was written,
LVS and the register comparison with the RTL among them. It had failed
electrical and clocks (section 6), and its DRC, levels, goals, record and
faults were still running; their results are not known here. The
partition's whole run ended in SIGNOFF OPEN, 30 checks passed and its
frozen check open (section 6).

The project's own checks were run on run 11's layout; their results are
listed below.

===================================  ==========================================
Check                                Result
===================================  ==========================================
``equiv-eco``                        netlist equal to the new RTL (two proofs);
                                     63 registers differ from release 1.1's and
                                     74 are new, exactly the patch's
``check-gain-x``                     259 of 259 symbols known and equal (release
                                     1.1's netlist: 259 of 259 unknown)
``check-part-unchanged``             partition equal to release 1.1's
``check-scan``                       16 of 16 chains shift through
``check-scan-capture``               112,045 bits compared, none differ
``checks`` (gated share)             99.73% of flip-flops behind clock gates
``check-sram-enables``               pass
``check-top-floorplan``              fails: 60.8% of the spine's rows
``check-flat-timing``                fails: spread 0.980 ns; setup +0.724,
                                     hold +0.080 ns
===================================  ==========================================

6 Open items
============

- Sign-off's slew limit at the gain memory's inputs fails on ``A_DIN[51]``
  (0.632 ns against 0.595 ns at the slow corner). It is a start net that
  the router drew again, and the flow's own timing reads it inside the
  limit, so a repair to 20% or to 35% below the limit left it as it was.
  Its driver is a start cell, which that repair holds.
- Sign-off's clock slew limit fails on the 64 new row flags, up to 708 ps
  against 150 ps at the typical corner. Each new row clock gate drives its
  eight flags without a buffer, and the placement of new cells leaves out
  nets with more members than the fanout limit, so the flags stand apart
  from their gate.
- The clock spread across the hierarchy is 0.980 ns at the slow corner,
  over 0.7 ns (``check-flat-timing``), between two new branches: the lookup
  register's clock at 2.712 ns, on the copy of its stage's gate, and a row
  flag's at 3.692 ns, behind its unbuffered row gate. Flat setup and hold
  are +0.724 and +0.080 ns over all 28,360 clock pins.
- The spine's and channel's rows are 60.8% full, over the floorplan's 60%.
- The partition's frozen check cannot run (see the pending list), and a
  byte comparison stands in.
- Power ratios and the trees were not measured again on the ECO'd top, and
  no release run has been made from a fresh clone.
