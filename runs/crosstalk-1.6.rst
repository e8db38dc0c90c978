Crosstalk on release 1.6: the bound at both levels and across the tile edge
===========================================================================

Release 1.6 had no crosstalk analysis. Each level is extracted alone, and the
coupling between the top's buses over the tiles and the tiles' own wires was in
neither SPEF. This record bounds the delay effect of crosstalk on release 1.6's
layout as it stands, with no layout change, and plans the fixes from it. The
method is the specification's (Crosstalk). The layout is run ``clean-p``, a
fresh clone of ``e4260fe`` built with ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, which wrote a ``runs/signoff.csv`` equal to release
1.6's and a top GDS with release 1.6's checksum (``493a80b6``). The bound ran on
a copy of its final files (``make crosstalk-sessions`` at commit ``4f903b8``
with the boundary rows of ``879184d``).

Result: the bound breaks hold at both levels and flat, at FF and at SS, and the
top's setup at 1.0 ns, and the noise screen finds nets over their thresholds
on ``scan_en``, resets and lockup latches. ``crosstalk`` and ``crosstalk-grade``
both fail on release 1.6. No fix is in the flow yet. Three trials (below)
measured the first candidates: clock spacing rules, which did not help, and a
hold repair against the bound, which met hold at the top.

Extraction
----------

The bound's parasitics come from an extraction of their own with no coupling
grounded (threshold 0 fF), in the final stage's setting (its corner, layer
resistances and rules). The final stage's own SPEF grounds every coupling under
0.1 fF. On this layout it keeps 2.76 of the tile's 5.21 pF of coupling (53%)
and 49.6 of the top's 61.1 pF (81%), so a factor applied to it would leave the
rest at one. With nothing grounded, coupling is 45.4% of the tile's wire
capacitance, 56.3% of the top's and 50.3% of the flat layout's.

The flat extraction merges the eight tiles' routed DEFs into the top's DEF as
placed and oriented (``scripts/merge_def.py``: 531,388 cells, 190,172 of the
top and 8 x 42,652; each boundary net one net across the former tile pin) and
extracts it in one piece. A net of the top over a tile gains ground, not
coupling: on nine nets over the tiles (five broadcast bits, an enable and three
nets that only pass over), the flat extraction gave 12.16 fF more ground and
0.66 fF of coupling to tile nets, against the top's own extraction. The bound
therefore moves every net's ground above the levels' own extractions (5.65 pF
on 131,743 nets) to the coupling side: it is added once more on the late side
and taken off on the early side (``scripts/level_share.py``).

Figures
-------

Slack in ps. Nominal is the bound's own extraction at a factor of one, which
is why it is not the sign-off's figure (the sign-off extracts on its own: tile
+15.3, top +10.8 ps setup at SS). Setup under the bound has the extra
common-path credit of the bound taken off (credit column).

=============  ===============================  =========  =========  ======
Level          Check                            Nominal    Bound      Credit
=============  ===============================  =========  =========  ======
tile           setup at 0.909 ns, SS            +10.06     -52.34     15.91
tile           setup at 1.0 ns, SS              +101.06    +38.66     15.91
tile           hold at SS (both modes)          +29.90     -15.08
tile           hold at FF (both modes)          +7.83      -14.83
tile           shift setup at SS                +2,449     +2,350
top            setup at 0.909 ns, SS            +2.68      -204.94    9.85
top            setup at 1.0 ns, SS              +93.68     -113.94    9.85
top            hold at SS (both modes)          +23.38     -31.39
top            hold at FF (both modes)          +7.79      -25.46
top            shift setup at SS                +3,452     +3,180     29.20
flat           setup at 0.909 ns, SS            +2.85      -212.34    17.18
flat           setup at 1.0 ns, SS              +93.85     -121.34    17.18
flat           hold at SS, func / shift         +23.38     -44.35
flat           hold at FF, func                 +7.76      -27.51
flat           hold at FF, shift                +7.76      -29.67
=============  ===============================  =========  =========  ======

Across the tile edge (flat, worst of the eight tiles):

================  ==========================  ===========================  ============
Group             Setup at 0.909 ns           Setup at 1.0 ns              Hold at FF
================  ==========================  ===========================  ============
broadcast         +145.9 to -114.3            +236.9 to -23.3              +63.6 to +19.3
reference chain   +187.6 to -85.7             +278.6 to +5.3               +53.1 to +0.9
results           +173.6 to -5.8              +264.6 to +85.2              +88.1 to +61.3
stage enable      +309.3 to +99.1             +400.3 to +190.1             +86.7 to +38.6
================  ==========================  ===========================  ============

The tables, the boundary paths and the victims are in
``runs/reports/crosstalk_1.6.txt``.

Causes
------

**Hold.** The failing hold paths are of two kinds. In the tile they are the
input ports (``win_row`` into ``window_row`` and ``matched_window``,
``ref_in_row`` into ``ref_out_row``): 681 endpoints at FF and 190 at SS. An
input's budget counts from a reference register's clock, and the timer gives
no common-path credit between that clock and the capture clock. Under the
bound the reference arrives with no coupling and the capture clock with twice
its coupling, so the whole clock tree's coupling counts, the root net
(``clknet_0_clk``, 12 fF of coupling) included. At FF the reference arrives at
86.3 ps and the capture clock at 119.0 ps. At the top 1,910 endpoints fail at
FF, most of them register to register across gated branches (976 from
``u_patch_aligner.patch_row`` to the output FIFO's beats, 138 into the
alternate line buffers' queues, 101 into the SRAMs' write data), and 63 at SS,
40 of them from ``s_axis_tdata``. Clock nets hold 33% (tile) and 27% (top) of
their wire capacitance as coupling, though the tree's upper levels already have
a spacing rule of their own.

**Setup at the top.** Only 23 endpoints fail at 1.0 ns, 20 of them
``u_patch_aligner.patch_row`` bits fed from the reference bank's read capture.
Their paths run through chains of ``INVx1`` repeaters that drive 30 to 60 um of
M5 or M7 each, with 70 to 78% of the capacitance coupled. The twenty nets that
the bound slows most are all of this kind (55 to 77 ps a stage). At 0.909 ns
655 endpoints fail.

**Broadcast and chain.** The broadcast and the reference chain lose 260 and
273 ps of setup. They are long wires with much coupling, and at the grade they
fail by 114 and 86 ps. The enable keeps +99 ps at the grade.

**Tile setup** passes at 1.0 ns (+38.7 ps) and fails at the grade by 52.3 ps,
on adder paths through the window compare. Its worst changes are the input
buffers' long M5 wires (``input118``, ``input91``, ``input122``, 45 to 52 ps).

A stage's change includes the slew that it receives, so a hold buffer that
drives 0.2 um shows 13 ps. The victims' neighbours and the lengths beside them
are in the report.

Trials: clock nets at twice and three times the spacing
--------------------------------------------------------

Trial ``t1`` gave every clock net a rule of twice the spacing
(``create_ndr -spacing *2`` and ``assign_ndr -all_clocks`` before global
routing) and built both levels again, and trial ``t2`` the same at three times
the spacing. The tile's new views moved the top's placement, so each top is a
new draw and its changes cannot be laid on the rule alone. Both levels routed
with no marker in both trials, but their global route rows in ``runs/runs.csv``
give 5 tracks over the adjusted capacity in the tile and 4 at the top, against
none in release 1.6, so ``route-overflow`` would likely fail on either (it was
not run).

=======================  =========  =========  =========
Check (bound)            1.6        t1 (x2)    t2 (x3)
=======================  =========  =========  =========
tile hold at FF          -14.83     -15.17     -16.54
tile hold at SS          -15.08     -21.58     -22.42
tile setup at 1.0 ns     +38.66     +39.37     +39.52
top hold at FF           -25.46     -29.11     -29.38
top hold at SS           -31.39     +3.71      -21.44
top setup at 1.0 ns      -113.94    -6.84      -12.10
flat hold at FF          -27.51     -31.66     -29.38
flat setup at 1.0 ns     -121.34    -13.57     -17.99
=======================  =========  =========  =========

The rules cut the clock nets' share of coupled capacitance in the tile from 33
to 29% and no further at three times the spacing (0.191 of 0.659 pF), and at
the top from 27 to 23%. Hold did not move. The coupling that is left does not
lie where a spacing rule reaches. The top's setup gain came with the new
draws, not demonstrably with the rule: in ``t1`` its worst path at 1.0 ns moved
to the third alternate line buffer's queue, and the reference bank's capture
paths no longer lead. Neither rule is in the flow.

Trial: hold repaired against the bound
--------------------------------------

Trial ``t3`` adds to the ECO stage, after its own repair, an extraction with
every coupling kept, the early and late sets read as the minimum and maximum
parasitics, a hold repair to a margin of 0 on them, and a global and detailed
route of the result. The ECO stage's repair reads the parasitics it is given,
which a session on release 1.6's routed databases showed first: at FF it found
778 endpoints of the tile and 2,163 of the top under the bound and repaired
them all, with 867 and 6,911 buffers. On the final database it found no free row for them,
because the fill takes every site.

In the flow the tile took 834 buffers and 108 resized cells and reported that
it could not repair every end. At the top the stage's report counts 3,345
cells added, 216 resized and 5,979 nets rewired. Both levels routed with no marker. The top is again a new draw.

=======================  =========  =========
Check (bound)            1.6        t3
=======================  =========  =========
tile hold at SS          -15.08     -7.08
tile hold at FF          -14.83     -12.80
top hold at SS           -31.39     +18.20
top hold at FF           -25.46     +2.94
flat hold at SS          -44.35     -6.32
flat hold at FF          -27.51     -10.28
top setup at 1.0 ns      -113.94    -117.71
=======================  =========  =========

The top's hold under the bound is met at both corners. The tile's is not: the
repair ran once, before the route that follows it, and the tile's rows are
nearly full. The top's own-logic energy in the flow's power report, on release
1.6's activity and calibrated to the sign-off, rose from 17.308 to 17.901 pJ a
cycle (``make trial-figures``; the data repeaters from 28,362 to 30,379 cells),
part of it from the new draw. The sign-off did not run on ``t3``.

Plan
----

Each fix goes to the cause that the figures name.

- Clock: the tree's own coupling is what breaks hold, and spacing rules did
  not reach it. The next step is to find where the clock nets' coupling lies
  (layer, pin access, neighbours) and then shield them, a supply wire drawn
  beside the clock nets by script, on the tree's upper levels and on the
  leaves of the tile's port registers.
- Hold repair against the bound's early figures, as in ``t3``. A uniform hold
  margin would have to be 53 ps at SS in the tile for its ports, and would
  buffer most short paths at FF as well. The repair must run again after its
  route until the bound holds, and the tile needs rows for the buffers, or its
  port hold must come from the clock side.
- Weak repeaters on long wires at the top: the drivers of the nets that the
  bound slows most, sized against the late parasitics.
- The broadcast and the reference chain: spacing within the top's reserved M6
  tracks and a driver per wire that meets the grade under the bound.

Noise
-----

The screen ran on each level and on the flat extraction, with the receivers'
thresholds from ``flow/noise_thresholds.tsv`` (unity-gain points of 1,530
simulated cell pins; the SRAM and tile pins take the smallest margin of any
cell at the corner, 0.176 V low and 0.205 V high at SS). Nets over their
threshold, at SS / FF:

==================  ==========  ===========  ===========
Class               Tile        Top          Flat
==================  ==========  ===========  ===========
clock, clock gate   0 / 0       0 / 0        0 / 0
lockup latch        0 / 0       4 / 4        4 / 4
``scan_en``         2 / 0       13 / 10      27 / 8
reset               0 / 0       8 / 8        0 / 0
data (delay bound)  542 / 442   12,657 /     14,998 /
                                10,931       12,346
==================  ==========  ===========  ===========

The worst to fix are a lockup latch's ``D`` at the top (``net1439``, 0.431 V
against 0.291 V at FF, driven by a ``BUFx2``), the scan-enable tree
(``net35831``, 0.393 V against 0.275 V at SS) and the tiles' ``rst_n`` at the
top (0.412 V against the stated 0.2105 V). The tile's one net is its scan
enable root (0.345 V against 0.303 V at SS). The flat run finds no reset net
over, where the top's run finds four against the stated threshold of the tile
pins. Data nets are left to the delay bound, which covers them.

Not checked
-----------

- The tile pins against their budgets under the bound.
- Timing windows: the bound assumes that every neighbour switches against the
  victim in the same cycle, so it is pessimistic.
- The screen's flat netlist joins the levels by name. It has no test of its
  own, and the top's ``scan_en`` port net, over its threshold in the top's own
  run, is not among the flat findings.
