Release 1.4: the 1.1 GHz grade
===============================

Release 1.4 runs the whole engine at 1.1 GHz: ``clk`` has a period of 909 ps in
``func`` at both levels, with the function, outlines, top pins and every other
target of release 1.3. The locked limits keep 1.0 ns as the longest period of
``func``, so the grade meets the specification's 1.0 GHz too. It is a new
base-layer revision of both levels, laid out from release 1.3's RTL, which no
path at 909 ps needed changed (``runs/speed-grade-trials.rst``). The SRAM clock
gating that release 1.3 placed by an ECO is now synthesized with the rest of
the top, and release 1.3's start build, ECO stage, ``[frozen]`` table with its
``moved_cell`` fault and ``make release-base`` have left ``make signoff``.

It is commit ``fd0cbd7``. From a fresh clone of that commit with an empty
``build/`` (a new folder under ``/var/cache``, linked) and an empty home
folder, one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` (run ``clean-i``)
built both levels from RTL to GDS, ran the sign-off at each level and the
project's own checks, and wrote the run's figures to ``runs/signoff.csv``. It
took 2,322 s on 15 cores, beside a continuous-integration run of the same
commit (10 of 10 checks in 767 s). ``make handoff`` then gathered the views
from the same build. Later commits add only records and documents.

Verdicts
--------

::

    SIGNOFF PASS sad_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mitosis_hdr (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  goals        3 of 4 items passed, 0 s
            fail own_logic_energy_pj: 17.678 (at most 17) [open: ...]

The period goal (0.909 ns) passes at both levels, and the tile's energy goal
too. The top's one open item is its own-logic energy, 17.678 pJ a cycle
(19.45 mW at 1.1 GHz) against 17.0, listed in ``tb/pending``. It was 17.959 pJ
in release 1.3. The sign-off's lines are in ``runs/reports/sad_tile_signoff.txt``
and ``runs/reports/mitosis_hdr_signoff.txt``.

The own checks passed 16 of 17. ``route-overflow`` is OPEN, a listed miss: the
top's global route leaves 11 tracks over the adjusted capacity before detailed
routing (``runs/reports/own_checks.txt``).

Before and after
----------------

Release 1.3 is run ``clean-h`` at 1.0 ns, release 1.4 run ``clean-i`` at
909 ps. Slacks are the sign-off's, in ps unless marked.

=================================================  ======================  ======================
Figure                                             Release 1.3 (1.0 ns)    Release 1.4 (909 ps)
=================================================  ======================  ======================
Tile setup ``func`` at SS / TT / FF                +6.9 / +79.5 / +116.1   +15.3 / +91.0 / +129.0
Tile hold ``func`` at FF (SS)                      +5.6 (+29.6)            +7.7 (+29.7)
Tile ``shift`` setup at SS, hold at FF             +2.44 ns, +5.6          +2.46 ns, +7.7
Top setup ``func`` at SS / TT / FF                 +66.8 / +220.3 /        +43.2 / +122.9 /
                                                   +252.4                  +155.2
Top hold ``func`` at FF (SS)                       +6.2 (+23.6)            +10.8 (+29.9)
Top ``shift`` setup at SS, hold at FF              +3.70 ns, +6.2          +3.70 ns, +10.8
Tile cells, synthesized / placed                   16,716 / 19,382         18,962 / 22,187
Top cells, synthesized / placed                    46,420 / 73,824         46,837 / 70,609
Utilization, tile / top                            61% / 75%               67% / 75%
SLVT share, tile / top                             11.5% / 3.9%            24.4% / 4.8%
Global route, first / left by repair, tile         0 / 1 tracks            1 / 0 tracks
Global route, first / left by repair, top          226 / 218 tracks        18 / 11 tracks
Router markers at the final stage, tile / top      0 / 0                   0 / 4
Sign-off DRC violations (stock markers),           0 (25,266) / 0          0 (25,709) / 0
tile / top                                         (455,949)               (455,765)
Tile power, workload at TT                         4.004 mW, 4.004 pJ      4.856 mW, 4.414 pJ
Top's own logic                                    17.959 mW, 17.959 pJ    19.447 mW, 17.678 pJ
Whole engine                                       133.8 mW                143.7 mW
Static IR drop, worst rail, tile / top             0.27% / 0.77%           0.63% / 0.93%
Clock skew at the registers, SS, tile / top        10.4 / 73.5             10.8 / 65.0
Clock insertion, register mean, SS, tile / top     163.5 / 361.4           166.3 / 354.8
Registers' clock slew at TT, tile / top            36.5 / 51.1             38.0 / 51.6
Longest scan chain                                 843 flops               843 flops
Lockup latches, top                                70                      57
Flat broadcast into the tiles, setup SS / hold FF  +135.9 / +155.8         +64.5 / +74.0
Flat L2 into the tiles' L3, setup SS / hold FF     +196.6 / +252.3         +109.8 / +129.9
Change of ``scan_en`` at the SRAM gates, setup SS  +4,970 / +284           +4,586 / +367
/ hold FF
Spares, top / tile                                 720 (45 groups) / 192   786 (56 groups) / 192
=================================================  ======================  ======================

Synthesis at 909 ps picks 13% more tile cells, more of them SLVT, and the
tile's power rises by 21% at 1.1 GHz: the faster clock accounts for a factor
of 1.10 and the larger, faster cells for another 1.10. Its energy a cycle rose from 4.004 to 4.414 pJ, within the
4.75 pJ goal. The top's own logic takes less energy a cycle than in release
1.3, mostly because its repair placed 3,841 fewer repeaters (28,764 against
32,605 in ``runs/reports/power_1.3_mitosis_hdr.txt``). The flat broadcast and
enable paths lose the 91 ps of the shorter cycle and keep +64.5 ps and
+109.8 ps. The SRAM gates' ``ENA`` settle 819 to 1,195 ps after a change of
``scan_en`` at SS, and every other sink of ``scan_en`` 787 ps after it
(``runs/reports/scan_enable_1.4.txt``). The whole engine's power counts each
SRAM twice over, as in every release (the integration notes).

The five worst setup paths at SS and hold paths at FF of each level, in both
releases, are in ``runs/reports/paths_1.4.txt``. The tile's worst setup path
is now the S1 adders (``ref_out_row`` into ``partial_sum``, +15.3 ps), with
``win_valid`` into the window copy 0.2 ps behind. The top's worst is the
normalizer's last stage (+43.2 ps), and its worst hold paths run along the
scan chains between neighbouring queue registers (+10.8 ps). The power breakdowns
by cell class are ``runs/reports/power_1.4_sad_tile.txt`` and
``runs/reports/power_1.4_mitosis_hdr.txt``.

Spares
------

The top keeps its 45 hub groups (720 cells) and adds one group in the pin
channel of each SRAM group for each row of facing SRAMs, 11 groups of two
``AND2x2``, two ``INVx2`` and two ``SDFHx1`` each. Every SRAM clock gate has a
free spare AND2, INV and flop within 28.9 um on the final layout (``make
spare-cells``), against the 40 um asked for. The tile's 12 groups are as in
release 1.3. No spare is used.

=============  ====  =====  ====  ====  ====  ======  =====  ====
Level, region  inv   nand2  nor2  mux   flop  and2x2  invx2  ties
=============  ====  =====  ====  ====  ====  ======  =====  ====
tile, 12       48    48     36    36    24    0       0      12
top, hub 3     180   180    135   135   90    0       0      45
top, SRAM 11   0     0      0     0     22    22      22     11
=============  ====  =====  ====  ====  ====  ======  =====  ====

Hand-off
--------

``make handoff`` gathered 14 views with SDCs at 909 ps in ``func``. Their
checksums:

=====================  ================================================================
View                   SHA-256
=====================  ================================================================
mitosis_hdr.gds        e7f10d7f57e564918d97716098ccf730d401505af72d0e17ee801dc7e562f4f7
mitosis_hdr.spef       184c6caf80ffa0e2bfbe91e5bc1d54b3338c6a5340310e96b846e2baf6073c7a
mitosis_hdr.v          c595c14e0f2856caa568ba9839331fa5907a485113d39b331d98f3e185acbba4
mitosis_hdr_func.sdc   34da4f9dfc8397a9a6517878c8984ac6ceafddb7e88b321635131e0dd57e93f7
mitosis_hdr_shift.sdc  f184fc0d3b58a9e9efe0823fe6e94552299aa3263670efb9173e8e3cd9ebb838
sad_tile.gds           b6c2ad8fea5a63c335d45ebdf0f63293f7051c29e543fa4a0d7d9553d748d760
sad_tile.lef           5100840d596dd31edcf6805dedfd5d4a23a53766bdbfda10d7e4795a8a577ff3
sad_tile.spef          b3b6892c5aaf3c5d2d327b45c395b478328189d399f7578e922c78c1a5493776
sad_tile.v             3a8c35320777ffd6102ddbfa108d0f67c99500cdf7173ce23bd99b9b45fcf704
sad_tile_ff.lib        ceec8ee1b978b10647cdf145a084ab5f6f8d842463a3bbccd0aef089d162c17f
sad_tile_func.sdc      d22cf306990dc0a5faeee3fb9b399026fc4d77814a609b14623d5dd59583b095
sad_tile_shift.sdc     1862bac0eb6c9122ab85a50b003c290fe746e081249ae274098df6129106f122
sad_tile_ss.lib        35db32e7a2b3e42637fb38a0d439136e88d47db61d15edc9870abba84a0e043a
sad_tile_tt.lib        981d1aa8654def10e385d3135dc9965ca2b86bb85683e7d606b9604747d86530
=====================  ================================================================

What failed or went unchecked
-----------------------------

* The top's own-logic energy goal is missed, 17.678 pJ against 17.0, and stays
  in ``tb/pending``.
* ``route-overflow`` is missed at the top: 18 tracks over after the first
  global route and 11 in the route that the repair leaves, against 226 and
  218 in release 1.3. The per-layer reserves, a density cap in the SRAM
  channels and wider side gaps at the SRAM groups were tried
  (``runs/speed-grade-trials.rst``). What is left sits at single gcells beside
  the SRAMs and under the M7 straps' via stacks, and moves with any change.
* The top's detailed route ends with 4 router markers, M5 spacing at bit 158
  of the reference-chain pins of four tiles. Taking the nets' wires out and
  routing them again in the ECO stage left the same four. The sign-off's
  routing check and its DRC deck pass, but the deck runs on 194 of 966
  windows, so the markers are not proved false.
* The tile's port budgets (600 ps outside) are checked end to end by flat
  timing, not at the tile pin itself.
* ``signoff run --release`` was not run. The tile against release 1.0 is still
  not proved (since release 1.1). Crosstalk is not analysed.
* The tile's SLVT share rose to 24.4% against the 28% limit, which leaves
  little room for later repair in the tile.
