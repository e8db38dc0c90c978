Release 1.2: test interface and layout structure
================================================

Release 1.2 changes what chip integration and the test program see of the
block, and keeps release 1.1's RTL, clock, outline, function and targets. The
scan chains are balanced over the 40 ports, lockup latches stand only where a
link's hold needs one, ``scan_en`` reaches its pins through a buffer tree that
the layout designs and a change of it is timed, the top's pins are frozen in a
committed table, and both levels hold spare cells. It is commit ``9bc421f``.
From a fresh clone of that commit with an empty ``build/`` (a new folder under
``/var/cache``, linked) and an empty home folder, one ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` (run ``clean-g``) built both levels to GDS,
ran the sign-off at each level and the project's own checks. The run recorded
its figures in ``runs/signoff.csv``, since the new chains and trees moved them.
Later commits add only records and documents.

Verdicts
--------

::

    SIGNOFF PASS sad_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mitosis_hdr (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  goals        2 of 3 items passed, 0 s
            fail own_logic_power_mw: 17.954 (at most 17) [open: ...]

As in release 1.1, the top's one open item is its own-logic power goal,
17.954 mW against 17.0, listed in ``tb/pending`` with its cause. Every other
check at both levels passed. The sign-off lines are in
``runs/reports/sad_tile_signoff.txt`` and ``runs/reports/mitosis_hdr_signoff.txt``,
and the own checks in ``runs/reports/own_checks.txt``.

The project's own checks passed 14 of 14:

====================  ======  ==========================================================
Check                 Result  What it showed
====================  ======  ==========================================================
enable-tree           PASS    four register levels from the port to the tiles' L4
reset-x               PASS    400 cycles after reset, no unknown control output
tile-scan-shift       PASS    four chains of 469 flops in the routed tile, no mismatch
top-scan-shift        PASS    40 chains of the routed top, 840 to 843 flops, no mismatch
flat-timing           PASS    broadcast +135.8 / +52.6 ps, enable +196.6 / +114.3 ps
liberty-vs-flat       PASS    largest difference 2.3 ps (results of ``u_tile_1``)
level-figures         PASS    SLVT 11.5% and 3.9%; skew 10.4 and 73.5 ps at SS
scan-ports            PASS    40 and 4 scan inputs reach only scan-data pins; spare
                              flops 90 and 24 apart
spare-cells           PASS    765 and 204 instances, 0 moved at every later stage
scan-enable-timing    PASS    settled 0.93 ns after a change at SS; hold +112 ps (tile)
                              and +190 ps (top) at FF
tile-check-floorplan  PASS    0 of 728 pins off the table, 4 chains of 469
top-check-floorplan   PASS    0 of 287 pins off the table, 40 chains of 840 to 843
top-equivalence       PASS    equivalent, tiles and SRAMs compared at their pins
handoff-sdc-check     PASS    40 of 40 figures, inputs against the sign-off's
====================  ======  ==========================================================

The whole command took 3,710 s on 15 cores. Continuous integration shared the
machine for about 870 s of it, and a hand-off check on the development build
for its first 15 minutes.

Before and after
----------------

"Before" is release 1.1's run ``clean-f`` (commit ``e89f665``), "after" run
``clean-g``. The ``scan_en`` figures of release 1.1 come from
``make scan-enable-timing`` run on a copy of ``clean-f``'s build with the
present shift constraints.

==========================================  ============================  ============================
Figure                                      Release 1.1                   Release 1.2
==========================================  ============================  ============================
Longest scan chain                          2,337 flops                   843 flops
Shift cycles per load, at 100 MHz           2,337, 23.4 us                843, 8.43 us
Chains                                      32 of 469, 8 of 2,336 or      32 of 843, 8 of 840 or 841
                                            2,337
Lockup latches, each tile                   30 (every clock-gate          0
                                            crossing)
Lockup latches, top                         525 (every clock-gate         70 (68 for skew, 2 out of
                                            crossing)                     a tile)
Clock-gate crossings in the chains          30 a tile, 525 top            13 a tile, 539 top
``scan_en`` repeaters, port buffer          tile 115, top 2,057           tile 138, top 1,174
included
``scan_en`` delay to SE and TE pins, SS     tile 176 to 722 ps, top 187   tile 321 to 370 ps, top 457
                                            to 2,777 ps                   to 892 ps
``scan_en`` delay to SE and TE pins, FF     tile 71 to 289 ps, top 78 to  tile 138 to 160 ps, top 202
                                            1,088 ps                      to 387 ps
``scan_en`` settled after a change, SS      2.78 ns                       0.93 ns
Change of ``scan_en``, setup SS / hold FF   not timed (held by case       tile +2,429 / +112 ps, top
                                            analysis)                     +4,816 / +190 ps
Spare cells, tile                           none                          192 (48 inv, 48 nand2, 36
                                                                          nor2, 36 mux, 24 flop)
Spare cells, top                            none                          720 (180 inv, 180 nand2,
                                                                          135 nor2, 135 mux, 90 flop)
Top pins against the table                  no table (outputs moved up    0 of 287 differ
                                            to 11.3 um from release 1.0)
Tile pins against the table                 0 moved from release 1.0      0 of 728 differ
Power, tile, workload at TT                 4.103 mW                      4.004 mW (-2.4%)
Power, top's own logic                      17.948 mW                     17.954 mW (+0.03%)
Power, whole engine                         134.6 mW                      133.8 mW
Setup at SS, tile / top                     +13.4 / +52.9 ps              +6.9 / +66.8 ps
Hold at FF, tile / top                      +7.5 / +7.2 ps                +5.6 / +6.2 ps
``shift`` setup at SS, tile / top           +2.71 / +3.54 ns              +2.44 / +3.70 ns
Synthesized cells, tile / top               16,716 / 46,351               16,716 / 46,351
Cells in the final DEF, tile / top          19,140 / 71,101               19,382 / 73,810
SLVT share, tile / top                      15.9% / 3.8%                  11.5% / 3.9%
Clock skew over registers, SS               tile 10.0, top 72.9 ps        tile 10.4, top 73.5 ps
Registers' clock slew at TT, tile / top     36.1 / 47.5 ps                36.5 / 51.1 ps
Static IR drop, tile / top                  0.26% / 0.72%                 0.27% / 0.77%
Flat broadcast, setup SS / hold FF          +114.9 / +51.5 ps             +135.8 / +52.6 ps
Flat enable (L2 to tile L3)                 +280.5 / +90.2 ps             +196.6 / +114.3 ps
Tile's Liberty against flat timing          2.6 ps                        2.3 ps
Routing markers, DRC                        0, sign-off ``drc`` passes    0, sign-off ``drc`` passes
==========================================  ============================  ============================

The cells of the final DEF (fill and taps aside) include the spare cells and
their ties (204 in the tile and 765 at the top) and the ``scan_en`` trees.

Scan chains
~~~~~~~~~~~

The chain report of release 1.1 (``scan_chains.txt``) showed chains 32 to 39
with 2,336 or 2,337 of the top's flops while the tiles' chains held 469, so a
load took 2,337 cycles. The stitching now counts the tiles' chains: each of
the chains 0 to 31 runs from its port through chain ``j`` of tile ``k`` and
then through 374 top flops nearest the tile's scan outputs, and the remaining
6,725 top flops fill chains 32 to 39. Within a chain each clock gate's flops
stay together. The first attempt put the segment ahead of the tile's chain.
The design review (row T2) found that the top's equivalence then failed: 32
of 5,682 tile inputs differed from the synthesized netlist, because the RTL
ties each tile's ``scan_in`` to its port. Putting the segment behind the
tile's chain, on the inserted scan outputs, cured it (``make
top-equivalence`` and the sign-off's ``equiv`` and ``rtl`` pass).

Lockup latches are now placed after the clock tree, where the FF hold check of
a link fails. Of the top's 18,685 links, 68 failed with the capturing clock
later than the launching one, by 0.2 to 38.0 ps (hold slack -45.4 to -0.1 ps), and got a latch on the launching
clock. Two links out of a tile failed against the tile's view by 0.3 and
6.3 ps (chains 4 and 20) and got a latch on the tile's clock. Sixteen links
failed with the capturing clock no later, and hold repair gave them delay. No
link in the tiles failed. The list is ``reports/6_cts.lockups.rpt`` of each
level.

The scan shift simulation passed on all 40 chains of both routed netlists, and
both floorplan checks trace every chain, through the tiles at the top, and
count 840 to 843 flops against the limit of 900.

Scan enable
~~~~~~~~~~~

In release 1.1 repair had buffered ``scan_en``. At the top its latest pin
settled 2.78 ns after a change at SS, behind 2,057 repeaters. The tree is now
built on the global placement, by region: 2 x 8 regions of the spine and a
branch to each tile's pin at the top, 2 x 3 regions of the core in the tile,
with leaves of at most 32 pins. No later repair changes it. The shift mode
leaves ``scan_en`` free, so the sign-off times a change of it at every SE and
TE pin with the shift budgets, and ``make scan-enable-timing`` reports it per
pin (``build/checks/scan_enable/``; the summaries by region, at SS and FF, are
in ``runs/reports/scan_enable_1.2.txt``):

::

    scan_en of mitosis_hdr at SS, 8_final.odb with its SPEF, mitosis_hdr_shift.sdc
    repeaters 1174 (1174 buffers, 0 inverters)
    sinks 19003: 8 block, 18693 flop, 302 gate
    delay from the port (late) 456.8 to 891.6 ps, mean 764.9; worst slew 117.7 ps
    setup slack of a change 4815.74 ps at u_tile_7/scan_en
    settled at every SE and TE pin 929.0 ps after a change at the port, against the 10000 ps period

The tile's tree has 138 buffers where repair had put 115, because its leaves
are limited to 32 pins. Leaves of 48 pins took it to 92 buffers in the
development build and dropped the tile's setup to 4.6 ps.

Spare cells and pins
~~~~~~~~~~~~~~~~~~~~

The spare stage runs on the global placement and fixes each spare on a legal
site, so that no later stage moves it (``make spare-cells``: 765 instances at
the top and 204 in the tile, 0 moved at every stage). The top's clusters stand
at (106.88, 207.52), (73.25, 226.23) and (92.11, 373.02) um, beside the input
side, the consensus unit and the output stage. No sign-off check reported the
spares: ``structure`` found no constant output or unread input to list.

The top's pin table was written from ``clean-f``'s final DEF by
``scripts/pin_positions.py``. The floorplan check compares every placed pin
with it, and it failed on a copy of the placed top with ``m_axis_tdata[5]``
moved up by 128 nm: "1 of 287 signal pins differ".

Power
~~~~~

The tile's power fell by 0.099 mW (2.4%), more than the 1% that the release
allows either way, and all of it in logic that the chains and the tree
touch: the 30 lockup latches are gone (0.012 mW), its clock buffers went from
84 to 71 (0.024 mW), and repeaters and other logic drew 0.063 mW less. The
spares add 0.1 uW of leakage. The top's own logic is within 0.03% of release
1.1's: its latches fell from 525 to 70 (0.051 mW less) and its data repeaters,
the ``scan_en`` tree among them, rose from 29,180 to 32,583 (0.123 mW more).
``runs/reports/power_1.2_sad_tile.txt`` and ``power_1.2_mitosis_hdr.txt``
give the breakdowns by class and kind.

Runs
----

=========  ===========  ===================================================================
Run        Commit       Outcome
=========  ===========  ===================================================================
scan-a     ``f2ca195``  development build: chains balanced, top segments ahead of the
                        tiles' chains, lockups 525 to 81; sign-off slack passes
spares-a   ``d6bd846``  with pin tables and spares: the tile's ``structure`` failed on the
                        latch allowance that no latch matched any more (removed)
tree-a     ``96a3e1a``  with the ``scan_en`` tree: the review found the top's equivalence
                        failing on the tiles' scan inputs
tree-b     ``2fe9190``  segments behind the tiles' chains: slack, structure, equiv and rtl
                        pass, own checks pass, the hand-off check 40 of 40
clean-g    ``9bc421f``  the release run, above
=========  ===========  ===================================================================

The development runs' sign-off figures came from runs with ``--only`` on the
development build; their rows are in ``runs/runs.csv``. Continuous integration
(``.ci/run``) from a fresh clone of ``9bc421f`` with an empty home folder
passed 10 of 10 checks in about 870 s, beside the release run.

Design review
-------------

The chain plan, the ``scan_en`` tree, the spare cells and the pin tables were
reviewed by working ten cases through them (``doc/design_review.rst``, rows
T1 to T10). One was serious (T2, above) and was fixed before the release run.
The notes to the test program gained the 10 ns spacing around a change of
``scan_en`` (T4) and the loss of the line buffers' contents in a scan load
(T10), and both floorplan checks joined the own checks (T8).

What failed or went unchecked
-----------------------------

* The top's own-logic power goal stays open, as in release 1.1.
* The tile's power is 2.4% below release 1.1's, outside the 1% band that the
  release sets, for the reasons above. No target moved against it.
* The tile's setup margin fell from 13.4 to 6.9 ps and its hold margin from
  7.5 to 5.6 ps. Both are met, but a tile change has less room than before.
* A changed row in a pin table moves its pin with no check failing (review
  T7), and the checks tell a spare flop by its name (T6).
* A change of ``scan_en`` is timed only at the shift period, and the settling
  time adds two levels' sessions rather than a flat one (T4).
* The top's chains cross between clock gates 539 times in 40 chains, against
  525 in release 1.1's eight, since the segments take each tile's nearest
  flops whatever their gate.
* ``signoff run --release`` was not run, and the tile is still not proved
  against release 1.0's RTL (release 1.1's record).

Hand-off views
--------------

``make handoff`` gathered the 14 views from the release run's build in about
nine minutes, most of it the hand-off check, which it runs again and which
passed 40 of 40 again. Their checksums (SHA-256):

==========================  ================================================================
View                        SHA-256
==========================  ================================================================
``mitosis_hdr.gds``         1f5caaf8cef38e8b6cf0b8c3c239ecc2555266ecd6c96fbaea0b6a2925e166f2
``mitosis_hdr.spef``        8b23735cbceb9ddcfa2ab75e82bc59c0583e3855c1bd1580295a731c61d73fcb
``mitosis_hdr.v``           49d321378b2b5521e5479010f986b9cbacb24dfce25a16958441b6639a23987c
``mitosis_hdr_func.sdc``    aa6db8fb8ac0cf75246e28bcce0789b20d730c84727f0e8911b0d6b021bbaa12
``mitosis_hdr_shift.sdc``   ee27debe0852f1dbdde2490f9f59478d481b5c6930ff110729fa7f55ff053704
``sad_tile.gds``            9212e43091b28b40aaf59e4ac40de7519baf2fa789770523fe060db504c57c55
``sad_tile.lef``            edc0ef33dc21a057512f0e015cf4381304894fb3addc850308e49f2b1a15855e
``sad_tile.spef``           bcede337957f05c56a4c3e0cd719d388312b00f51977f3e0fd6244f6778590b0
``sad_tile.v``              39b5469b8db048971b998b9f273fa794f0d01dd72d7fddbe8c2a456d5ba15dd9
``sad_tile_ff.lib``         e7c0260387595037aa82819af45277dc7f452b479312aca709963d44868b42f1
``sad_tile_func.sdc``       a8fe7fee5ba4c0e18b72e3cdace9978bddde359335a4b899f306e500013c7094
``sad_tile_shift.sdc``      d4f762635b10552eefe3d007ee77d79bc101fc58bdc74abbe762edfd9176aa9a
``sad_tile_ss.lib``         117432da0ebfd380b1f2426e6e4f9917c26b84b79d59f0c96afefbefecc62b7e
``sad_tile_tt.lib``         129505f43b9251d87ecce429a8cc81be723a5f3f2ecde6a1d331ce991ac80b9e
==========================  ================================================================
