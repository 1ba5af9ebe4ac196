.. ===========================================================================
.. dsb_part.rst : partition layout runs and their findings
.. ===========================================================================

=========================
dsb_part layout runs
=========================

1 Record
========

Each run below decided a setting of the partition's layout flow. The
figures are those of the last stage reached, at the slow corner for setup
and the fast corner for hold, with the 5% derates and the clock
uncertainty of the SDC. Slack is the flow's own, on estimated wires up to
global route and on extracted wires after detailed route. Cell area counts
standard cells without fill and without the two memories (159,440 um2).

===  ==========  =======  ========  =========  ========  ===  =========  ===========
Run  Stage       WNS ns   TNS ns    Hold ns    Overflow  DRC  Cell um2   Utilization
===  ==========  =======  ========  =========  ========  ===  =========  ===========
1    cts         +1.294   0.000     +0.100     --        --   604,246    56%
2    cts         +1.380   0.000     +0.100     --        --   --         --
3    route       +1.381   0.000     +0.077     0         0    623,943    58%
4    route       +1.516   0.000     +0.050     0         0    611,538    57%
5    route       +1.515   0.000     +0.115     0         0    616,257    57%
6    route       +1.448   0.000     +0.128     0         0    616,905    57%
7    route       +1.533   0.000     +0.126     0         0    615,073    57%
===  ==========  =======  ========  =========  ========  ===  =========  ===========

2 Runs
======

2.1 Run 1: buffer distance and repaired port nets
--------------------------------------------------

The clock tree was built with a cluster size of 8 and a buffer distance of
151 um, the least the tree builder takes. It came out 28 levels deep, with
a latency of 2.05 to 2.21 ns and a skew of 160 ps. The reset and the scan
enable, stripped of the buffer chains that placement had left, were
buffered again by repair_design, which gave chains of 14 and 18 levels.

2.2 Run 2: tree without a buffer distance
-----------------------------------------

Without the buffer distance the tree has 8 levels, a latency of 1.55 to
1.70 ns and a skew of 149 ps. The tree builder, given the reset and scan
enable nets, made balanced trees of 8 levels, but timing repair then
restrung them into 19 and 21 levels. The two trees are now kept out of
later repairs (dont_touch), and stay at 8 levels up to the routed layout.

2.3 Run 3: first routed layout
------------------------------

Global route with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4 and Metal5 ended without overflow after four extra rounds, and 93
antenna diodes were added. Detailed route was clean after three rounds and
took 5 s. Sign-off read a setup slack of +1.402 ns and a hold slack of
+0.080 ns, 0.05% of IR drop, and passed drc, lvs, antenna and routing. The
netlist was older than the RTL, so the comparison with the RTL failed.

2.4 Run 4: resynthesized RTL
----------------------------

The RTL with the registered rotation products met setup by 1.516 ns. Hold
into the memories' data pins fell from +0.082 ns at global route to
+0.050 ns after extraction, and to +0.036 ns at sign-off, where the fast
corner takes 12% less capacitance.

2.5 Run 5: hold repair on extracted wires
-----------------------------------------

A hold repair with a margin of 0.1 ns on the extracted wires, followed by a
reroute of the 721 nets it touched, added 645 hold buffers and no router
violation. Sign-off then read +1.511 ns of setup slack and +0.117 ns of
hold slack in all three modes, a clock skew of 101 ps at a mean latency of
1.61 ns, and 0.046% of IR drop. Every layout, timing and deck check passed.

2.6 Run 6: coarse clock gates
-----------------------------

The RTL with coarse clock gates in front of the slot contexts, lanes,
snapshot control, correlators and queues, and with the narrowed
configuration bus, went through the same flow unchanged. The tree came out
with a latency of 1.72 to 1.86 ns and a skew of 143 ps. Sign-off read
+1.421 ns of setup slack and +0.112 ns of hold slack, a clock skew of
106 ps at a mean latency of 1.80 ns, and 0.051% of IR drop, and passed
every check.

2.7 Run 7: sleeping window
--------------------------

The RTL in which the window and its sample register stop while no slot
waits or runs (commit ``ad1d3ed``) went through the same flow unchanged.
Synthesis gave 23,805 cells. Sign-off read +1.518 ns of setup slack and
+0.108 ns of hold slack, 10.95 mW in its own power workload against 12.05
before, and passed every check (SIGNOFF PASS, figures recorded in the same
run). The mutant check kept five survivors, the same four of all kinds and
one of control as in run 6.

3 Run times
===========

The stages of run 6 took the times below on eight cores, counted over their
tool commands. A whole rebuild, from synthesis to the three timing views,
takes about 70 s.

==============  ==========
Stage           Time
==============  ==========
place           5 s
cts             25 s
grt             3 s
route           7 s
gds             10 s
==============  ==========

A whole sign-off run took 36 minutes, as long as its design-rule check
alone (2,182 s).
