Release 1.5: the 1.1 GHz grade with budgeted tile pins and a clean route
=========================================================================

Release 1.5 keeps the grade, function, outlines, top pins and targets of
release 1.4 and lays both levels out again from the same RTL. The top's flow
now holds every tile pin to the tile's 600 ps budgets with constraints of its
own, the tile's abstract covers its reference-chain pins with one M5
obstruction, the route stage runs the global route and the detailed route in
one session (``make tile-global`` and ``make top-global`` stop after the
global route and report), and the top is placed at a density of 0.65 against
0.55. The diagnosis of release 1.4's top (the top diagnosis record) and the
trials that decided these changes (the power and budget trial record) come
first. The tile's layout is release 1.4's, bit for bit. Only its abstract and
the reference latency file that its views stage now writes are new.

It is commit ``b6eb732``. From a fresh clone of commit ``4caeee8`` (the same
tree without the recorded figures) with an empty ``build/`` (a new folder
under ``/var/cache``, linked) and an empty home folder, one ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` (run ``clean-j``) built both levels from RTL
to GDS, ran the sign-off at each level and the project's own checks, and wrote
the run's figures to ``runs/signoff.csv``, which ``b6eb732`` commits on its
own. It took 2,309 s on 15 cores. ``make handoff`` then gathered the views from
the same build. A second clean build of ``b6eb732`` ran the release bars
(run ``clean-k``, below).

Verdicts
--------

::

    SIGNOFF PASS sad_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mitosis_hdr (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  goals        3 of 4 items passed, 0 s
            fail own_logic_energy_pj: 17.637 (at most 17) [open: ...]

The period goal (0.909 ns) passes at both levels, and the tile's energy goal
too. The top's one open item is still its own-logic energy, 17.637 pJ a cycle
(19.40 mW at 1.1 GHz) against 17.0, listed in ``tb/pending``, against
17.678 pJ in release 1.4. The sign-off's lines are in
``runs/reports/sad_tile_signoff_1.5.txt`` and
``runs/reports/mitosis_hdr_signoff_1.5.txt``.

The own checks passed 17 of 18, the new ``tile-pin-budgets`` among them.
``route-overflow`` is OPEN, a listed miss: the tile's route is clean, and the
top's first global route is 8 tracks over the adjusted capacity and the route
that the repair leaves 1 (``runs/reports/own_checks_1.5.txt``).

Release bars
------------

A second fresh clone of ``b6eb732``, with its own empty ``build/`` and home
folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` (run
``clean-k``), so that the sign-off's ``record`` check compared an independent
rebuild with the committed figures::

    SIGNOFF PASS sad_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mitosis_hdr (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
    FAIL  goals        3 of 4 items passed, 0 s
            fail own_logic_energy_pj: 17.637 (at most 17) [open: ...]
    PASS  record       17 of 17 items passed, 0 s

The tile passes the release bars. The top fails them on its energy goal alone,
since a release allows no open item, and every other check passes, the record
among them: each of the 17 recorded figures of the top and 16 of the tile came
out equal to the committed value. The tile's sign-off took 405 s and the top's
1,439 s, and the whole run 1,900 s. ``make signoff`` stops at the failed top,
so the own checks did not run in ``clean-k``. The lines are in
``runs/reports/release_bars_1.5.txt``.

Before and after
----------------

Release 1.4 is run ``clean-i``, release 1.5 run ``clean-j``, both at 909 ps.
Slacks are the sign-off's, in ps unless marked.

=================================================  ======================  ======================
Figure                                             Release 1.4             Release 1.5
=================================================  ======================  ======================
Tile setup ``func`` at SS / TT / FF                +15.3 / +91.0 / +129.0  +15.3 / +91.0 / +129.0
Tile hold ``func`` at FF (SS)                      +7.7 (+29.7)            +7.7 (+29.7)
Tile ``shift`` setup at SS, hold at FF             +2.46 ns, +7.7          +2.46 ns, +7.7
Top setup ``func`` at SS / TT / FF                 +43.2 / +122.9 /        +37.4 / +142.1 /
                                                   +155.2                  +181.2
Top hold ``func`` at FF (SS)                       +10.8 (+29.9)           +4.0 (+23.8)
Top ``shift`` setup at SS, hold at FF              +3.70 ns, +10.8         +3.55 ns, +4.0
Tile cells, synthesized / placed                   18,962 / 22,187         18,962 / 22,187
Top cells, synthesized / placed                    46,837 / 70,609         46,837 / 72,399
Utilization, tile / top                            67% / 75%               67% / 75%
SLVT share, tile / top                             24.4% / 4.8%            24.4% / 5.5%
Top wire length                                    1.283 m                 1.217 m
Global route, first / left by repair, tile         1 / 0 tracks            1 / 0 tracks
Global route, first / left by repair, top          18 / 11 tracks          8 / 1 tracks
Router markers at the final stage, tile / top      0 / 4                   0 / 0
Sign-off DRC violations (stock markers),           0 (25,709) / 0          0 (25,709) / 0
tile / top                                         (455,765)               (461,141)
Tile power, workload at TT                         4.856 mW, 4.414 pJ      4.856 mW, 4.414 pJ
Top's own logic                                    19.447 mW, 17.678 pJ    19.403 mW, 17.637 pJ
Whole engine                                       143.7 mW                143.6 mW
Static IR drop, worst rail, tile / top             0.63% / 0.93%           0.63% / 1.18%
Clock skew at the registers, SS, tile / top        10.8 / 65.0             10.8 / 54.7
Clock insertion, register mean, SS, tile / top     166.3 / 354.8           166.3 / 343.9
Registers' clock slew at TT, tile / top            38.0 / 51.6             38.0 / 52.2
Longest scan chain                                 843 flops               843 flops
Lockup latches, top                                57                      75
Tile pins over their 600 ps budget                 28, worst 632.9 ps      0, worst 542.7 ps
Flat broadcast into the tiles, setup SS / hold FF  +64.5 / +74.0           +161.3 / +54.5
Flat L2 into the tiles' L3, setup SS / hold FF     +109.8 / +129.9         +280.7 / +127.2
Change of ``scan_en`` at the SRAM gates, setup SS  +4,586 / +367           +4,353 / +368
/ hold FF
Spares, top / tile, farthest from an SRAM gate     786 / 192, 28.9 um      786 / 192, 32.5 um
=================================================  ======================  ======================

The budgets moved the top's paths into the tiles most: the flat broadcast
gained 97 ps of setup and the L2 enable 171 ps, and the worst tile pin now has
57.3 ps in hand (T3's ``ref_out_row[19]``, whose outside time is 542.7 ps).
The top's own setup at SS fell by 5.8 ps to +37.4 ps, and its hold at FF by
6.8 ps to +4.0 ps, still above the 8 ps uncertainty that the figure already
includes. Its worst setup path is again the normalizer (``beat_gain`` into
``partial_low``), and its worst hold paths now end at the SRAM inputs of the
first alternate line buffer, from its write queues. The denser placement cut the top's wire by
5.1% and its wire capacitance by 3.5%, but the own-logic energy fell only by
0.041 pJ, which is less than the spread between like trials. The tile's
sign-off figures are release 1.4's, since its layout is.

The five worst setup paths at SS and hold paths at FF of each level, in both
releases, are in ``runs/reports/paths_1.5.txt``. The tile pin budgets
(``runs/reports/tile_pin_budgets_1.5.txt``) give each tile's worst pin, the
time outside the tile against the 600 ps budget, at SS:

====  ===================  =======  ===================  =======
Tile  Worst input          Outside  Worst output         Outside
====  ===================  =======  ===================  =======
T0    ``win_row[204]``     526.9    ``result_valid``     454.1
T1    ``win_row[240]``     479.3    ``result_valid``     386.6
T2    ``win_row[9]``       496.6    ``result_valid``     353.7
T3    ``win_row[1]``       516.9    ``ref_out_row[19]``  542.7
T4    ``ref_in_row[127]``  523.6    ``result_sad[18]``   486.8
T5    ``win_row[286]``     422.6    ``result_valid``     396.8
T6    ``win_row[2]``       443.9    ``result_valid``     401.3
T7    ``win_row[183]``     523.9    ``result_valid``     438.0
====  ===================  =======  ===================  =======

In release 1.4 the same check found 28 pins over, in T0, T2, T3, T4 and T7,
the worst T4's ``ref_in_row[55]`` at 632.9 ps.

Repeaters and power
-------------------

The sign-off's instance power at TT on the workload, by class, for the top's
own logic (``runs/reports/power_1.5_mitosis_hdr.txt``; the tile is unchanged,
``runs/reports/power_1.5_sad_tile.txt``):

===============================  ==================  ==================
Class (cells, mW)                Release 1.4         Release 1.5
===============================  ==================  ==================
Data repeaters                   28,764  7.746       30,934  7.777
Registers                        18,805  5.624       18,805  5.613
Clock buffers                     1,229  3.348          935  3.416
Other combinational              21,374  2.401       21,270  2.258
Clock gates                         302  0.314          302  0.324
Latches                              57  0.015           75  0.015
Own logic                                19.447              19.403
===============================  ==================  ==================

===============================  ==================  ==================
Data repeaters by kind           Release 1.4         Release 1.5
===============================  ==================  ==================
``rebuffer``                     12,577  4.244       12,139  3.792
``load_slew``                     3,731  1.967        4,386  2.336
synthesis                         6,794  0.959        6,817  0.875
``hold``                          3,073  0.301        4,711  0.432
``max_length``                      767  0.214          858  0.235
===============================  ==================  ==================

===============================  ==================  ==================
Data repeaters by the net        Release 1.4         Release 1.5
===============================  ==================  ==================
``u_broadcast.win_row``           3,333  2.293        3,561  2.325
top-level logic                   9,354  1.733       11,429  1.932
``m_axis_tdata``                    337  0.459          305  0.382
``s_axis_tdata`` port               364  0.189          431  0.210
===============================  ==================  ==================

The classification of the top's repeaters by the stage that placed them and
by slack (``runs/reports/top_repeaters_1.5.txt``) looks as it did in release
1.4: the repeaters born at global placement still hold 4.54 mW, and 16,174 of
29,254 repeaters sit on paths with more than 227 ps of setup slack. The
broadcast's wires run a median 716 um a wire, mostly on M3 to M7, with 11.9
repeaters each.

Route
-----

Detailed routing of both levels ends with 0 router markers. The top's four
markers of release 1.4 came from the tile's abstract (the router-marker
record), and the obstruction over the chain pins removed them. The sign-off's
routing check passes, and its DRC deck passes on the 194 windows of the
default draw. Because release 1.4's top held a real ``M3.S.6`` fault that
only seed 15833 drew, the deck also ran on release 1.5's top with seeds 509,
15833, 7 and 2027 (``signoff run ... --only drc --seed N`` with a folder of
its own each, about 1,800 s apiece). All four pass with no violation of a
judged rule. Together with the default draw they cover 413 of the 966
windows, among them the places of release 1.4's four markers and of its
``M3.S.6`` fault (``runs/reports/drc_windows_1.5.txt``, from
``scripts/drc_windows.py``). The other 553 windows are unchecked.

The one gcell that the top's route leaves over capacity lies on M6 over the
east edge of the south-west group's first SRAM (``u_linebuf_alt2`` bank 0),
where the SRAM grid's straps take 2.7 of the 9 tracks
(``runs/reports/route_gcells_1.5.txt``). Narrower straps there (trial K of the
trial record) left 17 tracks over instead.

Spares
------

The spares are as in release 1.4: 45 hub groups (720 cells) and 11 groups in
the SRAM pin channels at the top, 12 groups (192 cells) in the tile, none
used. Every SRAM clock gate has a free spare AND2, INV and flop within
32.5 um on the final layout (``make spare-cells``), against the 40 um asked
for.

Hand-off
--------

``make handoff`` gathered 15 views with SDCs at 909 ps in ``func``. The new
one is ``sad_tile_reference_ss.tcl``, the latency at SS of the register from
which the tile's port budgets count, which a chip that checks the tile's
budgets needs. The tile's GDS, netlist, SPEF and Liberty views have release
1.4's checksums, and only its LEF differs. Their checksums:

=========================  ================================================================
View                       SHA-256
=========================  ================================================================
mitosis_hdr.gds            53f7655eb1bcff188b1bf50b9ec33140a49516091d0dcd783c15d41810e78c49
mitosis_hdr.spef           747fa319bc2d2c5a640f70156c28d6a0c2b545febf6d35007eb55ea056453907
mitosis_hdr.v              ddd8f95a3ca949f0042e6cfd9a7646094534ae7be816d4774c3f488f8845c461
mitosis_hdr_func.sdc       4238124aefa0487bb498ba3a48e36e7bfac71f4ae25793752332e6b3eea8ec86
mitosis_hdr_shift.sdc      809f6c370b1e62dc235a9f7d6a192dd9e5740893c60a1f66ceab4c8dd0f622d6
sad_tile.gds               b6c2ad8fea5a63c335d45ebdf0f63293f7051c29e543fa4a0d7d9553d748d760
sad_tile.lef               3d4f89ffd50bb52f0a13022e97009810f05b8582313f828289b2ff7da0f0a55e
sad_tile.spef              b3b6892c5aaf3c5d2d327b45c395b478328189d399f7578e922c78c1a5493776
sad_tile.v                 3a8c35320777ffd6102ddbfa108d0f67c99500cdf7173ce23bd99b9b45fcf704
sad_tile_ff.lib            ceec8ee1b978b10647cdf145a084ab5f6f8d842463a3bbccd0aef089d162c17f
sad_tile_func.sdc          d22cf306990dc0a5faeee3fb9b399026fc4d77814a609b14623d5dd59583b095
sad_tile_reference_ss.tcl  3c9e4453fc81b738205d65928e57a4893bc66f7d1e381e1cec0009bb00411d40
sad_tile_shift.sdc         1862bac0eb6c9122ab85a50b003c290fe746e081249ae274098df6129106f122
sad_tile_ss.lib            35db32e7a2b3e42637fb38a0d439136e88d47db61d15edc9870abba84a0e043a
sad_tile_tt.lib            981d1aa8654def10e385d3135dc9965ca2b86bb85683e7d606b9604747d86530
=========================  ================================================================

What failed or went unchecked
-----------------------------

* The top's own-logic energy goal is missed, 17.637 pJ against 17.0, and stays
  in ``tb/pending``. The trials moved it less than the spread between like
  trials. Placement that follows the data flow was not tried.
* ``route-overflow`` is missed at the top by one track in one gcell, after
  release 1.4's per-layer reserves, wider side gaps and density cap and
  release 1.5's narrower SRAM straps.
* The sign-off's DRC runs on sampled windows. Release 1.4's top had a real
  ``M3.S.6`` corner-spacing fault that only seed 15833 drew, and the router
  does not check that rule. Five draws on release 1.5's top pass and cover 413
  of its 966 windows, and the other 553 are unchecked.
* The top's hold margin at FF fell to +4.0 ps.
* The tile against release 1.0 is still not proved (since release 1.1).
  Crosstalk is not analysed. ``make tile-chain-access`` is not among the own
  checks.
