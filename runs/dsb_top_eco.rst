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
            trees given drivers of their own, a buffer after each new clock
            gate; new cells put into the start's free space, each gate's
            flip-flops together, and legalized with the start's cells
            locked; new flip-flops into a chain; design repair with the
            start's cells and untouched nets held; incremental global route
route       detailed route of the nets whose pins changed                       ``8_route.odb``
repair      timing repair on extracted wires: sizing in place, new-logic        ``9_repair.odb``
            repair, hold repair, legalization with the start locked
route       detailed route of the repaired nets                                 ``9_route.odb``
close       rounds of extraction with the technology LEF's cut resistances,     ``7_route.odb``
            buffering of the ECO's nets within 20% of a slew or capacitance
            limit, diodes for antenna violations that the start does not
            have, and detailed route of what changed and of the nets in the
            last route's violations, until a round finds nothing (at most
            four)
final       netlist, DEF and GDS as the top's flow writes them                  ``final.gds``
==========  ==================================================================  ==============

3 Runs
======

Each trial below started from release 1.1's routed top. Flow figures are the
router's own timing after the last route; sign-off figures come from
``signoff run --only slack``. Release 1.1 reads +0.764 and +0.120 ns in the
flow's timing and +0.494 and +0.096 ns at sign-off. From run 18 the last
route's timing is the closing stage's, whose extraction carries the
technology LEF's cut resistances.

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
12   a buffer after each new clock gate; untouched   +0.788 +0.121   +0.749 +0.087    flags' clock slew 240 ps, their groups
     start nets held in the patch's repair                                            scattered over up to 300 um
13   new cells put into free space, each gate's      +0.792 +0.121   +0.741 +0.102    lookup register's clock 152 ps; a
     flip-flops together                                                              write-data pin 1% over at the fast corner
14   reset and scan-enable loads on buffers of       +0.787 +0.120   +0.741 +0.095    taken; slew and clock checks pass
     their own; clock-gate copies and tree buffers
     placed at their loads' centre
15   new clock branches from strong drivers, a       +0.789 +0.121   +0.304 +0.068    dropped: start's latencies moved,
     buf_8 for clock buffers                                                          setup 0.44 ns lower
16   run 14 with a buf_8 for clock buffers of more   +0.782 +0.121   not signed off   dropped: a write-data net drawn round
     than two loads; new gates never on a leaf                                        the gain memory, 0.994 ns slew
17   run 16 with the memory input nets that cross    +0.756 +0.121   +0.577 +0.102    dropped: a new row gate's enable net
     a memory held as fixed wiring in both routes                                     drawn round instead, 3.4 ns slew
18   run 17 with closing rounds after the last       +0.741 +0.101   +0.577 +0.102    dropped: slew checks pass; the gain
     route                                                                            pins' clock 0.3 ns later, spread 0.765
19   run 18 with new clock branches from a buf_4 or  +0.760 +0.096   +0.688 +0.102    spread 0.590 ns; a short and 16 antenna
     stronger start driver                                                            violations left by the last route
20   run 19 with the closing stage routing the last  +0.760 +0.095   +0.690 +0.102    taken; spread 0.589 ns, every quick
     route's violations and repairing antennas                                        sign-off check passes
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
- Each new row clock gate drove its eight flags unbuffered, and sign-off
  read 708 ps of clock slew at the typical corner against 150 ps (run 11).
  A buffer now follows each new gate (run 12), which brought it to 240 ps:
  the legalizer had scattered each gate's flags over 150 to 300 um, since
  the places near the patch's centre filled first. The new cells are now
  put into the start's free space before legalization: each gate's flags
  first, gathered about the first of them, then its buffer at their centre
  and the gate by the buffer, then the other new cells, the largest first
  (run 13). The groups then spread over 50 to 100 um.
- The write-data pin ``A_DIN[51]`` of the gain memory broke its 0.595 ns
  slew limit in run 11. Its driver was not a start cell, as the record of
  run 11 first said, but a buffer that the patch's design repair had put on
  a start net that met its limit: at a 20% margin the repair buffered start
  nets near their limits, and the router drew the new net round the crowded
  pin row over about 600 um. The patch's repair now holds the start's nets
  whose pins the patch left as they were (run 12), and the pin is inside its
  limit.
- In run 13 ``A_DIN[38]`` read 0.384 ns against 0.38 ns at the fast corner,
  on a start net that the router had drawn again over 1,049 um where
  release 1.1 drew it over 96 um, across the memory on TopMetal1. New
  loads of the reset and scan-enable trees had joined the start's leaves
  near the patch's centre, whose other loads lay on the far side of the
  memory row, and their wires took the tracks over the memory. Those loads
  now hang from buffers of their own, and clock-gate copies and tree
  buffers are placed at their loads' centre, which also brought the lookup
  register's clock slew from 152 ps to inside the limit (run 14).
- Run 14 meets every sign-off item that was run on it, but its row flags'
  clock arrives at 3.588 ns in the flat timing at the slow corner, where
  the flow reads 3.09 ns, and sets the clock spread across the hierarchy at
  0.860 ns against 0.7 ns. The eight row gates take their clock through one
  buf_4 that hangs from a buf_1 on the fourth level of the least-squares
  loop's gated tree and reaches them over about 400 um (0.265 pF, 0.43 ns
  of slew at its output at sign-off). Run 15 hung the new branches from
  strong drivers instead, with a buf_8: the flags came inside the start's
  range, but the new loads on the tree's upper levels moved the latency of
  1,346 start clock pins by more than 20 ps, and setup fell to +0.304 ns.
  Run 16 kept run 14's source and gave that buffer a buf_8; the flow read
  the flags at 2.98 ns at most, but the new wires moved the router again,
  and it drew the gain memory's ``A_DIN[53]`` round the memory (0.994 ns of
  slew against 0.595 ns). Run 17 held the start wiring of the memory
  input nets that cross a memory (9 and 5 nets) as fixed in both routes of
  run 16: those nets kept their routes, but the router then drew a new row
  gate's enable net round the crowd, with 3.4 ns of slew at the slow
  corner. All three were dropped then, and the first release run took run
  14; runs 18 to 20 build on run 17 again.
  The router's detours of the memory's write-data nets, which cross the
  memory on TopMetal1, come back whenever the patch's wires change.
- Run 17's enable net, ``eco_cell_96/Y`` to row gate 4's ``GATE``, was
  drawn round the gain memory by the route after the repair, and no stage
  repaired after that route. The flow reads it at 3.02 ns against 2.51 ns
  once the cut layers carry the technology LEF's resistance (the database
  holds a tenth of it, and sign-off sets the LEF's values before its own
  extraction). A closing stage now runs after the last route (run 18): it
  frees the nets that the ECO added or drew to another length than the
  start's, holds every other net and every placed cell, lets design
  repair buffer the free nets within 20% of their limits, and routes the
  changed nets again with the memory input nets held, until a round
  buffers nothing. In run 18 the first round buffered that net and the
  second found nothing; sign-off's electrical check passed. (Run 18's
  closing stage first ran with a parser that read two of the seven cut
  layers; its figures are from the second run, with all seven.) In run 19
  the first round found nothing.
- Run 18 moved the row flags' clock inside the start's range, but the
  new branch's buf_8 hung from ``clkbuf_4_2__f__00583_``, a buf_1 whose
  only load had been the leaf buffer over the gain pin registers' clock
  gate. The new load took that buffer from a 15 um net to a 161 um net
  with 36 fF, and the gain pin registers' clock came 0.3 ns later at
  sign-off (``gain_pins[59]`` at 3.492 ns), which set the spread at
  0.765 ns and the worst setup path, from ``gain_pins[13]``, at
  +0.577 ns. Run 19 lets a new clock branch hang only from a start
  buffer or inverter of drive 4 or more: the buf_8 now hangs from
  ``clkbuf_4_1__f__00583_``, a buf_16 whose net already reaches a leaf
  buffer beside the new buffer. Run 15 had also preferred strong drivers,
  but with a buf_8 for every new clock buffer and the row gates still on
  leaf nets; its new loads on upper levels moved 1,346 start clock pins.
  In run 19 the flags' clock and the gain pins' are inside the start's
  range: the spread is 0.590 ns, from the new lookup register
  ``row_known6`` (2.654 ns) to ``gain_pins[49]`` (3.244 ns). Both detailed
  routes took longer than in run 14 (12.1 and 8.3 min against 3.6 and
  1.1 min).
- Run 19's route after the repair ended with one Metal2 short (``net12752``
  against ``eco_net_159``) that its six rounds did not clear, and with 17
  nets over an antenna ratio; sign-off's antenna check failed 16 of them
  (``scan_en`` at a ratio of 398 against 200 on TopMetal1 among them). The
  closing round had found nothing to buffer and so did not route. Each
  round of the closing stage now destroys the wires of the nets that the
  last route's violation report names, and gives diodes to the antenna
  violations that the start does not have: the flow's check finds one in
  release 1.1's top (``_00191_``), which sign-off passes, and a make step
  checks the start for it. The stage ends when a round has nothing to
  buffer, no net to route and no new antenna violation. In run 20, on run
  19's routed database, the first round gave one diode and rerouted three
  nets, and the antenna repair moved 178 nets' global routes to other
  layers; the second round found nothing. The stage took 27 s.

4 Results
=========

The figures of run 20, the run that release 1.2 takes, are listed below,
from the top's sign-off run in release 1.2's release run (run record of
the sign-off runs, section 7), against release 1.1's routed top.

=================================  =====================================
Figure                             Value
=================================  =====================================
Cells added                        578 (patch 332, the rest repair's and
                                   the closing stage's diode)
Cells removed                      0
Cells resized                      6
Cells moved                        0
Nets drawn again                   1,850 of 27,489
Scan chain                         chain 3 (``scan_in[3]``), 1,768 to 1,833 flip-flops
Setup, slow corner                 +0.494 to +0.690 ns
Hold, fast corner                  +0.096 to +0.102 ns
Clock spread across the hierarchy  0.458 to 0.589 ns (slow corner, flat timing)
Stage run time                     21 min (detailed routes 11.5, 7.8 and 0.2 min)
Top's own flow, floorplan to GDS   2.3 min
=================================  =====================================

The patch's 332 cells are the copied logic, the 64 row flags, the lookup
register, the eight row clock gates with a buffer each, one copy of the
lookup stage's clock gate, and the buffers that drive the new loads of
the clock, reset and scan-enable trees. The bound on cells added, 666, was
set as twice run 14's patch of 333 cells and was left as it was. The 65
new flip-flops join chain 3 between ``u_in_parse.word0_start[13]`` and
``u_ls_update.gain_pins[62]``. The ECO takes longer than the top's own
flow because its detailed routes work through the violations that the
patch's nets leave in a crowded spine, where the full route starts clean;
with the memory input nets held (from run 17) the first route took 11.5
min against run 14's 3.6 min.

The same RTL laid out from scratch by the top's flow (``make final-top``)
is the control run. The flow's timing reads +0.554 and +0.117 ns there,
against +0.787 and +0.120 ns for run 14 and +0.760 and +0.095 ns for run
20 (whose figures carry the technology LEF's cut resistances), and its
design area is 6,212,781 um2 against run 14's 6,213,287 um2 and run 20's
6,213,100 um2. The control's layout was not signed off.

5 Checks on the ECO'd top
=========================

On run 20 in the working tree, before the release run, sign-off's frozen,
slack, electrical, clock, antenna and routing checks passed, and then its
layout, decks and logic groups (DRC and LVS among them). The release run
(run record of the sign-off runs, section 7) rebuilt the same layout, byte
for byte, and ran every sign-off check and own check below but
``equiv-eco``, which is not a step of ``make signoff`` and ran in the
working tree. Run 14's figures, from the first release run, are in
section 6 of that record.

===================================  ==========================================
Check                                Result
===================================  ==========================================
``equiv-eco``                        netlist equal to the new RTL (two proofs);
                                     63 registers differ from release 1.1's and
                                     74 are new, exactly the patch's
``check-gain-x``                     259 of 259 symbols known and equal (release
                                     1.1's netlist: 259 of 259 unknown)
``check-scan``                       16 of 16 chains shift through; chain 3
                                     holds 1,833 flip-flops
``checks`` (gated share)             99.73% of flip-flops behind clock gates
``check-sram-enables``               pass
``check-top-floorplan``              fails: 60.7% of the spine's rows
``check-flat-timing``                setup +0.690 ns, hold +0.101 ns, spread
                                     0.589 ns (slow) and 0.247 ns (fast)
``check-close-fails``                the closing stage, given one round on a
                                     copy of run 20's route after the repair,
                                     stops with "limits, antennas or route
                                     violations left after 1 rounds" (working
                                     tree only)
===================================  ==========================================

6 Open items
============

- The spine's and channel's rows are 60.7% full, over the floorplan's 60%.
  Release 1.1 stood at 59.6%, and the 65 new scan flip-flops alone take
  0.46 points. The start's cells stay where they are, so an ECO of this
  change cannot bring the figure back under 60%.
- The partition's frozen check did not run in ECO runs 14 to 20: with
  release 1.1's DEF as its start, byte for byte the final DEF, the sign-off
  command stopped with "frozen.start is the final layout itself". Its start
  is now a database written from that DEF, and on it the check passed 11 of
  11 items (run record of the sign-off runs, section 8).
- The router draws nets that cross the gain memory again whenever the
  patch's wires change near them (runs 11, 13, 16 and 17). The memory's
  input nets are now held during each route, and the closing stage repairs
  what the routes leave over a limit, but other nets can still be drawn
  round the memory.
- The copied clock gate ``eco_gate_575`` reads 1.165 ns of slew on its
  scan enable at the slow corner, inside its limit but over six times
  release 1.1's largest.
- The first detailed route takes 11.5 min, against 3.6 min in run 14,
  with the memory input nets held.
