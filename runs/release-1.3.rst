.. ===========================================================================
.. release-1.3.rst : release 1.3's mend, views and closing runs
.. ===========================================================================

===================================================
Run record of release 1.3's mend, views and closing
===================================================

Release 1.3 takes two changes into both levels. The slot contexts hold an
accepted descriptor's timing offset from the accepting cycle (verification
plan, section 3.2), and each hand-off timing view is written from its own
corner's extraction, made as sign-off makes it. Both levels were laid out
again in full. The trials below ran on 2026-12-23 in the working tree, each
from the stage that changed, and were judged on sign-off's slack, clock,
electrical, power and gate-level checks run alone. The goals are release
1.3's: setup at least +0.30 ns, hold at least +0.09 ns and power no more
than release 1.2's, with at most 139,500 placed cells.

1 Timing views
==============

1.1 Cause
---------

The views were written from one nominal extraction of the layout tool,
used for the slow, typical and fast views alike. The platform's wire values
hold each cut layer at a tenth of the technology LEF's resistance (Via1 at
2 ohm where the LEF gives 20), and sign-off extracts with the LEF's values
and scales capacitance by 1.12 at the slow corner and 0.88 at the fast
one.

1.2 Fix
-------

``flow/views/extract.tcl`` extracts each level's routed DEF with the
extractor, rules and cut resistances that sign-off uses and writes a SPEF
for each corner with sign-off's scaling. Each view is written in a session
of its own from its corner's SPEF. A first version took the layout tool's
own extraction with the LEF's cut resistances and the scaling; on the same
layout it read the top's slow clock insertion 0.10 to 0.12 ns later and its
west setup arc 0.15 ns apart from sign-off's extraction, so the extractor
was changed. The new extraction of the partition of ``0f4472d`` equals
sign-off's SPEF byte for byte after the header lines.

1.3 Before and after
--------------------

The table gives the top's views of one layout, that of commit ``0f4472d``,
written by that commit's flow (before) and by this one's (after), beside
flat timing on sign-off's extraction of the same corner
(``scripts/measure_view_arcs.tcl``). Each figure is taken as a view gives
it: from ``clk`` with no source latency, port delay, driver, load or
uncertainty. The insertion delay is the view's minimum and maximum clock
tree path and, flat, the earliest and latest clock arrival at any register
or memory of both levels. The west arc is the setup constraint of
``s_axis_tdata[0]`` and the east arc the clock-to-output delay of
``m_axis_tdata[0]``, the larger of rise and fall.

======  ==================  ==============  ==============  ==============
Corner  Figure (ns)         View before     View after      Flat
======  ==================  ==============  ==============  ==============
slow    insertion           2.693 - 3.330   2.806 - 3.483   2.774 - 3.657
slow    west setup          -1.762          -1.844          -1.843
slow    east output         3.799           3.929           4.168
typ     insertion           1.718 - 2.104   1.727 - 2.108   1.724 - 2.214
typ     west setup          -1.142          -1.134          -1.134
typ     east output         2.394           2.406           2.554
fast    insertion           1.154 - 1.381   1.133 - 1.366   1.118 - 1.435
fast    west setup          -0.769          -0.737          -0.737
fast    east output         1.580           1.553           1.649
======  ==================  ==============  ==============  ==============

The west arc now equals flat timing at every corner. The east arc and the
latest insertion stay under flat timing by up to 0.24 and 0.17 ns at the
slow corner. Flat timing in the view's own session, on the same
extraction, gives the east port's arrival 4.239 ns, where the written view
gives 4.042 ns, so the difference lies in the view writer. The east port's
register sits behind two clock gates (``u_cg_merge`` and ``u_cg_east``),
and OpenROAD's writer gave the same figures from the same session. The
hand-off notes, section 5, therefore give the flat figures beside the
views' and name the miss.

1.4 Release 1.3's layouts
-------------------------

On release 1.3's own layouts the figures are as below, the views from the
flow of this release and flat timing on sign-off's extraction. They come
from the scripts of ``make measure-view-arcs`` (``scripts/view_arcs.py``
and ``scripts/measure_view_arcs.tcl``), run by hand in the working tree on
trial t29, whose DEF files both release runs rebuilt byte for byte; the
release run's own step had not finished when this was written.

======  ==================  ==============  ==============
Corner  Figure (ns)         View            Flat
======  ==================  ==============  ==============
slow    insertion           2.491 - 3.302   2.428 - 3.466
slow    west setup          -1.302          -1.302
slow    east output         3.854           4.083
typ     insertion           1.528 - 2.022   1.515 - 2.122
typ     west setup          -0.808          -0.807
typ     east output         2.364           2.505
fast    insertion           0.976 - 1.297   0.963 - 1.361
fast    west setup          -0.525          -0.525
fast    east output         1.518           1.610
======  ==================  ==============  ==============

The hand-off notes, section 5, give the flat insertion delays and the east
arc's difference at each corner, and name the miss.

2 The slot-context mend in the layouts
======================================

The trials are listed below. Setup and hold are sign-off's at the slow
and fast corners, power is sign-off's at full load in the partition's
bench, and cells are the block's placed cells without spares, fill,
diodes and memories.

=====  ================================================  =======  =======  ========  ========
Trial  Change                                            Setup    Hold     Power mW  Cells
=====  ================================================  =======  =======  ========  ========
p9     timing register loaded in the turn (first         +0.807   +0.091   10.954    --
       mend), views from the layout tool's extraction
p10    p9 with recovery above 0.45 ns, not 0.55          +0.774   +0.100   10.945    --
p11    timing offset held from the accepting cycle       +0.737   +0.092   10.824    --
t17    top on p9                                         +0.530   +0.073   --        --
t18    design-wide 268 fF limit in the routed repair     --       --       --        --
t19    repair_design at a 12% capacitance margin after   --       --       --        --
       the routed repair
t20    views from sign-off's extractor                   +0.547   +0.054   --        --
t21    routed repair on the LEF's cut resistances,       +0.244   +0.170   --        140,884
       0.09 ns more hold uncertainty everywhere
t22    0.10 ns more hold uncertainty on three units      +0.537   +0.086   --        139,262
t23    ... on seven units                                +0.531   +0.100   --        139,640
t24    ... on seven units, 0.08 ns                       +0.541   +0.079   --        139,608
t25    ... on six units (no CORDIC)                      +0.536   +0.092   --        139,563
t26    t25 with recovery above 0.65 ns                   --       --       --        139,681
t27    t25 with recovery above 0.55 ns                   --       --       --        139,822
t28    t25 on p11                                        +0.479   +0.072   --        139,092
t29    t28 with the uncertainty on every register        +0.460   +0.107   --        139,182
t30    t29 with each top clock gate moved to the         +0.418   +0.056   --        138,960
       centre of its registers before the tree
=====  ================================================  =======  =======  ========  ========

Trials t17 to t27 ran on the first mend's partition (p9 for t17, p10 for
the rest). The first mend added a 28-bit multiplexer to each slot, 182
synthesized and 271 placed cells a partition, and the block's cells rose
over the bound. Holding the offset from the accepting cycle (p11) takes 21
cells a partition and lowered its power by 0.12 mW.

Trial t17 failed the electrical check on two repair buffers' nets at 304.5
and 304.1 fF against 300 fF at the slow corner. The routed repair judges
limits at nominal capacitance. A design-wide limit of 268 fF during that
repair (t18) buffered 78 nets and left the flow's own setup at -0.023 ns,
and ``repair_design`` at a 12% or 20% margin after the repair added no
buffer (t19, t20). From t20 on, with the partition of p10, no net was over
its limit, and no capacitance step was kept.

The hold misses in t17 to t28 are scan hops from a register on one clock
gate's branch to one on another, and which hops came out thin moved from
trial to trial. A hop in the least-squares update read +0.092 ns in the
routed stage, +0.034 ns in the same stage with the LEF's cut resistances,
and +0.054 ns in sign-off. Repair on the LEF's values (t21) met hold with
room but found 1,455 misses across the mixed corners of the stage, broke
the cell bound and left setup at +0.244 ns. More hold uncertainty on the
units where sign-off found the thin ends (t22 to t28) each mended those
ends and left others. The same uncertainty on every register of the top
(t29) added 52 hold buffers in the routed repair and met the floor. Lower
recovery margins at the top (t26, t27) added cells instead of saving them.

Flat timing over both levels (``make check-flat-timing``) was first run on
t29 in the release run, and found the clock spread across the hierarchy at
0.783 ns against the specification's 0.7 ns at the slow corner. The latest
sinks are the 48 input registers of the east port's fourth queue (3.534
ns): their clock gate drives 61 fF of wire at 0.393 ns of slew to its
branch's first buffer, 0.485 ns in all. The top's own registers span 0.750
ns. Trial t30 moved every top clock gate to the centre of its registers
before the tree was built: the top's own spread fell to 0.445 ns, but the
top's registers then arrived later against the partitions', the spread
across the hierarchy was 0.706 ns and sign-off's hold fell to +0.056 ns.
It was not kept, and the miss stands in ``signoff/pending``.

3 Release runs
==============

Two clean clones beside the locked limits, each with an empty ``build/``
folder, ran ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff``
on 2026-12-23. Both built the same layouts byte for byte as the working
tree's trials p11 and t29.

===========  ===========  ================================  ========================================
Commit       Start (UTC)  ``dsb_part``                      ``dsb_top``
===========  ===========  ================================  ========================================
``9f72777``  07:00        SIGNOFF PASS, 30 passed           SIGNOFF FAIL, 30 passed, record failed
``959c718``  08:24        SIGNOFF PASS, 30 passed           SIGNOFF PASS, 31 passed
===========  ===========  ================================  ========================================

The first run's record check failed on one figure:

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
         fail wire_length_um: 2.5561e+06, recorded as 2.659e+06 (within 5.32e+04)

``runs/signoff.csv`` still held the figures of ``fd0d2cc``'s layouts. It
was written again from the first run's two reports, every figure that they
mark as recorded, and the second run's record checks passed 18 of 18 and
20 of 20. In both runs three own checks failed: ``check-flat-timing``
(clock spread 0.783 ns against 0.7 ns, section 2), ``check-power``
(85.103 mW at full load against 83.0 mW) and ``check-scan-capture``, whose
chain tracer counted the spare flip-flops as unchained. The tracer of
commit ``9deee1f`` leaves the spares out; run in the first release run's
clone on the same layouts, the check passed with 0 of 23,456 bits
differing in the partition and 0 of 112,145 at the top. The other own
checks passed, among them the cell count (139,182 against 139,500), the
tie and spare rules, the scan shift through all 20 chains, the gated share
(99.73%), the reset check, the memory enables and the tree slews.

4 Clock spread across the hierarchy
===================================

4.1 Cause
---------

On the layouts of section 3 the latest clock pins of either level were the
48 input registers of the east port's fourth queue (3.534 ns at the slow
corner). Their clock gate stood outside the box of its 52 registers, 239 um
from their centre and 806 um from its enable's driver, and drove 61 fF of
wire at 0.39 ns of slew to its branch's first buffer, which the tree
builder puts among the registers. The gate was not alone: after placement, 62 of the top's 103
clock gates and 86 of the partition's 148 lay outside the box of the
registers that they clock. The placer counts a gate's output as one net
among the others and sees nothing of the branch to come; the library has
the gate in one strength only.

Trial t30 moved the top's gates alone and left the hierarchy at 0.706 ns:
the partitions' clock pins were aligned to the top's mean arrival on the
tree stage's placement estimate, which read that mean 0.14 ns earlier than
global routing and 0.22 ns earlier than sign-off on release 1.3's layout,
so the partitions' registers came early against the top's.

4.2 Fix
-------

- Both levels move each clock gate to the centre of its registers before
  the tree, and legalize (``flow/common/clock_gates.tcl``).
- The top aligns the partitions' clock pins again after global route
  (``flow/top/partition_clocks.tcl``).
- The top's routed repair extracts with the technology LEF's cut
  resistances (``flow/common/cuts.tcl``), as sign-off does. With gates
  moved, the platform's tenth values read scan hops between gate branches
  0.03 to 0.065 ns better than sign-off (t31), and hold uncertainty alone
  (t32, t33) mended them at 1,160 cells over the bound.
- The routed repair holds every pin to 300/1.12 fF: sign-off's electrical
  check on t37 found three pins at up to 308.1 fF at the slow corner.

4.3 Trials
----------

Each trial is measured by flat timing of both levels (``check-flat-timing``'s
script) on the extraction that sign-off makes, and t37 and t38 also by
sign-off's slack, power, clock and electrical checks run alone. The
partition trial p12 (gates at their registers) is under every top trial:
alone it spreads its clock 0.192 ns (0.348 ns before), with sign-off setup
+0.689 ns and hold +0.101 ns.

=====  ============================================  =======  =======  =======  ========
Trial  Change                                        Spread   Setup    Hold     Cells
=====  ============================================  =======  =======  =======  ========
t31    gates at registers, pins aligned at groute    0.448    +0.572   +0.075   138,575
t32    t31, hold uncertainty +0.15 ns                0.446    +0.487   +0.101   over
t33    t31, hold uncertainty +0.13 ns                0.449    +0.530   +0.101   139,733
t34    LEF cuts, +0.05 ns, setup aim 0.45 ns         0.447    +0.311   +0.101   138,636
t35    LEF cuts, +0.03 ns, setup aim 0.45 ns         0.447    +0.325   +0.101   138,051
t36    LEF cuts, +0.05 ns, setup aim 0.60 ns         0.447    +0.454   +0.101   138,634
t37    LEF cuts, +0.03 ns, setup aim 0.70 ns         0.448    +0.645   +0.101   138,059
t38    t37, pins held to 268 fF                      0.449    +0.639   +0.101   138,156
t39    t38, routed antenna repair at 15% margin      0.449    +0.639   +0.101   138,156
=====  ============================================  =======  =======  =======  ========

Spread is across both levels at the slow corner, setup at the slow corner
and hold at the fast one, in ns; cells are placed cells of both levels,
spares apart, against the bound of 139,500 (t32's count was not taken; it
padded more than t33). t38 went into the release run of ``91fa36c`` and
t39 into that of ``59906c4`` (section 5).

5 Release runs of the clock mend
================================

Clean clones beside the locked limits, each with an empty ``build/``
folder, ran ``make signoff SIGNOFF_FLAGS=--release`` and then
``make handoff`` on 2026-12-23. Each built its layouts byte for byte as
the working tree's trials.

===========  ===========  ==========  ================================  ========================================
Commit       Start (UTC)  Trials      ``dsb_part``                      ``dsb_top``
===========  ===========  ==========  ================================  ========================================
``91fa36c``  17:18        p12, t38    SIGNOFF PASS, 30 passed           SIGNOFF FAIL, 30 passed, antenna failed
``59906c4``  18:42        p12, t39    SIGNOFF PASS, 30 passed           SIGNOFF PASS, 31 passed
===========  ===========  ==========  ================================  ========================================

The lock check passed at both levels of the first run, and the record
check, against the figures of section 4's trials, passed at both. The
top's antenna check failed on one net:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 82 s
         fail nets: 1 nets break an antenna rule: u_ls_update.gen_update[3].freq[4]
         on Metal3 at u_part3/upd_freq[4] (ratio 201.39, at most 200.00)

The flow's own antenna check read the same DEF's net at 183.17 on Metal3
and passed it; the two count the wire's area apart by about a tenth.
Commit ``59906c4`` repairs antennas after the route with a 15% margin
(trial t39, 82 jumpers and 2 diodes); the sign-off tool's antenna check,
run on its DEF in the working tree, finds no violation.

The first run's sign-off figures: top setup +0.639 ns, hold +0.102 ns,
48.270 mW, static drop 0.317%; partition +0.689 ns, +0.101 ns, 10.816 mW,
0.037%. Its own checks: ``check-scan`` and ``check-scan-capture`` passed at
both levels (0 of 23,456 bits differ in the partition and 0 of 112,665 at
the top); ``check-power`` failed, with 85.390 mW at full load against the
bound of 83.0 mW (idle 9.1%, one partition 19.8%), above the 85.103 mW of
section 3's layouts: the top's clock network rose from 1.418 to 1.713 mW
at sign-off's workload. ``check-flat-timing`` passed: spread 0.449 ns at
the slow corner and 0.202 ns at the fast one, setup +0.639 ns, hold
+0.101 ns over all 28,648 clock pins. The cell count passed (138,156
against 139,500), as did the tie and spare rules, the tree slews, the
gated share, the reset, pilot-loop, update-arrival, memory-enable and
gain-memory checks; ``measure-view-arcs`` gave the figures of the hand-off
notes, section 5. The run ended with ``SIGNOFF STEPS FAILED: signoff-top
check-power``. Its ``make handoff`` then wrote a hand-off set, which is
not release 1.3's, since the top did not pass.

The second run rebuilt trial t39's DEF byte for byte. By 19:45 UTC its
partition had ended SIGNOFF PASS (30 passed), and at 20:14 UTC the top
ended ``SIGNOFF PASS dsb_top: 31 passed; not applicable: frozen, rebuilt,
faults``, the antenna check among them, with the lock, record and goals
checks passed at both levels. Its own checks and ``make handoff`` had not
finished when this was written.

6 Full-load power of the clock mend
===================================

6.1 Cause
---------

The release run of ``6b0131b`` (p12, t39; section 7) read 85.390 mW at full
load against 85.103 mW on section 3's layouts (p11, t29). The project's
power breakdown (``make breakdown``) on both, with the same bench run:

===============================  ==========  ==========
Class, mW                        p11, t29    p12, t39
===============================  ==========  ==========
Top's clock tree and gates       1.441       1.720
Partitions' clock network, 4x    12.797      12.968
Flip-flops and latches           46.685      46.700
Logic                            24.182      24.002
Standard cells in all            85.103      85.390
===============================  ==========  ==========

Read from the routed databases, the top's free-running tree (the part
that no clock gate stops) held 102 buffers on t39 against 57 on t29, and
1.06 mW against 0.75 mW at its clock's full rate. With every gate at its
registers, the gated branches are shorter, so the tree builder delays the
gates and the free-running registers more to meet the latest branch: it
builds chains of one to five small buffers in front of single gates and
of register groups, most of them at the top's 40 spare flip-flops, which
lie on a grid over the whole spine. The partitions hold 144 spare
flip-flops more. At full load the 184 spare flip-flops drew 0.925 mW on
their clock edges alone, doing nothing.

6.2 Trials
----------

Power below is the project's flat power script at full load, with the
activity that the bench recorded on t39's netlists read onto each trial's
netlists and sign-off's extraction of them: nets that a trial names anew
(its own tree and repair buffers) take the activity propagated from their
drivers. On t39 this gives 85.390 mW, as ``check-power`` does. Spread,
setup and hold are flat timing as in section 4.

=====  ====================================================  =======  =======  =======  ========
Trial  Change                                                Spread   Setup    Hold     Power mW
=====  ====================================================  =======  =======  =======  ========
p13    partition leaves aim at 270 ps (was 220)              --       +0.680   +0.098   --
p14    partition leaves aim at 320 ps                        --       +0.722   +0.090   --
p15    partition leaves aim at 245 ps                        --       +0.802   +0.107   --
p16    partition recovery above 0.35 ns (was 0.45)           --       --       --       --
p17    partition recovery above 0.25 ns                      --       --       --       --
t40    top tree skew limit 0.25 ns (was 0.15)                0.725    +0.563   +0.095   --
t41    gates left where placed, a buffer beside each gate    0.320    +0.645   +0.084   85.514
       farther than 100 um from its registers
t42    partition pins' alignment buffers sg13g2_buf_2        0.463    +0.559   +0.101   85.317
t43    t42 and top tree skew limit 0.20 ns                   0.807    +0.517   +0.072   --
p18    partition gates left where placed
t44    t42 on p18                                            0.731    +0.465   +0.092   --
p19    each spare group's flip-flops behind a shut gate
t45    top with shut spare gates, on p19                     0.777    +0.617   +0.080   --
p20    one spare flip-flop a group                           --       +0.773   +0.078   --
t46    one spare flip-flop a group on p20, with t42          0.533    +0.524   +0.078   --
t47    one spare flip-flop a group on p20                    0.539    +0.626   +0.078   84.668
p21    p20, routed repair on LEF cuts                        --       +0.773   +0.108   10.668
t48    t47 on p21                                            0.317    +0.627   +0.087   --
t49    t48, memories' clocks 0.03 ns more hold uncertainty   0.317    +0.627   +0.096   84.690
       in the top's routed repair
=====  ====================================================  =======  =======  =======  ========

Partition rows give the partition's own sign-off slack (setup at the slow
corner, hold at the fast one) where sign-off's timing was run on it, and
p21's power is its sign-off power; top rows give flat timing of both levels
and the power of the whole block at full load.

- p13 to p15 change the partition alone. At 270 ps sign-off read the
  partition's clock slew at the typical corner at 154.0 ps and at 320 ps
  162.2 ps, against the limit of 150 ps (107.7 ps at 220 ps). At 245 ps it
  read 146.9 ps and 10.805 mW against 10.816 mW, with the partition's own
  skew up from 0.180 to 0.245 ns: too little for the risk. Sizing recovery
  above 0.35 and 0.25 ns in place of 0.45 ns changed the partition's cell
  area by 49 um2.
- t40 and t43 let the tree builder leave more skew. t40 held 71 free-running
  buffers; the spread broke the specification's 0.7 ns.
- t41 is the layout that the clock mend replaced, with each far gate's
  branch driven by a buffer beside the gate: the spread was the best seen,
  but the free-running tree then reached the gates by long wires, and the
  block drew more.
- p18 and t44 show that the partition needs its gates at their registers:
  its own spread was 0.351 ns against 0.192 ns.
- p19's shut gates stop the clock in timing, so sign-off would count 184
  registers unclocked. It was not kept.
- p20 halves the spare flip-flops. It read hold at +0.078 ns at
  sign-off's fast corner, under the floor of 0.09 ns, where the flow's
  routed repair read +0.12 ns on the platform's tenth cut resistances; p21
  repairs on the LEF's, as the top has since section 4 (259 hold buffers
  in each partition), and sign-off then read +0.108 ns. t48's top read hold
  at +0.087 ns into a memory's data pin; t49 gives the memories' clocks
  0.03 ns more hold uncertainty in the top's routed repair.

7 Release runs of the power mend
================================

Clean clones beside the locked limits, each with an empty ``build/``
folder, ran ``make signoff SIGNOFF_FLAGS=--release`` and then
``make handoff``.

===========  =================  ==========  ========================  ========================
Commit       Start (UTC)        Trials      ``dsb_part``              ``dsb_top``
===========  =================  ==========  ========================  ========================
``6b0131b``  20:42, 2026-12-23  p12, t39    SIGNOFF PASS, 30 passed   SIGNOFF PASS, 31 passed
``db96a67``  23:58, 2026-12-23  p21, t49    SIGNOFF PASS, 30 passed   SIGNOFF PASS, 31 passed
===========  =================  ==========  ========================  ========================

The run of ``6b0131b`` rebuilt t39's DEF files and ended ``SIGNOFF STEPS
FAILED: check-power`` (85.390 mW); every other own check passed, and its
``make handoff`` wrote 34 files. It is not release 1.3.

The run of ``db96a67`` built the DEF files of p21 and t49 byte for byte as
the working tree's trials. The lock, record and goals checks passed at both
levels. Sign-off figures: partition setup +0.773 ns, hold +0.108 ns,
10.668 mW, static drop 0.033%; top setup +0.627 ns, hold +0.096 ns,
47.616 mW, static drop 0.316%. ``check-power`` read 84.537 mW at full load
(clock network 14.052, flip-flops 46.276, logic 24.212 mW; idle 8.6%, one
partition 19.4%), under section 3's 85.103 mW and over the bound of
83.0 mW. ``check-scan-capture`` passed at both levels (0 of 23,338 bits
differ in the partition and 0 of 112,547 at the top), as did the floorplan,
spare, pilot-loop, update-arrival, reset, memory-enable and gated-share
checks; the cell count was 139,234 against 139,500, and
``measure-view-arcs`` gave the figures of the hand-off notes, section 5.
The run ended ``SIGNOFF STEPS FAILED: check-power``. Its ``make handoff``
wrote 34 files (558.5 MB) with their manifest.
