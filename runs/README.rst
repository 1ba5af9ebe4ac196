.. ===========================================================================
.. README.rst : table of layout and sign-off runs
.. ===========================================================================

=============
Runs
=============

1 Table of runs
===============

Every run of either level is listed below with the last stage it reached.
WNS and hold are at the slow and fast corners, in the flow's own timing
unless the stage says sign-off. Overflow is global routing's, and DRC the
router's count. Area is the standard-cell area without fill and, for the
top, without the partitions and memories. The records beside this file
describe each run that decided something.

=====  =========  ==========================================  ===============  =======  =====  =======  ========  ===  =======  ==========
Level  Run        Change                                      Stage reached    WNS ns   TNS    Hold ns  Overflow  DRC  Area     Record
=====  =========  ==========================================  ===============  =======  =====  =======  ========  ===  =======  ==========
part   synth 8    trial synthesis at eight slots              synthesis        --       --     --       --        --   532,650  first_synthesis
part   synth 6    trial synthesis at six slots                synthesis        --       --     --       --        --   467,816  first_synthesis
part   place 8    first floorplan, 1758.72 x 880.74 um core   placement        +1.208   0      --       0         --   --       first_synthesis
part   place 6    outline from the six-slot synthesis         placement        +1.223   0      --       0         --   735,421  first_synthesis
part   1          tree with a buffer distance                 clock tree       +1.294   0      +0.100   --        --   604,246  dsb_part
part   2          tree without a buffer distance              clock tree       +1.380   0      +0.100   --        --   --       dsb_part
part   3          first routed layout                         detailed route   +1.381   0      +0.077   0         0    623,943  dsb_part
part   4          registered rotation products                detailed route   +1.516   0      +0.050   0         0    611,538  dsb_part
part   5          hold repair on extracted wires              sign-off         +1.511   0      +0.117   0         0    616,257  dsb_part
part   6          coarse clock gates, narrow configuration    sign-off         +1.421   0      +0.112   0         0    616,905  dsb_part
part   7          window asleep while no slot waits or runs   sign-off         +1.518   0      +0.108   0         0    615,073  dsb_part
top    1          macro row about the centre line             global route     +0.793   0      +0.101   32,226    --   439,014  dsb_top
top    2          layer shares 0.25, 0.25 and 0.1             global route     +0.793   0      +0.101   14,914    --   439,014  dsb_top
top    3          routability-driven placement at 0.5         global route     --       --     --       13,590    --   441,527  dsb_top
top    4          channel kept clear                          global route     +0.866   0      +0.100   3,892     --   --       dsb_top
top    5          gain west of the gap, sums east             global route     +0.980   0      +0.100   3,554     --   --       dsb_top
top    6          gain and sums at the spine's ends           global route     +0.896   0      +0.100   2,715     --   --       dsb_top
top    7          sums tables beyond the pin corners          detailed route   +0.587   0      +0.069   0         0    470,694  dsb_top
top    8          reset bypass repaired in capture            detailed route   +0.260   0      --       0         7    --       dsb_top
top    9          two tracks between pins                     GDS              +0.638   0      +0.036   0         0    473,339  dsb_top
top    10         hold margin 0.15 ns                         GDS              +0.518   0      +0.090   0         0    479,094  dsb_top
top    11         test ports' trees at a slew margin          GDS              +0.842   0      +0.103   1         0    --       dsb_top
top    12         their case analysis lifted                  GDS              +0.544   0      +0.088   0         0    --       dsb_top
top    13         partition views from the routed partition   sign-off slack   +0.571   0      +0.039   0         0    478,505  dsb_top
top    14         clock gates, memory hold margin             GDS              +0.806   0      +0.131   3         0    483,191  dsb_top
top    15         repair slew bound of 0.8 ns                 GDS              +0.888   0      +0.127   0         0    --       dsb_top
top    16         capacitance margin of 20%                   GDS              +0.757   0      +0.135   0         0    --       dsb_top
top    17         repair slew bound of 1.0 ns                 GDS              +0.814   0      +0.132   --        0    --       dsb_top
top    18         buffers at the memory outputs               sign-off         +0.798   0      +0.129   0         0    489,877  dsb_top
top    19         top netlist and partition with the window   sign-off         +0.267   0      +0.108   0         0    491,557  dsb_top
top    20         CORDIC region west of the centre            global route     +0.436   0      +0.149   4         --   --       dsb_top
top    21         CORDIC region east of the centre            global route     +0.448   0      +0.143   --        --   --       dsb_top
top    22         pilot selection and CORDIC at the centre    global route     --       --     --       37,435    --   --       dsb_top
top    23         CORDIC region just west of the centre       global route     +0.204   0      +0.137   7         --   --       dsb_top
top    24         CORDIC and products east of the centre      global route     --       --     --       1,234     --   --       dsb_top
top    25         CORDIC region across the centre             global route     --       --     --       1,659     --   --       dsb_top
top    26         setup margin of 0.35 ns in repair           GDS              +0.353   0      +0.104   3         0    --       dsb_top
top    27         delay at the partitions' clock pins         sign-off         +0.579   0      +0.086   3         0    512,122  dsb_top
top    28         release 1.1 netlist on run 27's flow        sign-off slack   -0.015   -.015  +0.081   --        --   --       dsb_top
top    29         a tie cell for every tied pin               sign-off         +0.494   0      +0.096   7         0    534,925  dsb_top
top    control    release 1.2 RTL from scratch                detailed route   +0.554   0      +0.117   --        0    --       dsb_top_eco
top    eco 1      patch, legalization and route only          detailed route   +0.573   0      +0.032   --        0    --       dsb_top_eco
top    eco 2      near-critical nets held as fixed wiring     detailed route   +0.350   0      --       --        24   --       dsb_top_eco
top    eco 3      repair on extracted wires                   sign-off slack   +0.616   0      -0.446   --        0    --       dsb_top_eco
top    eco 4      copies of small clock gates                 sign-off slack   -0.145   -.145  +0.036   --        0    --       dsb_top_eco
top    eco 5      lookup in both pin registers (RTL)          sign-off slack   -7.392   -7.39  --       --        0    --       dsb_top_eco
top    eco 6      lookup in the data's cycle (RTL)            sign-off slack   -0.233   -.342  --       --        0    --       dsb_top_eco
top    eco 7      data values at their source net             detailed route   -6.142   -6.14  -0.050   --        0    --       dsb_top_eco
top    eco 8      new nets at 0.4 ns transition               detailed route   -0.925   -.925  +0.087   --        0    --       dsb_top_eco
top    eco 9      setup uncertainty on patched registers      sign-off slack   +0.732   0      +0.036   --        0    --       dsb_top_eco
top    eco 10     hold repair with the start free             sign-off slack   +0.762   0      +0.100   --        0    --       dsb_top_eco
top    eco 11     database names, own-logic placement          sign-off slack   +0.724   0      +0.080   --        0    --       dsb_top_eco
top    eco 12     buffer after each new clock gate            sign-off slack   +0.749   0      +0.087   --        0    --       dsb_top_eco
top    eco 13     new cells into free space by group          sign-off slack   +0.741   0      +0.102   --        0    --       dsb_top_eco
top    eco 14     own reset and scan-enable buffers           sign-off slack   +0.741   0      +0.095   --        0    --       dsb_top_eco
top    eco 15     new clock branches from strong drivers      sign-off slack   +0.304   0      +0.068   --        0    --       dsb_top_eco
top    eco 16     buf_8 for clock buffers of 3+ loads         sign-off slew    --       --     --       --        0    --       dsb_top_eco
top    eco 17     memory input nets held in the routes        sign-off slew    +0.577   0      +0.102   --        0    --       dsb_top_eco
top    eco 18     closing rounds after the last route         sign-off flat    +0.577   0      +0.102   --        0    --       dsb_top_eco
top    eco 19     new clock branches from drive 4 or more     sign-off flat    +0.688   0      +0.102   --        1    --       dsb_top_eco
top    eco 20     closing rounds route violations, antennas   sign-off flat    +0.690   0      +0.102   --        0    --       dsb_top_eco
part   p9         first slot-context mend, sign-off views     sign-off slack   +0.807   0      +0.091   --        --   --       release-1.3
part   p10        p9, recovery above 0.45 ns                  sign-off slack   +0.774   0      +0.100   --        --   --       release-1.3
part   p11        timing offset held from acceptance          sign-off slack   +0.737   0      +0.092   --        --   --       release-1.3
top    t17        top on p9                                   sign-off slack   +0.530   0      +0.073   --        --   --       release-1.3
top    t18        268 fF design limit in the routed repair    detailed route   -0.023   --     --       --        --   --       release-1.3
top    t19        capacitance margin step after the repair    detailed route   -0.015   --     +0.071   --        --   --       release-1.3
top    t20        views from sign-off's extractor             sign-off slack   +0.547   0      +0.054   --        --   --       release-1.3
top    t21        routed repair on the LEF's cut resistances  sign-off slack   +0.244   0      +0.170   --        --   --       release-1.3
top    t22        hold uncertainty on three units             sign-off slack   +0.537   0      +0.086   --        --   --       release-1.3
top    t23        ... on seven units                          sign-off slack   +0.531   0      +0.100   --        --   --       release-1.3
top    t24        ... on seven units, 0.08 ns                 sign-off slack   +0.541   0      +0.079   --        --   --       release-1.3
top    t25        ... on six units                            sign-off slack   +0.536   0      +0.092   --        --   --       release-1.3
top    t26        t25, recovery above 0.65 ns                 detailed route   +0.683   0      +0.095   --        --   --       release-1.3
top    t27        t25, recovery above 0.55 ns                 detailed route   +0.625   0      +0.092   --        --   --       release-1.3
top    t28        t25 on p11                                  sign-off slack   +0.479   0      +0.072   --        --   --       release-1.3
top    t29        t28, every register's hold uncertainty      sign-off slack   +0.460   0      +0.107   --        --   --       release-1.3
top    t30        t29, clock gates at their registers         sign-off slack   +0.418   0      +0.056   --        --   --       release-1.3
part   p12        clock gates at their registers              sign-off slack   +0.689   0      +0.101   --        --   606,068  release-1.3
top    t31        gates at registers, pins aligned at groute  flat timing      +0.572   0      +0.075   --        --   --       release-1.3
top    t32        t31, hold uncertainty +0.15 ns              flat timing      +0.487   0      +0.101   --        --   --       release-1.3
top    t33        t31, hold uncertainty +0.13 ns              flat timing      +0.530   0      +0.101   --        --   --       release-1.3
top    t34        LEF cuts, +0.05 ns, setup aim 0.45 ns       flat timing      +0.311   0      +0.101   --        --   --       release-1.3
top    t35        LEF cuts, +0.03 ns, setup aim 0.45 ns       flat timing      +0.325   0      +0.101   --        --   --       release-1.3
top    t36        LEF cuts, +0.05 ns, setup aim 0.60 ns       flat timing      +0.454   0      +0.101   --        --   --       release-1.3
top    t37        LEF cuts, +0.03 ns, setup aim 0.70 ns       sign-off slack   +0.645   0      +0.102   --        --   498,110  release-1.3
top    t38        t37, pins held to 268 fF in the repair      sign-off slack   +0.639   0      +0.102   --        --   498,265  release-1.3
top    t39        t38, routed antenna repair at 15% margin    flat timing      +0.639   0      +0.101   --        --   --       release-1.3
part   p13        leaves aim at 270 ps                        sign-off slack   +0.680   0      +0.098   --        --   --       release-1.3
part   p14        leaves aim at 320 ps                        sign-off slack   +0.722   0      +0.090   --        --   --       release-1.3
part   p15        leaves aim at 245 ps                        sign-off slack   +0.802   0      +0.107   --        --   --       release-1.3
part   p16        recovery above 0.35 ns                      detailed route   +0.649   0      --       --        --   --       release-1.3
part   p17        recovery above 0.25 ns                      detailed route   +0.605   0      --       --        --   --       release-1.3
top    t40        tree skew limit 0.25 ns                     flat timing      +0.563   0      +0.095   --        --   --       release-1.3
top    t41        gates left in place, buffer beside each     flat timing      +0.645   0      +0.084   --        --   --       release-1.3
top    t42        partition pins aligned by sg13g2_buf_2      flat timing      +0.559   0      +0.101   --        --   --       release-1.3
top    t43        t42, tree skew limit 0.20 ns                flat timing      +0.517   0      +0.072   --        --   --       release-1.3
part   p18        gates left where placed                     detailed route   --       --     --       --        --   --       release-1.3
top    t44        t42 on p18                                  flat timing      +0.465   0      +0.092   --        --   --       release-1.3
part   p19        spare flip-flops behind a shut gate         detailed route   --       --     --       --        --   --       release-1.3
top    t45        shut spare gates, on p19                    flat timing      +0.617   0      +0.080   --        --   --       release-1.3
part   p20        one spare flip-flop a group                 sign-off slack   +0.773   0      +0.078   --        --   --       release-1.3
top    t46        one spare flip-flop a group, with t42       flat timing      +0.524   0      +0.078   --        --   --       release-1.3
top    t47        one spare flip-flop a group, on p20         flat timing      +0.626   0      +0.078   --        --   --       release-1.3
part   p21        p20, routed repair on the LEF's cuts        sign-off slack   +0.773   0      +0.108   --        --   605,068  release-1.3
top    t48        t47 on p21                                  flat timing      +0.627   0      +0.087   --        --   --       release-1.3
top    t49        t48, memory clocks +0.03 ns hold            sign-off slack   +0.627   0      +0.096   --        --   510,694  release-1.3
=====  =========  ==========================================  ===============  =======  =====  =======  ========  ===  =======  ==========
