Placement trials for release 1.6
================================

Release 1.5's top drew 17.637 pJ a cycle of its own logic against the goal of
17.0, its global route left 1 track over the adjusted capacity, and its output
FIFO and output stage stood in the north, 192 um from the ``m_axis`` pins. The
data-flow map of that layout (``runs/top-data-flow.rst``) gave the units'
places and exchanges. The trials below placed groups of the top's registers
from a placement table and changed how the top's flow places, buffers and
routes, from its floorplan on, with the RTL, constraints, tile and pins of
release 1.5. Each trial is a build of its own, run with the flow of the main
line at that point and the change that the list gives, at 4 threads.

Every trial was judged with ``make trial-figures`` on its final layout: the
groups outside their areas (``make unit-placement`` with the trial's own table,
or the release table for trials without one), the data repeaters and the
switched capacitance of the followed trees, clock buffers, the flow's power at
TT on release 1.5's workload activity, the flow's own worst setup and hold
after the clock tree and at the end, the tile pins against their budgets on
both sides, and the global route's tracks over the adjusted capacity after the
first route and after the repair. On release 1.5's final layout the flow's
power gives 19.744 mW of own logic where the sign-off gives 19.403 mW, so the
table scales each class by its ratio (``runs/reports/trial_calibration_1.5.tsv``)
and multiplies by the 0.909 ns period. Every trial but t6 ended with 0 router
markers.

Before the trials, the plan expected the gain to come from the output's wires.
The map gives the output stage 29 bits a cycle to the pins over 192 um, which
at about 0.06 fJ for each bit and um of wire and repeater input is about
0.35 pJ a cycle, and the FIFO's drain 29.7 bits a cycle to the output stage,
which moves with it. Registers, clock gates and other logic were expected to
stay within 0.1 mW, and the clock network to change with where the fixed
registers stand. The followed trees give the switched capacitance of those
wires in fF a cycle.

What each trial changed:

- t0. Release 1.5's flow with the tile pins' minimum delays held at FF and
  the check of the abutted tiles' hops after the clock tree. No placement
  table. This is the reference for the rest.
- t1. The output FIFO (x 126-156, y 200-268) and the output stage (x 156-169,
  y 222-268) fenced through every stage, cells added later joining the area
  they land in while it has room.
- t2. As t1, with the areas of the release table, and the northern line
  buffers' write queues fenced in their SRAM groups' channels. The queues'
  patterns matched none of the database's escaped names, so their areas stood
  empty and kept every cell out.
- t3. As t2, with setup repair spending the slack beyond the target on area
  and power.
- t4. The fences hold the first global placement only, and the grouped
  registers stay fixed in their areas after it. Output FIFO, output stage and
  the northern write queues.
- t5. As t4, with the output FIFO and the output stage alone.
- t6. As t5, with the input stage by the west pins, the normalizer beside it
  and the four line buffers' pair words around the normalizer. Detailed routing
  left 3 shorts, and the final extraction stopped on them.
- t7. As t6, with the hop from T3 to T4 on M4 and M5 before any repair. It
  took 1,170 s and ended 87 tracks over (its figures below are the flow's own,
  since its build was removed when the disk filled).
- t8. As t5, with the fenced first placement at a density of 0.5.
- t9. As t5, with the spending of slack.
- t10. As t6's areas, at a density of 0.5.
- t11. No table, first placement at 0.5, the control for t8.
- t12. As t8, with the northern write queues fenced again.
- t13. As t8, with another draw of the first placement (its seed only), for the
  spread between like trials.
- t14 and t15. As t8, with the timing-driven pass, and then also the first
  placement, routability-driven. Both gave t8's layout exactly.
- t16. As t8, with the hop's nets kept from repair and no buffer on them.
- t17. As t8, with one ``BUFx6f`` below T3 and one below T4 on each hop wire,
  each below its own pin, fixed, and the hop's nets kept from repair.
- t18. As t17, with the stacks from the rails to M7 kept to two columns of cuts.
- t19. As t18, with the spending of slack.
- t21. As t18, with another draw of the first placement.
- t22. t19's flow as committed, the spending of slack through a settings file.
- t23. As t22, with a ``BUFx12f`` and a ``BUFx4`` on each hop wire and the wire
  between them on M4 to M7.
- t24. As t23, with the hop's buffers at the spine's ends of the rows below
  the two tiles.
- t25. As t24, with the wire between the hop's buffers on M4 and M5.
- t26. As t25, with the ports' minimum delays held 15 ps earlier.
- t27. As t26, with a full global route after the repair.
- t28. As t27, with the fenced first placement at a density of 0.45. This is
  the release flow.
- t29. As t27, with a larger FIFO area (x 112-155, y 190-256).

The figures of each trial:

=====  =======  ======  ======  ======  =====  ====  ========  ======  =====  =============  =============  ===============  ========
Trial  Outside  Reps    Rep mW  m_axis  north  hop   Clk bufs  Own mW  pJ     WNS tree/end   Hold tree/end  Tile pins SS/FF  Overflow
=====  =======  ======  ======  ======  =====  ====  ========  ======  =====  =============  =============  ===============  ========
t0     2 of 2   29,607  7.97    1188    1297   1246  935       19.38   17.62  +5.7 / +31.9   +6.3 / +7.3    +59.3 / +20.0    7 / 6
t1     0 of 2   35,440  9.84    566     908    1299  1,092     21.05   19.14  +1.0 / +28.9   +5.8 / +6.8    +63.8 / +21.1    13 / 10
t2     2 of 4   30,972  9.12    574     1804   1222  1,322     21.09   19.17  +2.7 / +17.5   +5.9 / +6.3    +51.9 / +22.2    13 / 13
t3     2 of 4   29,267  9.03    487     1440   1210  1,345     20.48   18.61  +1.6 / +12.2   +6.0 / +7.2    +53.5 / +26.4    36 / 19
t4     0 of 4   29,994  7.91    459     962    1174  1,287     19.13   17.39  +5.9 / +25.5   +3.0 / +7.4    +64.7 / +20.0    19 / 18
t5     0 of 2   26,252  7.49    480     813    1019  1,352     18.99   17.26  +11.4 / +32.4  +6.3 / +10.9   +66.5 / +22.6    32 / 31
t6     --       --      --      --      --     --    --        --      --     --             --             --               --
t7     --       --      --      --      --     --    --        --      --     --             --             --               --
t8     0 of 2   25,572  7.30    462     543    1061  1,099     18.45   16.77  +8.1 / +24.4   +6.1 / +7.5    +67.8 / +19.9    10 / 13
t9     0 of 2   26,578  7.41    483     659    1163  1,083     18.88   17.17  +11.1 / +20.8  +6.2 / +11.2   +49.2 / +10.7    15 / 6
t10    0 of 8   29,821  8.07    417     971    1229  1,272     19.52   17.74  -1.1 / +34.5   +5.3 / +7.4    +60.2 / +8.2     34 / 29
t11    2 of 2   26,648  7.61    1025    1144   1039  1,129     18.82   17.10  +13.4 / +41.3  +5.9 / +7.4    +73.0 / +21.3    10 / 17
t12    0 of 4   26,205  7.11    478     625    1026  1,054     18.70   17.00  +0.9 / +13.9   +6.3 / +10.8   +69.4 / +28.6    20 / 15
t13    0 of 2   30,975  7.75    498     611    1169  1,219     19.03   17.30  +18.5 / +17.4  +5.3 / +7.6    +59.8 / +17.9    5 / 0
t16    0 of 2   25,351  6.90    229     534    1019  1,201     18.15   16.50  +4.7 / +55.8   +6.6 / +6.2    +98.6 / +20.6    8 / 10
t17    0 of 2   27,123  7.68    442     586    1154  1,018     18.97   17.24  +9.4 / +45.8   +6.1 / +10.9   +83.4 / +11.7    15 / 13
t18    0 of 2   26,351  7.53    416     652    1167  1,262     18.80   17.09  +18.4 / +44.4  +6.3 / +6.9    +90.8 / +11.7    0 / 0
t19    0 of 2   24,237  7.34    472     576    1162  1,186     18.60   16.90  +2.8 / +14.7   +6.5 / +7.2    +58.8 / +21.0    4 / 0
t21    0 of 2   27,176  7.41    385     627    1146  1,016     18.61   16.92  +13.5 / +63.6  +6.0 / +8.5    +98.5 / +12.7    0 / 0
t22    0 of 2   26,640  7.33    435     668    1180  1,205     18.55   16.87  +9.8 / +4.2    +6.9 / +8.3    +68.9 / +20.8    0 / 0
t23    0 of 2   29,873  7.76    382     631    1237  1,204     18.92   17.20  +1.3 / +12.6   +6.1 / +6.2    +55.0 / +24.4    0 / 0
t24    0 of 2   27,794  7.73    479     584    1227  1,170     18.87   17.16  +4.3 / +12.2   +6.2 / +6.5    +56.6 / +28.4    2 / 1
t25    0 of 2   24,472  7.46    480     670    1306  1,166     18.63   16.94  +3.6 / +8.3    +6.0 / +7.6    +63.7 / +28.8    2 / 2
t26    0 of 2   24,643  7.58    269     679    1295  1,166     18.91   17.19  +13.1 / +9.9   +6.0 / +7.6    +55.6 / +28.0    1 / 3
t27    0 of 2   24,643  7.54    271     679    1305  1,166     18.86   17.14  +13.1 / +10.5  +6.0 / +7.5    +59.7 / +27.1    1 / 1
t28    0 of 2   26,752  7.63    303     605    1329  1,078     18.74   17.04  +7.5 / +2.7    +5.9 / +7.8    +64.4 / +14.0    0 / 0
t29    0 of 2   26,942  7.94    485     617    1314  1,106     19.19   17.44  +3.0 / +15.2   +5.7 / +7.3    +57.1 / +8.5     0 / 3
=====  =======  ======  ======  ======  =====  ====  ========  ======  =====  =============  =============  ===============  ========

The columns: groups outside their areas (of the groups in the trial's table),
data repeaters and their power, the switched capacitance in fF a cycle of the
output stage's wires to ``m_axis_tdata``, of the top's logic into the northern
SRAMs and of the hop from T3 to T4, clock buffers, the own logic's calibrated
power and energy a cycle, the flow's worst setup and hold after the clock tree
and at the end (ps), the smallest margin of a tile pin against its budget at
SS and at FF (ps), and the tracks over after the first global route and after
the repair. t6 and t7 have no row of figures: t6's detailed routing left 3
shorts and the final extraction stopped on them, and t7, whose flow report gave
19.89 mW before calibration and 58 and 87 tracks over, had its build removed
when the disk filled before its figures were taken. The followed trees of
release 1.5 on the same scale: ``m_axis_tdata`` 1,318 fF, into the northern
SRAMs 1,276 fF and the hop 1,239 fF a cycle (``make trial-figures`` on a copy
of run ``clean-j``).

The data repeaters by kind (cells and mW at TT before calibration: timing
repair's ``rebuffer``, the slew repair's ``load_slew``, ``hold``,
``max_length`` and synthesis's own), the registers' mean clock insertion delay
at SS (ps) and the router markers:

=====  ===========  ==========  ==========  ===========  ==========  =========  =======
Trial  Timing bufs  Slew bufs   Hold bufs   Length bufs  Synthesis   Insertion  Markers
=====  ===========  ==========  ==========  ===========  ==========  =========  =======
t0     12278 3.850  4310 2.431  4978 0.493  875 0.244    6808 0.840  342.1      0
t1     15441 4.539  6706 3.711  4968 0.587  1093 0.322   6937 0.614  357.0      0
t2     13716 4.755  5025 2.928  4506 0.402  598 0.193    6900 0.788  364.9      0
t3     12526 4.400  5753 3.261  3296 0.404  535 0.146    6857 0.748  351.0      0
t4     11221 4.123  3194 1.988  7814 0.765  652 0.177    6912 0.808  344.4      0
t5     11124 4.002  2706 1.788  4796 0.565  540 0.132    6852 0.961  354.0      0
t8     9979 3.608   3165 2.047  4752 0.354  644 0.221    6918 1.060  375.7      0
t9     11824 4.088  3414 2.034  3749 0.274  496 0.127    6839 0.845  354.1      0
t10    10973 3.896  3952 2.227  7037 0.735  711 0.238    6893 0.927  376.9      0
t11    10023 3.153  5388 3.110  3051 0.187  948 0.243    6894 0.803  358.6      0
t12    9757 3.446   3490 2.041  5251 0.444  645 0.184    6935 0.968  361.4      0
t13    10502 3.642  4288 2.371  8320 0.615  854 0.273    6824 0.812  382.4      0
t16    10169 3.344  3516 2.115  3851 0.241  756 0.291    6910 0.891  359.7      0
t17    10073 3.509  3500 2.216  5243 0.425  765 0.271    6938 0.887  350.2      0
t18    9840 3.505   3158 1.986  5054 0.464  634 0.216    6874 0.967  362.1      0
t19    10224 3.460  3490 2.135  2402 0.297  643 0.220    6885 0.846  375.7      0
t21    10555 3.565  3358 1.941  4995 0.375  765 0.270    6846 0.869  349.7      0
t22    10829 3.627  3689 2.039  3963 0.291  717 0.226    6887 0.767  361.5      0
t23    11165 3.362  5099 2.711  5379 0.327  747 0.239    6952 0.721  367.7      0
t24    10971 3.586  4272 2.376  4282 0.321  824 0.234    6804 0.820  350.0      0
t25    10345 3.694  3403 2.041  2545 0.198  643 0.229    6872 0.890  356.6      0
t26    10330 3.735  3236 2.092  2905 0.222  641 0.227    6866 0.902  356.2      0
t27    10330 3.710  3236 2.073  2905 0.222  641 0.227    6866 0.900  356.4      0
t28    9524 2.946   4909 2.803  3884 0.418  1012 0.314   6891 0.746  328.1      0
t29    10436 3.226  5318 2.970  2911 0.301  827 0.246    6875 0.795  383.8      0
=====  ===========  ==========  ==========  ===========  ==========  =========  =======

Some trials were also run through parts of the sign-off (``--only``):

=====  =========================================  ==================================================
Trial  Checks                                     Result
=====  =========================================  ==================================================
t18    grid, routing, ir, drc, power, goals,      electrical fails on 21 hop pins at SS (437 ps
       slack, electrical                          against 320), energy 17.141 pJ; the rest pass,
                                                  drop 1.35% on VDD
t23    electrical, slack                          13 hop pins over (400 ps), hold -0.9 ps at
                                                  ``s_axis_tdata[41]``
t24    electrical, slack                          electrical passes, hold -0.6 ps at
                                                  ``m_axis_tready``
t25    electrical, slack                          pass, setup +18.0 ps, hold +0.7 ps
t27    electrical, slack                          pass, setup +17.8 ps, hold +7.6 ps
t28    electrical, slack                          pass, setup +10.8 ps, hold +7.3 ps
=====  =========================================  ==================================================

What the trials show:

- Placing the output at its pins works on the trees it was meant for. The
  output's switched capacitance fell from 1,188 fF a cycle (t0) to between 229
  and 574 fF in every trial with the FIFO and output stage at the pins. The top
  logic into the northern SRAMs fell from 1,297 fF to between 534 and 971 fF
  from t4 on, because the northern write queues took the channels that the
  FIFO left (in t2 and t3 the empty areas there raised it to 1,804 and
  1,440 fF).
- Fences kept to the end cost more than they gain. With the same two groups,
  t1 drew 1.67 mW more than t0, its broadcast and read data taking about
  440 um2 more repeaters around the FIFO's area, while t5, whose fences held
  the first placement only, drew 0.39 mW less than t0.
- The other groups tried did not pay. Pair words beside the normalizer and the
  input stage at the pins (t10) drew 1.07 mW more than t8 and overflowed by 29
  tracks, and t6 did not route clean. The northern write queues fenced in
  their channels (t4, t12) gave 0.14 and 0.25 mW more than t5 and t8.
- Like trials spread by about 0.6 mW: t8 and t13 differ only in the first
  placement's draw and are 0.58 mW apart, t18 and t21 0.19 mW. No total was
  taken alone: t8's 16.77 pJ came with 13 tracks over and was not repeated by
  t13.
- The hop left the southern SRAMs' M6 only once its wire was kept to M4 and M5
  (t25 on), and its switched capacitance rose from 1,146 to 1,237 fF a cycle
  before to 1,295 to 1,329 fF, since the strip is the longer way. Unbuffered (t16), the wires broke
  the slew limit by 302 ps.
- The narrower supply stacks (t18) took the overflow from 13 tracks to 0. From
  t24 on single gcells came back, in the FIFO's area under an M7 strap and at
  the west tiles' pin edges. The full route after the repair (t27) and the
  fenced first placement at 0.45 (t28) ended with 0.
- Spending the slack beyond the target saved 0.1 to 0.6 mW in each pair (t3
  against t2, t9 against t5, t19 against t18).
- Holding the tile pins' minimum delays cost nothing that t0 shows against
  release 1.5 (19.38 against 19.40 mW calibrated), and every trial passed both
  sides of the tile-pin budgets.

t28 is the release flow. Its calibrated energy, 17.04 pJ a cycle, is within the
spread of the goal, so the release run decides it. The layouts and trial
builds are not kept. Each trial's figures are in its build's
``checks/trial/figures.txt``, made by ``make trial-figures``.

Taking the figures
------------------

``make trial-figures TRIAL_BUILD=<folder> TRIAL_NAME=<name>`` measures a layout
trial of the top that was built in another folder, at ``TRIAL_STAGE``
(``8_final`` unless given), and writes only under that folder's
``checks/trial``. It prints one block of figures and appends them as a row of
``figures.tsv``: the data repeaters by kind and the trees that the trials
follow with their switched capacitance, the clock buffers and insertion delay,
the own-logic power and energy, the worst setup and hold slack after the clock
tree and at the stage, the worst tile pin on each side, the route's overflow
and markers, and the groups outside their placement areas. A figure that can't
be read prints as not available and fails the target, and so does a stage
database that is older than the one it starts from, since it was left from
another run. Power is the flow's own at TT on the sign-off's workload, scaled
by class to the sign-off by ``runs/reports/trial_calibration_1.5.tsv``
(``make trial-calibration``), where the flow reads the own logic 1.7% and the
data repeaters 2.7% higher than the sign-off on release 1.5's layout. Each call
takes about two minutes at four threads.
