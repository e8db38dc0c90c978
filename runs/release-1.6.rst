Release 1.6: the top's output placed at its pins, the budgets held on both sides
================================================================================

Release 1.6 keeps the grade, RTL, function, outlines, top pins, tile layout and
targets of release 1.5, and lays the top out again from its floorplan. A
placement table gives the output FIFO and the output stage their areas on the
hub's east side, level with the ``m_axis`` pins, and ``make unit-placement``
checks them. The reference chain's hop from T3 to T4 runs along the south
strip between two fixed buffers, the supply stacks to M7 keep to two columns
of cuts, and the repaired placement is routed globally once more in full. The
top's flow holds the tile pins' minimum delays at FF and its own ports' minimum
delays 15 ps earlier, and the clock-tree stage checks the abutted tiles' chain
hops. ``make tile-pin-budgets`` judges hold at FF beside setup at SS, and
``make signoff`` goes on past a failed level to run the own checks. The
data-flow map of release 1.5 (``runs/top-data-flow.rst``) and the trials that
decided these changes (``runs/placement-trials-1.6.rst``) come first. The
tile's layout is release 1.5's, bit for bit.

It is commit ``a3bb988``. From a fresh clone of commit ``d76f750`` (the same
tree without the recorded figures) with an empty ``build/`` (a new folder
under ``/var/cache``, linked) and an empty home folder, one ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` (run ``clean-n``) built both levels from RTL
to GDS, ran the sign-off at each level and the project's own checks, and wrote
the run's figures to ``runs/signoff.csv``, which ``a3bb988`` commits on its
own. It took 2,216 s on 15 cores. ``make handoff`` then gathered the views from
the same build. A second clean build of ``a3bb988`` ran the release bars (run
``clean-o``, below).

Two earlier runs of the same tree, ``clean-l`` (record) and ``clean-m``
(release bars), ran on commits that a machine replacement lost before they were
published, so they are not in ``runs/runs.csv``. Run ``clean-n`` wrote a
``runs/signoff.csv`` equal to ``clean-l``'s, byte for byte, and the top's GDS
has the same checksum as ``clean-l``'s; the stage rows differ only in their
times.

Verdicts
--------

::

    SIGNOFF PASS sad_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mitosis_hdr (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  goals        3 of 4 items passed, 0 s
            fail own_logic_energy_pj: 17.337 (at most 17) [open: ...]

The top's one open item is still its own-logic energy, now 17.337 pJ a cycle
(19.07 mW at 1.1 GHz) against the goal of 17.0 and 17.637 pJ in release 1.5,
listed in ``tb/pending``. Every other item of both levels passes. The lines are
in ``runs/reports/sad_tile_signoff_1.6.txt`` and
``runs/reports/mitosis_hdr_signoff_1.6.txt``.

All 20 own checks passed (``runs/reports/own_checks_1.6.txt``), the two that
join them in this release among them: ``unit-placement`` (both groups' 2,498
registers inside their areas) and ``tile-chain-access``. ``route-overflow``
passes for the first time at the top: its first global route and the route
after the repair end with no track over the adjusted capacity, and the tile's
with 1 and 0. ``tile-pin-budgets`` passes on both sides.

Release bars
------------

A second fresh clone of ``a3bb988``, with its own empty ``build/`` and home
folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` (run
``clean-o``), so that the sign-off's ``record`` check compared an independent
rebuild with the committed figures::

    SIGNOFF PASS sad_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mitosis_hdr (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
    FAIL  goals        3 of 4 items passed, 0 s
            fail own_logic_energy_pj: 17.337 (at most 17) [open: ...]
    PASS  record       17 of 17 items passed, 0 s
    signoff: tile sign-off and top layout exit 0, top sign-off exit 2, own checks exit 0

The tile passes the release bars, its record 16 of 16. The top fails them on
its energy goal alone, since a release allows no open item, and every other
check passes, the record among them: each of the 17 recorded figures of the
top came out equal to the committed value. ``make signoff`` now goes on past the
failed level, and all 20 own checks passed on this build too, then the target
exited non-zero for the top. The layout stages' own reports of both levels
came out as in ``clean-n`` (``scripts/stage_rows.py`` gives the same rows but for
the stage times). The tile's sign-off took 429 s, the top's 1,440 s, and the
whole run 2,360 s. The lines are in
``runs/reports/release_bars_1.6.txt``.

Before and after
----------------

Release 1.5 is run ``clean-j``, release 1.6 run ``clean-n``, both at 909 ps.
Slacks are the sign-off's, in ps unless marked.

=================================================  ======================  ======================
Figure                                             Release 1.5             Release 1.6
=================================================  ======================  ======================
Tile setup ``func`` at SS / TT / FF                +15.3 / +91.0 / +129.0  +15.3 / +91.0 / +129.0
Tile hold ``func`` at FF (SS)                      +7.7 (+29.7)            +7.7 (+29.7)
Top setup ``func`` at SS / TT / FF                 +37.4 / +142.1 /        +10.8 / +155.1 /
                                                   +181.2                  +204.4
Top hold ``func`` at FF (SS)                       +4.0 (+23.8)            +7.3 (+21.8)
Top ``shift`` setup at SS, hold at FF              +3.55 ns, +4.0          +3.52 ns, +7.3
Top cells, synthesized / placed                    46,837 / 72,399         46,837 / 70,104
Utilization, tile / top                            67% / 75%               67% / 75%
SLVT share, tile / top                             24.4% / 5.5%            24.4% / 4.9%
Top wire length                                    1.217 m                 1.138 m
Top wire capacitance                               226.3 pF                204.8 pF
Global route, first / left by repair, tile         1 / 0 tracks            1 / 0 tracks
Global route, first / left by repair, top          8 / 1 tracks            0 / 0 tracks
Router markers at the final stage, tile / top      0 / 0                   0 / 0
Sign-off DRC violations (stock markers), top       0 (461,141)             0 (301,118)
Tile power, workload at TT                         4.856 mW, 4.414 pJ      4.856 mW, 4.414 pJ
Top's own logic                                    19.403 mW, 17.637 pJ    19.073 mW, 17.337 pJ
Whole engine                                       143.6 mW                143.2 mW
Static IR drop, worst rail, tile / top             0.63% / 1.18%           0.63% / 0.91%
Clock skew at the registers, SS, top               54.7                    78.0
Clock insertion, register mean, SS, top            343.9                   328.1
Registers' clock slew at TT, top                   52.2                    51.7
Clock buffers, top                                 935                     1,078
Longest scan chain                                 843 flops               843 flops
Lockup latches, top                                75                      65
Tile pins, worst outside time at SS (budget 600)   542.7 (T3)              535.6 (T4)
Tile pins, worst hold margin at FF                 -7.4 (T2), 12 early     +14.0 (T2), none early
Flat broadcast into the tiles, setup SS / hold FF  +161.3 / +54.5          +145.4 / +65.3
Flat L2 into the tiles' L3, setup SS / hold FF     +280.7 / +127.2         +307.7 / +87.9
Change of ``scan_en`` at the SRAM gates, setup SS  +4,353 / +368           +4,655 / +390
/ hold FF
Spares, top / tile, farthest from an SRAM gate     786 / 192, 32.5 um      786 / 192, 27.4 um
=================================================  ======================  ======================

The top's setup at SS fell from +37.4 to +10.8 ps. Its worst paths are still the
normalizer's (``beat_gain`` into ``partial_low``), which the fixed FIFO's area
beside the hub's middle leaves less room. Hold at FF rose to +7.3 ps, with the
ports held 15 ps earlier in the flow, and its worst paths are now inside the
write queues and the FIFO. The five worst setup and hold paths of each level in
both releases are in ``runs/reports/paths_1.6.txt``. The clock skew grew by
23 ps, since the FIFO's fixed registers and the hub's other units reach further
apart, and the sign-off's ``clocks`` check still passes. The tile's figures are
release 1.5's, since its layout is.

Tile pins
---------

``runs/reports/tile_pin_budgets_1.6.txt`` gives each tile's worst pin on both
sides. At SS the times outside the tile stay under the 600 ps budget by 64.4 ps
at least, and at FF no input arrives, and no output is needed, earlier than the
tile's minimum delays allow, with 14.0 ps at least. Release 1.5 failed that
side on 12 result pins of T2, by up to 7.4 ps. The hops between abutted tiles
hold with 14.0 ps at least (T2 to T3), their clocks within 21.4 ps of each
other at FF, and the clock-tree stage added no delay buffer (its own estimate
gave the six hops 24.3 to 49.6 ps). The hold side was seen to fail on purpose
once: on release 1.5's layout with a copy of the constraints whose minimum
input delay was 50 ps, it found 417 tile inputs early, the worst
``u_tile_0/ref_in_row[91]`` at 12.3 ps against 50.0.

====  ====================  =======  =====================  =======  ===================  ======  =====================  ======
Tile  Worst input, SS       Outside  Worst output, SS       Outside  Worst input, FF      Margin  Worst output, FF       Margin
====  ====================  =======  =====================  =======  ===================  ======  =====================  ======
T0    ``win_row[279]``      508.0    ``result_valid``       516.6    ``ref_in_row[69]``   30.4    ``ref_out_row[183]``   37.3
T1    ``win_row[260]``      456.2    ``result_valid``       497.3    ``ref_in_row[19]``   32.5    ``ref_out_row[183]``   52.5
T2    ``win_row[56]``       480.2    ``result_valid``       520.6    ``ref_in_row[19]``   54.6    ``ref_out_row[183]``   14.0
T3    ``win_row[0]``        495.4    ``result_sad[16]``     505.8    ``ref_in_row[19]``   18.3    ``result_sad[3]``      76.5
T4    ``ref_in_row[73]``    503.6    ``result_offset[1]``   535.6    ``win_row[79]``      38.8    ``ref_out_row[183]``   27.9
T5    ``win_row[279]``      430.7    ``result_valid``       513.8    ``ref_in_row[19]``   29.7    ``ref_out_row[183]``   46.7
T6    ``win_row[2]``        485.3    ``result_valid``       468.7    ``ref_in_row[19]``   44.1    ``ref_out_row[183]``   21.5
T7    ``win_row[2]``        494.3    ``result_sad[16]``     504.8    ``ref_in_row[19]``   20.7    ``result_valid``       110.9
====  ====================  =======  =====================  =======  ===================  ======  =====================  ======

Placement
---------

The output FIFO's 2,398 registers stand at (136.6, 224.9) and the output
stage's 100 at (159.3, 238.7), all inside their areas
(``runs/reports/unit_placement_1.6.txt``), where release 1.5 had them at
(122.8, 365.6) and (137.2, 359.3). Run on release 1.5's final DEF with the
same table, the check fails both groups: all 2,398 FIFO registers and all 100
output-stage registers stand outside, the farthest 155.9 and 156.3 um away.
The check also lists the 16,372 registers of
no group by unit, and each unit's logic and repeaters, which it reports and
does not judge. The README's picture shows the two areas in red.

Repeaters and power
-------------------

The sign-off's power by class (``runs/reports/power_1.6_mitosis_hdr.txt``):

===================  ===================  ===================
Class (cells, mW)    Release 1.5          Release 1.6
===================  ===================  ===================
Data repeaters       30,934  7.777        28,362  7.760
Registers            18,805  5.613        18,805  5.593
Clock buffers           935  3.416         1,078  2.945
Other combinational  21,270  2.258        21,414  2.389
Clock gates             302  0.324           302  0.364
Latches                  75  0.015            65  0.022
Own logic                    19.403               19.073
===================  ===================  ===================

The trees that the placement aimed at gave up most of their switched
capacitance (``make trial-figures`` on each release's build with its own
workload activity, ``runs/reports/trial_figures_1.6.txt``): the output stage's
wires to ``m_axis_tdata`` from 1,318 to 622 fF a cycle and their repeaters from
0.389 to 0.209 mW, the top's logic into the northern SRAMs from 1,276 to
555 fF and from 0.400 to 0.152 mW, the input side into the read capture from
2,596 to 2,031 fF, and the southern pair words from 310 and 355 to 259 and
251 fF. The hop from T3 to T4 rose from 1,239 to 1,329 fF and from 0.301 to
0.380 mW, since the strip is the longer way. The clock network drew 0.47 mW
less, with more buffers but 9.5% less wire capacitance on the top. The data
repeaters as a whole did not fall: slew buffers rose from 4,386 cells and
2.40 mW to 4,909 and 2.80 mW, timing buffers fell from 12,139 and 3.90 mW to
9,524 and 3.12 mW, and hold buffers rose from 0.44 to 0.56 mW with the ports'
and tile pins' minimum delays (flow's figures at TT). The energy fell by
0.300 pJ a cycle, and the goal is 0.337 pJ away.

In the trials the flow's power took release 1.5's workload activity, and on
this layout that gives 19.072 mW where the release's own activity gives
19.374 mW in the same report. The trials' calibrated figures were therefore
about 0.3 mW low for this netlist, and the release run's 17.337 pJ is above the
17.04 pJ that the trial of the same flow (t28) gave.

Route
-----

Both global routes end with no track over the adjusted capacity, at the
release 1.5 reserves. At the top the narrower supply stacks freed the M3 tracks
below the M7 straps, the hop's wire no longer crosses the southern SRAMs on M6,
and the full route after the repair removed the single gcells that the
incremental route left. Detailed routing leaves 0 router markers at both
levels.

Hand-off
--------

``make handoff`` on the release build gathered 16 views with SDCs at 909 ps in
``func``. The new one is ``sad_tile_reference_ff.tcl``, the latency at FF of
the register from which the tile's budgets count, which the top's flow now
reads for the minimum delays. The tile's views have release 1.5's checksums,
and the hand-off SDC check passed 40 of 40 figures. Their checksums:

=========================  ================================================================
View                       SHA-256
=========================  ================================================================
mitosis_hdr.gds            493a80b61c527e48cdf6dae0a5f655f498ad536ca7a3f638367c55f0a6cf7407
mitosis_hdr.spef           6c6694706b164e9e969f80222250874b4fae84845f2b217be635033dff2b889c
mitosis_hdr.v              07fe5de3aa45d397c5c47f9bac08df66dfd3451af0decc8e348c69437c80838f
mitosis_hdr_func.sdc       f881020df26b54b5aa3002a95c98dfbf7a7483fdbb9ab8aa9e8c0e34f2939b7b
mitosis_hdr_shift.sdc      7d1cb13a52ffce61ef6083deed63f1fe526a000db80327e203e6410598be15bc
sad_tile.gds               b6c2ad8fea5a63c335d45ebdf0f63293f7051c29e543fa4a0d7d9553d748d760
sad_tile.lef               3d4f89ffd50bb52f0a13022e97009810f05b8582313f828289b2ff7da0f0a55e
sad_tile.spef              b3b6892c5aaf3c5d2d327b45c395b478328189d399f7578e922c78c1a5493776
sad_tile.v                 3a8c35320777ffd6102ddbfa108d0f67c99500cdf7173ce23bd99b9b45fcf704
sad_tile_ff.lib            ceec8ee1b978b10647cdf145a084ab5f6f8d842463a3bbccd0aef089d162c17f
sad_tile_func.sdc          d22cf306990dc0a5faeee3fb9b399026fc4d77814a609b14623d5dd59583b095
sad_tile_reference_ff.tcl  c5c9a7e48a548faab837a55dc664dde4f0a80647e490561b066aec298f11e40f
sad_tile_reference_ss.tcl  3c9e4453fc81b738205d65928e57a4893bc66f7d1e381e1cec0009bb00411d40
sad_tile_shift.sdc         1862bac0eb6c9122ab85a50b003c290fe746e081249ae274098df6129106f122
sad_tile_ss.lib            35db32e7a2b3e42637fb38a0d439136e88d47db61d15edc9870abba84a0e043a
sad_tile_tt.lib            981d1aa8654def10e385d3135dc9965ca2b86bb85683e7d606b9604747d86530
=========================  ================================================================

What failed or went unchecked
-----------------------------

- The top's own-logic energy, 17.337 pJ a cycle against 17.0, stays open in
  ``tb/pending``. The output and the northern SRAMs' trees shrank as planned,
  but the slew buffers, the hop along the strip and the hold buffers of the
  minimum delays took back most of the gain, and the clock network gave the
  rest. The trials' power used release 1.5's activity and read about 0.3 mW low
  for this netlist.
- The top's setup margin at SS fell to +10.8 ps.
- Only the output FIFO and the output stage have areas. The other groups that
  the trials tried (the pair words by the normalizer with the input stage at
  the pins, the northern write queues in their channels) cost more than they
  gained, and the units that spread by design have none.
- The spread between like trials (0.19 to 0.58 mW) is as large as the gains
  that the trials judged, so the choice between settings rests on the followed
  trees and on one draw each.
- The sign-off's DRC checks sampled windows of the top, not the whole layout.
  Besides the release runs' default draw, two more draws (``--only drc --seed
  15833`` and ``--seed 509``) passed on run ``clean-l``'s build, whose top GDS
  has the same checksum. The three cover 345 of the top's 966 windows, the
  rows of the hop's buffers and the FIFO area's strap column among them
  (``runs/reports/drc_windows_1.6.txt``), and the rest are unchecked. On
  ``clean-n``'s build the draw at seed 15833 passed again (3 of 3 items).
- The tile's equivalence with release 1.0 stays undecided (release 1.1's run),
  and crosstalk is not analysed.
