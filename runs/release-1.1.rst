Release 1.1: power
==================

Release 1.1 takes power out of the logic of both levels and keeps the clock,
the outline, the function and the throughput of release 1.0. It is commit
``e89f665``. From a fresh clone of that commit with an empty ``build/`` (a new
folder under ``/var/cache``, linked) and an empty home folder, one ``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` (run ``clean-f``) built both levels
to GDS, ran the sign-off at each level and the project's own checks, in 3,149
s on 15 cores (a continuous-integration run shared the machine for its first
965 s). The run recorded its figures in ``runs/signoff.csv``, since
the power work moved them. Later commits add only records and documents.

Verdicts
--------

::

    SIGNOFF PASS sad_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mitosis_hdr (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  goals        2 of 3 items passed, 0 s
            fail own_logic_power_mw: 17.948 (at most 17) [open: ...]

The tile met both of its goals (power 4.103 mW against 4.75, outline). The top
met its outline and rate goals and missed the own-logic power goal, 17.948 mW
against 17.0; that item is on the pending list, so the top's verdict is OPEN
rather than FAIL, and every other check at both levels passed. The pending
list is ``tb/pending``, under the lock, since the sign-off reads one list
only; ``signoff/`` holds none.
The project's own checks passed 10 of 10:

===================  ======  =========================================================
Check                Result  What it measured
===================  ======  =========================================================
enable-tree          PASS    four register levels from the port to the tiles' L4
reset-x              PASS    400 cycles after reset, no unknown control output
tile-scan-shift      PASS    four chains of 469 flops in the routed tile, no mismatch
top-scan-shift       PASS    40 chains of the routed top (469 to 2,337 flops)
flat-timing          PASS    broadcast +114.9 / +51.5 ps, enable +280.5 / +90.2 ps
                             (setup at SS / hold at FF); worst +11.6 / +7.7 ps
liberty-vs-flat      PASS    largest difference 2.6 ps (results of ``u_tile_4``)
level-figures        PASS    SLVT 15.9% and 3.8%; skew 10.0 and 72.9 ps at SS
scan-ports           PASS    40 and 4 scan inputs reach only scan-data pins
top-equivalence      PASS    equivalent, 6,689 compare points, in 18 s
handoff-sdc-check    PASS    32 of 32 figures; the tile's worst set by its inputs
===================  ======  =========================================================

Four runs of the whole ``make signoff`` led to it:

=========  ===========  ===================================================================
Run        Commit       Outcome
=========  ===========  ===================================================================
pins-a     ``4eca096``  stopped in the top's detailed routing, about 100 markers at the
                        tiles' east-edge pins after 32 iterations (below, The tile's pins)
clean-d    ``5b6e1d8``  SIGNOFF PASS at the tile; the top failed the electrical check,
                        since the repair after the clock tree had taken the buffer off
                        ``rst_n`` and driven a NAND2 from the port (``port_buffers``).
                        The top now keeps every port buffer (``0ecfbce``), and its
                        clock-tree stage reruns when those settings change (``7d811ac``)
clean-e    ``3d21154``  SIGNOFF PASS at the tile, SIGNOFF OPEN at the top on the power
                        goal alone; own checks 9 of 10: the hand-off check held each
                        level's worst slack equal on both sides, and in the tile the
                        input paths, which the hand-off files time 2% pessimistically,
                        had become the worst (``c25c720`` allows that and names the row
                        that sets it); 2,950 s
clean-f    ``e89f665``  the release run, above; its layouts, GDS and DEF, equal those of
                        ``clean-e`` byte for byte
=========  ===========  ===================================================================

A first start of ``clean-e``'s command on ``7d811ac`` was cut off with its
machine before the top's sign-off had ended, and left no record; the only
commit between the two is a note in ``tools/README.rst``. ``runs/runs.csv``
has a row for every stage of both levels from ``clean-f``, written by
``scripts/stage_rows.py``, and the sign-off and own-check output is in
``runs/reports/sad_tile_signoff.txt``, ``runs/reports/mitosis_hdr_signoff.txt``
and ``runs/reports/own_checks.txt``.

Hand-off views
--------------

``make handoff`` gathered these from the release run's build in 68 s, with a
``SHA256SUMS`` file that lists them. The tile's GDS equals that of run
``clean-d`` byte for byte, and both levels' GDS and DEF equal those of run
``clean-e``.

=========================  ===========  ================================================================
File                       Bytes        SHA-256
=========================  ===========  ================================================================
``mitosis_hdr.gds``        160,180,176  8f2875ec7d2825571423d51dbad04c50599f9ce20e3539501dc82dad4fc26df5
``mitosis_hdr.spef``       178,254,993  1bb4796a1a0b9e500fd205ac7b2523f259966ede37671bc4c3a4ece0d52bb6d8
``mitosis_hdr.v``           10,086,554  38ef99a88b6cdefa3b2b2d8012b09de916ade3ddadeb500f3c8c119b79525f23
``mitosis_hdr_func.sdc``        17,749  1b024f7593c4f21ab25501ad1d2ed37140d3f73814ea49e024f944fd391f17d9
``mitosis_hdr_shift.sdc``       16,041  c124debefd29c3d29a239ca4aa3dca4fb91cbc907798c16ec4e0afb94dac2b9f
``sad_tile.gds``            24,013,844  c3f525715f51e27e7c9377262932af2e649b34101b2d23f75364a2dc72505d82
``sad_tile.lef``             1,016,545  10bfd76a233d10c3de42a90c6e9ec83cbd7abe1b080524259857b16f0f7205ca
``sad_tile.spef``           19,932,072  7e3a70843903755fa77ba1f50be468bd32e7ad07900b6e8c876c301c13d09d51
``sad_tile.v``               2,123,323  a722cb161b4462079d96749edd16f095b8765f389a0c8f88c6dd06e212bdc8d2
``sad_tile_ff.lib``          1,962,190  28209011320355a97f554f675caeecd4e64c20ecc3f3c6fdf642cc533207a733
``sad_tile_func.sdc``           35,178  8237d6705a0fcb6e7770c6f69d7c2be2c22c454f74ede9a785922de7c7127403
``sad_tile_shift.sdc``          35,183  cafcce2a576af73dd65f5b16cfcc5c4ade17fe3458b4166f91492e58529947f2
``sad_tile_ss.lib``          1,866,786  3ef3044e6ef0937cc4497ca11f1860fd828dd18444506e6068eaea09186df6fa
``sad_tile_tt.lib``          1,944,859  35bb2c3ebaba351b48861ad66376c922e7fc32ab9047154d34b75bdafeb22f45
=========================  ===========  ================================================================

The GDS of the top holds the tiles' layouts and leaves the 22 SRAMs as empty
cells. The constraints are one file per level and mode with every value
written out, valid for setup at SS and hold at FF. ``doc/integration.rst``
tells how to use each view.

Where the power went
--------------------

Power is the sign-off's, on the bench's ``workload`` run (7,527.5 ns) at TT:
``power_mw`` and its parts at each level. The top's own logic is
``clock_power_mw + sequential_power_mw + combinational_power_mw``, without
the tiles and SRAMs.

``runs/reports/power_1.0_sad_tile.txt`` and
``runs/reports/power_1.0_mitosis_hdr.txt`` sort release 1.0's sign-off
instance tables (run ``clean-c``) with ``scripts/power_breakdown.py``.

At the tile, registers drew 2.336 of 5.305 mW, and the S1 ``difference`` bank
alone 1.272 mW in 1,920 flops. The data banks were already clocked only while
their valid was high (``difference`` in 30.6% of cycles), so the flops drew
about half of the 1.27 uW of a flop clocked every cycle; the bank existed only
as a pipeline cut at the widest point of the datapath. The window register
also took every window row, 44% of cycles, though 1,008 of the 3,312 rows that
each tile sees in the workload come without a reference row and were rippled
through the whole difference array for nothing.

At the top, the own logic drew 21.24 mW: data repeaters 7.46 mW, registers
6.71, clock buffers 4.71 and the rest of the logic 2.15. Most of the repeaters'
power is the switching of the long wires they drive (6.3 of 7.7 mW in the
flow's report on release 1.0's routed top); the broadcast row alone drew 2.32
mW in 5,071 repeaters, its 300 bits reaching eight tile pins each over about
630 um of wire. 1,361 flops ran on the free clock and drew 1.79 mW (about 1.3
uW each), and the 173 leaf buffers that served them 1.67 mW: configuration,
frame and row counters of the input stage, the line buffers' write addresses
and the write queues' pointers, which change in a few percent of cycles. Behind
gates that are open in every enabled cycle sat 677 more such flops of the read
issue, patch reader and search sequencer (0.88 mW). The clock tree had up to 12
levels and 2,268 buffers, at a 50 ps slew and 25 ps skew aim. The 8,960
write-queue entry flops drew 0.56 mW of internal power while clocked in under
1% of cycles, because their data pins followed every word on the line buffers'
write bus. The SRAMs' Liberty draws 1.345 pJ on every clock edge, enabled or
not: 2.86 mW a bank, 62.85 mW for the 22, with a bank enabled in 20%
(alternates) or 43% (reference) of cycles.

What changed, and what each step gave
-------------------------------------

Each idea was judged first at placement or the clock-tree stage with the
flow's own power report (``make top-power``, which reads the last sign-off's
workload activity), and then on a trial layout to GDS with the sign-off's
power check. The flow's report read release 1.0's routed top at 21.60 mW
against the sign-off's 21.24. Renamed or re-clocked registers keep the old
activity in it, so the RTL changes were judged by the sign-off alone.

The tile (trials in a worktree on ``a4ef7bc``, sign-off power on each layout):

============================================================  =======  ======================
Tile trial                                                    mW       comb / seq / clock
============================================================  =======  ======================
release 1.0                                                   5.305    2.246 / 2.347 / 0.712
difference bank removed, ``(a > b) ? a - b : b - a`` summed   5.061    3.519 / 1.118 / 0.424
comparator form, window copy with every reference row         4.892    3.079 / 1.310 / 0.502
same at placement density 0.80                                4.766    3.015 / 1.291 / 0.460
window register kept only for lone windows                    4.612    3.020 / 1.160 / 0.433
subtraction with conditional inversion                        4.046    2.489 / 1.124 / 0.434
same with the pins at release 1.0's places (release 1.1)      4.103    2.552 / 1.123 / 0.428
============================================================  =======  ======================

Removing the bank alone gained little: the merged adder cone switched on
every window row and came out larger and more buffered than the two cones it
replaced. The window copy taken with each reference row, and the subtraction
form (40 subtractors into one 14-bit sum of eight rows, 16,716 cells against
18,947), brought it down. The groups overlap: clock buffers count as
combinational and flops' clock pins as sequential.

The top (worktrees on the commits named; own logic in mW, the flow's report
at the clock-tree stage or the sign-off on a routed trial):

==============================================================  ===========  =====  ========
Top trial                                                       Base         Flow   Sign-off
==============================================================  ===========  =====  ========
release 1.0                                                     ``caf67d5``  20.80  21.24
signal wires estimated as M5                                    ``a4ef7bc``  21.00
clock slew aim 70 ps                                            ``a4ef7bc``  20.03
and skew aim 40 ps                                              ``a4ef7bc``  19.94
and ``repair_timing -recover_power 100``                        ``a4ef7bc``  19.99
and power-priced placement on the workload's port activity      ``a4ef7bc``  20.34
clock slew 70 ps, skew 40 ps (committed, ``dbc9c29``)           ``a4ef7bc``  19.83  20.22
and placement density 0.70                                      ``a4ef7bc``  19.99
and write-queue isolation                                       ``1c4ed9f``         19.99
and SRAM clock gates                                            ``1c4ed9f``         19.78
all of the above with the new clock gates (release 1.1's RTL)   ``dbc9c29``         17.77
==============================================================  ===========  =====  ========

The wire estimates, the power recovery, the power-priced placement and the
denser placement gained nothing and were dropped. The clock tree's new aims
took 2,268 buffers on 12 levels down to 1,855 on 8 on that trial (1,760 in
the release run), and the registers' clock slew at TT to 46.4 ps against the
limit of 60 (47.5 ps in the release run). The 38 new gates of the
input stage, line buffers, search sequencer, patch reader and output FIFO,
with the write queues' pointer gates, took the free-clocked flops from 1,361
to 368. With the SRAM clock gates the SRAMs' Liberty power fell from 62.85
to 17.92 mW on the trial, which the own logic does not count.

The tile's pins
~~~~~~~~~~~~~~~

The first release run (on ``4eca096``) stopped in the top's detailed routing:
about 100 shorts and spacing markers on M3 and M4 stayed at the tiles'
east-edge pins (x = 56.70 and 168.23 um, on all eight tiles) through 32
iterations. The floorplan places the tile's pins afresh from the netlist,
and the new netlist had moved 325 of its 730 pins. The top had been laid out
around release 1.0's pin places. Two trials routed clean: the tile at a
placement density of 0.68 with the new pins (tile 4.162 mW), and the tile at
0.80 with its east-edge pins held at release 1.0's places (tile 4.103 mW,
setup +13.4 ps, hold +7.5 ps in the sign-off). Release 1.1 keeps the second
(``5b6e1d8``): ``flow/sad_tile_pins.tcl``, written by
``scripts/tile_pin_positions.py`` from release 1.0's tile floorplan, places
them.

Before and after
----------------

From the sign-off runs ``clean-c`` (release 1.0) and ``clean-f`` (release
1.1), in mW, by ``scripts/power_breakdown.py``; ``runs/reports/power_1.0_*.txt``
and ``runs/reports/power_1.1_*.txt`` hold the breakdowns. The classes are the
breakdown's, by cell: a flop's clock pin counts with the registers, so the
sign-off's own split (clock, sequential, combinational) differs from them.

==============================  ============  ============  ============  ============
Class                           Tile 1.0      Tile 1.1      Top 1.0       Top 1.1
==============================  ============  ============  ============  ============
registers                       2.336         1.112         6.714         5.124
clock buffers                   0.695         0.408         4.707         3.090
clock gates                     0.018         0.019         0.163         0.315
latches                         0.011         0.012         0.051         0.062
data repeaters                  0.982         0.986         7.458         7.221
other combinational             1.264         1.566         2.146         2.135
total (tile) / own logic (top)  5.305         4.103         21.239        17.948
==============================  ============  ============  ============  ============

The top's own logic by unit and class, from the breakdowns (registers and
clock gates by unit; repeaters, other logic and clock buffers have flat names
and stand in their own rows):

============================  ==========  ==========  ==========
Unit                          1.0         1.1         Change
============================  ==========  ==========  ==========
repeaters and logic           9.656       9.418       -0.238
clock network                 4.707       3.090       -1.617
``u_input_side``              3.756       2.669       -1.087
``u_read_capture``            0.751       0.699       -0.052
``u_broadcast``               0.395       0.410       +0.015
``u_read_issue``              0.394       0.398       +0.004
``u_output_fifo``             0.337       0.335       -0.002
``u_patch_reader``            0.327       0.093       -0.234
``u_window_aligner``          0.259       0.260       +0.001
``u_search_sequencer``        0.166       0.084       -0.082
``u_patch_aligner``           0.145       0.148       +0.003
``u_output_stage``            0.139       0.137       -0.002
``u_reference_aligner``       0.134       0.135       +0.001
``u_result_collector``        0.030       0.031       +0.001
``u_stall_enable``            0.015       0.015       +0.000
``u_descriptor_queue``        0.013       0.013       +0.000
``u_consensus``               0.005       0.005       +0.000
``u_block_queue``             0.005       0.005       +0.000
``u_reset_pipeline``          0.004       0.004       +0.000
============================  ==========  ==========  ==========

The top's goal
--------------

The top's own logic came to 17.948 mW, 15.5% below release 1.0's 21.239 and
0.95 mW over the goal of 17.0 (run ``clean-d``, whose top still lost the
buffer on ``rst_n``, read 17.882). It stands in ``tb/pending`` as
``mitosis_hdr:goals:own_logic_power_mw``. Three attempts went into it, each
at a cause that the instance table showed:

1. The clock network: the tree's slew and skew aims (4.71 to 3.81 mW of clock
   buffers on a trial), then 38 clock gates on registers that hold their value
   and gates on the write queues' pointers (1,361 free-clocked flops to 368).
2. Data that nothing captures: the write queues' entries isolated from the
   write bus, and the SRAM banks' clocks gated by their enables.
3. The wires: estimates on upper-layer resistance, a denser placement, the
   router's power-priced placement on the workload's port activity, and power
   recovery after the clock tree. None of these gained anything at the
   clock-tree stage, and none was kept.

What is left is mostly the switching of long wires. The data repeaters draw
7.22 mW, and the broadcast row alone about 2.5 mW with its register (4,980
repeaters, 2.23 mW, and 300 flops, 0.28 mW): 300 bits
that reach eight tile pins each, over about 630 um of wire per bit, change
with every window row (44% of cycles). Its wire length follows from the tiles
standing in two columns of four along the spine, and its activity from the
data, so shortening it would take a change to the broadcast's architecture
(a second register level per column, for example), which changes the
latency at the tiles' ports and so falls outside this release. The next
largest are the input side's datapath at 82% of cycles (normalizer and beat
registers, 0.9 mW with their wires) and the output register's wires across
the east tile column (0.5 mW).

Port-path slacks: the sign-off against the project's sessions
--------------------------------------------------------------

Release 1.0's sign-off read port-path slacks up to 28 ps higher at the tile's
outputs and 52 ps higher at the top in ``shift`` than the project's own
sessions. The cause is how the two timers read the port budget's reference
pin, the clock pin of the register nearest the mean arrival. The sign-off's
timer captures an output's setup check at the reference's late arrival, with
the same delays as the launching clock and no reconvergence credit; the
router's timer captures it at the early arrival and gives the credit back. The
gap is the reference's early-to-late spread less that credit: 32.3 - 7.2 =
25.1 ps at the tile and 57.0 - 17.1 = 39.8 ps at the top. The rest comes from
the sign-off's own extraction (data about 4.2 ps faster, the top's tree 1.7%
slower at SS) and from the reference register that each picks. Driving cell,
load, propagated clock and port delays are the same in both.

The tile's ``ref_out_row[8]`` in ``func``, setup at SS, release 1.0's layout,
capture side (the sign-off's side is an OpenSTA session on the sign-off's
layout, Liberty and SS extraction, which gives its item ``output_setup/func/SS``
exactly)::

    project                                          sign-off
    1161.7561 ^ difference[1794]$_DFF_P_/CLK         1192.4946 ^ difference[1343]$_DFF_P_/CLK
     -30.0000   clock uncertainty                     -30.0000   clock uncertainty
       7.2721   clock reconvergence pessimism           0.0000   clock reconvergence pessimism
    -700.0000   output external delay                -700.0000   output external delay
     439.0283   data required time                    462.4947   data required time
     411.2426   data arrival time                     407.0173   data arrival time
      27.7857   slack (MET)                            55.4773   slack (MET)

The top's ``scan_out[0]`` in ``shift``, setup at SS::

    project                                          sign-off
    10370.7227 ^ ...slot[1].stored_data[6]/CLK       10435.5049 ^ ...frame_entry_height[16]/CLK
       16.8051   clock reconvergence pessimism           0.0000   clock reconvergence pessimism
     1509.9169   data arrival time                    1505.6807   data arrival time
     3347.6118   slack (MET)                          3399.8242   slack (MET)

Outputs of the hand-off constraints are therefore more pessimistic than the
sign-off (by 9.3 ps or more at the corners they are written for). Inputs were
not: timed on the sign-off's own layout and extraction, release 1.0's
hand-off files read the top's input setup 7.29 ps (``func``) and 5.21 ps
(``shift``) more optimistic than the sign-off, and the tile's input hold
0.56 ps, because the arrivals in them came from the router's extraction. The
hand-off writer now adds 2% of the arrival to an input's setup budget and
takes 2% off for hold (``1c4ed9f``), after which no port path was optimistic
on release 1.0's layout (smallest margin 1.32 ps). At corners other than SS
for setup and FF for hold the files are not valid, as their headers say.

Equivalence
-----------

Release 1.1's RTL against release 1.0's, ``scan_en`` at 0:

* ``make top-release-equivalence`` proves each changed unit of the top at its
  own ports, with its instances' parameters: output FIFO, patch reader,
  search sequencer, write queue (8 and 6 entries), input stage, both line
  buffers with the SRAM bank as a box, and the bank with the macro's model
  read as RTL. All nine are EQUIVALENT, in 334 s at four threads from an empty
  folder (run on ``5daec89``, whose RTL is release 1.1's). A write queue whose
  pointer gate lost its reset term, and one isolated with ``~push``, came out
  NOT-EQUIVALENT. The top follows by composition, since ``mitosis_hdr.sv``
  and every other module but the tile are unchanged; no tool checked that step.
  The bank's proof reads a copy of the model that holds its output on an edge
  without enable, one of the values its x allows, because with the x left to
  the checker it stayed undecided after 1,641 s.
* The whole top against release 1.0 in one job, with clock gates read as
  enables, was undecided (exit 2, "no relation between the registers was
  found") after 2,674 s; so was it with ``search: moved``.
* The tile against release 1.0 (``make tile-release-equivalence``) is a miss:
  INCONCLUSIVE (exit 2) after 2,317 s on the tile synthesized from release
  1.1's RTL, "no relation between the registers was found", as in three earlier
  runs on the same RTL before its pins were held. The new tile's registers
  equal the old ones only while their valid flags are set.
  ``tests/test_tile_retiming.py`` runs both tiles side by side on random rows,
  windows, stalls and resets, comparing every output every cycle; it passes,
  and fails on seven planted faults.
* The routed netlists against the release 1.1 RTL pass in the release run:
  the sign-off's ``equiv`` and ``rtl`` checks at both levels, ``make
  top-equivalence`` among the own checks, and ``make tile-equivalence`` in
  continuous integration.

The locked bench passed at both levels. Coverage is 100% of lines and
branches at the tile, and 100% of lines and 98.9% of branches at the top. The
mutant check caught 29 of 30 and 16 of 20 in control logic at the tile, and 29
of 30 and 20 of 20 at the top; the README's Verification section gives each
survivor with its reason.

What failed or went unchecked
-----------------------------

* The top's own-logic goal is missed (above), and stands in ``tb/pending``.
* The tile against release 1.0 is not proved (undecided); the side-by-side
  test stands in. The top against release 1.0 is proved unit by unit, and the
  step to the whole top is an argument that no tool checked.
* Power comes from a simulation without cell delays, so glitch power is left
  out; the tile's deeper S1 stage has more of it than before, by an amount
  not measured.
* The flow's own power report at placement reads the last sign-off's activity
  by pin name, so it cannot judge RTL changes; those were judged by the
  sign-off on trial layouts.
* The four-state reset run cannot see a clock gate that lacks its reset term
  (design review, P19); the units' equivalence proofs do see it.
* The SRAMs' power stays an estimate (Liberty clock energy plus the limits'
  3 mW each), and is counted twice over in the total.
* The tile's setup margin at SS fell from +30.6 ps in release 1.0 to +13.4 ps,
  in its S1 stage.
* The hand-off constraints' input margin of 2% was sized on release 1.0's
  layout; nothing checks the inputs against the sign-off on later layouts.
* The hand-off check's rule for a level's worst slack changed in this release
  (``c25c720``), after it failed on release 1.1's tile: a lower figure now
  passes where one of the hand-off side's port rows gives it. The check does
  not time the paths between registers on their own, so it takes them as
  unchanged by the port delays, which the hand-off files alone set.
* The layout stage's drop report in the tile runs on the default activity,
  which reaches the whole new datapath (43.5 mW), and reads 3.18% against the
  sign-off's 0.26% on the workload; only the sign-off's figure is judged.
* Crosstalk is not analysed, the DRC deck runs on sampled windows, and
  ``signoff run --release`` was not run, as in release 1.0.
* The design review's benches (the top against release 1.0 side by side, the
  SRAM bank against release 1.0's) ran outside the repository and are not
  part of it.
