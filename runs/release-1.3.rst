Release 1.3: SRAMs idle in scan shift
=====================================

Release 1.3 keeps the 22 SRAMs idle while ``scan_en`` is high. In release 1.2
each SRAM bank's clock gate took ``scan_en`` as its test enable, so a scan load
clocked every macro on every shift edge with enables, addresses and data from
shifting registers (design review, T10). The bank's gate now takes the bank
enable ANDed with the inverted ``scan_en``, and its own test enable is tied low
(``rtl/sram_256x64.sv``). Functional mode is unchanged. The tile, the clock,
the outline, the pins and the targets of release 1.2 stay as they were.

The layout is release 1.2's routed top changed by an ECO. ``make signoff``
first builds release 1.2's top again from its netlist in ``build/start`` (the
start), with release 1.2's SRAM bank from ``tests/release-1.2``, and the ECO
stage (``flow/final_eco.tcl``) then changes the start's final database. It is
commit ``1623659``. From a fresh clone of that commit with an empty ``build/`` (a
new folder under ``/var/cache``, linked) and an empty home folder, one ``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` (run ``clean-h``) built both levels,
the start and the ECO, ran the sign-off at each level and the project's own
checks, and recorded the run's figures in ``runs/signoff.csv``. Later commits
add only records and documents.

Verdicts
--------

::

    SIGNOFF PASS sad_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mitosis_hdr (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, record
    PASS  frozen       14 of 14 items passed, 393 s
    PASS  faults       1 of 1 items passed, 343 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail own_logic_power_mw: 17.959 (at most 17) [open: ...]

The top's one open item is still its own-logic power goal, now 17.959 mW
against 17.0, listed in ``tb/pending`` with its cause. ``frozen`` and
``faults`` now run at the top and pass. ``record`` wrote the run's figures to
``runs/signoff.csv`` (the top's synthesized cells, cell area, power and timed
endpoints moved with the change). The sign-off lines are in
``runs/reports/sad_tile_signoff.txt`` and ``runs/reports/mitosis_hdr_signoff.txt``.
The whole command took 3,814 s on 15 cores, and a continuous-integration run
of the same commit (10 of 10 checks in 972 s) shared the machine for part of
it.

The project's own checks passed 18 of 18 (``runs/reports/own_checks.txt``):

====================  ======  ==========================================================
Check                 Result  What it showed
====================  ======  ==========================================================
enable-tree           PASS    four register levels from the port to the tiles' L4
reset-x               PASS    400 cycles after reset, no unknown control output
tile-scan-shift       PASS    four chains of 469 flops in the routed tile, no mismatch
top-scan-shift        PASS    40 chains of the routed top, 840 to 843 flops, no mismatch
top-scan-load         PASS    new: 0 SRAM clock edges in a load of 907 shift cycles, 11
                              macros read their preloaded word at the capture edge
sram-gates-shift      PASS    new: ENA and SE at 0 on all 22 SRAM gates with scan_en at 1
flat-timing           PASS    broadcast +135.9 / +52.6 ps, enable +196.6 / +114.3 ps
liberty-vs-flat       PASS    largest difference 2.3 ps (results of ``u_tile_1``)
level-figures         PASS    SLVT 11.5% and 3.9%; skew 10.4 and 73.5 ps at SS
scan-ports            PASS    40 and 4 scan inputs reach only scan-data pins
spare-cells           PASS    765 and 204 spares, all free and in place at every stage
scan-enable-timing    PASS    settled 0.93 ns after a change at SS; hold +112 ps (tile),
                              +190 ps (top) and +284 ps (SRAM gates) at FF
tile-check-floorplan  PASS    0 of 728 pins off the table, 4 chains of 469
top-check-floorplan   PASS    0 of 287 pins off the table, 40 chains of 840 to 843
                              (the start's placement)
top-equivalence       PASS    the ECO's netlist equivalent to the present RTL
handoff-sdc-check     PASS    40 of 40 figures, inputs against the sign-off's
release-base          PASS    new: 7 of 7 views equal to release 1.2's hand-off
====================  ======  ==========================================================

The own checks took 605 s in all.

The metal-only attempt
----------------------

The plan was a change in metal alone on release 1.2's spare cells. The spares
stand in three clusters: two in the hub, at (106.9, 207.5) and (73.3,
226.2) um, and one in the pin channel of the north SRAM groups, at (92.1,
373.0) um. The 12 SRAMs of alternates 2 and 3 stand at the south end of the
spine, 70 to 195 um from the hub's spares, with no spare between. Each bank's
enable is made next to its gate from registers in the south
(``OR2``/``NAND2`` of the read issue and the write queue), so the AND has to
sit on a round trip from the bank to a cluster and back. Three attempts were
judged on the routed start with the stage's own extraction, each in about
25 s, with no cell added, moved or resized and no router marker:

========  ===========================================  ===============================  ==========
Trial     Gating                                       Worst SRAM enables, SS func      Nets
                                                       (ps)                             rewired
========  ===========================================  ===============================  ==========
``m1``    an ``AO22x1`` spare as AND at each gate,     -160.8 alt2 bank 0, -150.6 alt3  83
          one spare inverter of ``scan_en`` a cluster  bank 3, -59.2, -15.2
``m2``    far banks: a ``NAND2x1`` and four            -62.4 alt2 bank 0, -2.2, -0.7    111
          ``INVx1`` in parallel driving the wire
          back (commit ``8de3c0e``)
``m3``    ``m2`` with six inverters on the three       -70.3 alt2 bank 0, -22.7, -22.7  111
          worst banks and their long nets held to
          M6 and M7
========  ===========================================  ===============================  ==========

In ``m2`` (worst path from ``u_read_issue.alt_enable_issue[6]``), the bank's
``OR2x2`` drives 33.6 fF of wire to the hub (128.6 ps), the spare ``NAND2x1``
takes 98.7 ps on that slow edge, the parallel inverters 64.7 ps and the wire
back 41.9 ps, and the 449 ps slew at ``ENA`` raises the gate's setup time to
61.6 ps: arrival 1,254.6 ps against 1,192.2 ps required. The router had
already put 139 of the 181 um of the return wire on M7, so ``m3``'s layer hold
gained nothing, and the extra inverters loaded the NAND2 (143.8 ps on the
falling enable). No gating point nearer the spares exists, because both
terms of each enable are formed in the south. With 62 ps still missing, the
release is a frozen-placement ECO, as planned for that case.

What the next base-layer revision must do: put a spare cluster in the pin
channel of each SRAM group, the two southern ones included, within about
40 um of every SRAM clock gate, and give it ``AND2`` and ``INV`` cells of
drive 2 or more, so that a change to a bank's gating needs no wire out of
its group.

The ECO
-------

Beside each of the 22 SRAM clock gates the ECO places an ``INVx1_ASAP7_75t_R``
on the gate's own ``scan_en`` leaf and an ``AND2x2_ASAP7_75t_R`` of the bank
enable with it, and connects the gate's ``ENA`` and ``SE`` to the AND's
output. The gate then latches the AND's output either way, which equals the
RTL's gate with its test enable tied low. Every start cell is locked while the
new cells are legalized, the fill around them is taken out and placed again,
and the 88 nets whose pins changed are routed again on M2 to M4. The stage
took 21 s.

The stage's own reports (``runs/reports/eco_1.3.txt``) and the sign-off's
``frozen`` figures agree:

============================  =========================================================
Figure                        Release 1.3 against its start
============================  =========================================================
Cells added                   44 (22 ``INVx1_ASAP7_75t_R``, 22 ``AND2x2_ASAP7_75t_R``)
Cells removed, moved,         0, 0, 0 (fill aside: 131 fill cells changed around the new
resized                       cells)
Spares used                   0 of 765 at the top, 0 of 204 in the tile
Nets rerouted                 89: the 88 whose pins changed and one clock leaf
                              (``clknet_leaf_2__021991_``) that the router moved by a
                              jog of about 0.2 um on M3 and M4
Layers changed                M1 to M5 and V1 to V4 (M5 and V4 only where 8 rerouted
                              nets lost their old wires)
Layers unchanged              M6 to M9 and V5 to V9 (held by ``frozen``)
Router markers, antenna,      0, 0, 0
wiring faults
============================  =========================================================

The ECO stage stops on any net rewired outside its own list unless the
Makefile names it (``ECO_MOVED_NETS``), and the clock leaf is the one named.

The sign-off's ``frozen`` check compares the final DEF with the start's: it
keeps ``placement``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``,
and the layers M6 to M9 and V5 to V9 (``signoff/mitosis_hdr.toml``). Its
``moved_cell`` fault moves one placed cell by a site in a copy of the final
DEF, and the check fails on it:

::

    pass placement: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass clock_tree: 0 changes
    pass layer/M6 ... layer/V9: 0 changes (9 items)
    figures: cells_added=44 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=89
    pass moved_cell: caught by frozen:placement: 1 changes: _050303_ (was 90.072 346.14 R0, is 90.126 346.14 R0)

These lines are from ``signoff run --only frozen,faults -v`` on the
development build of ``171b483``, whose final DEF equals ``clean-h``'s; the
release run prints only the verdicts above. A first table that excepted the
fill cells failed there ("frozen.except names that match no change:
FILLER_*"), because the placement item does not count fill, and the
exception was dropped.

The start against release 1.2
-----------------------------

``make release-base`` compares the start's GDS and routed netlist and the
tile's GDS, LEF and Liberty views with release 1.2's hand-off SHA-256 values
(``tests/release-1.2/handoff.sha256``):

=====================  ================================================================  ======================================
View                   SHA-256, release 1.2's hand-off and ``clean-h`` alike               Built file
=====================  ================================================================  ======================================
``mitosis_hdr.gds``    1f5caaf8cef38e8b6cf0b8c3c239ecc2555266ecd6c96fbaea0b6a2925e166f2  ``build/start/mitosis_hdr/8_final.gds``
``mitosis_hdr.v``      49d321378b2b5521e5479010f986b9cbacb24dfce25a16958441b6639a23987c  ``build/start/mitosis_hdr/8_final.v``
``sad_tile.gds``       9212e43091b28b40aaf59e4ac40de7519baf2fa789770523fe060db504c57c55  ``build/sad_tile/8_final.gds``
``sad_tile.lef``       edc0ef33dc21a057512f0e015cf4381304894fb3addc850308e49f2b1a15855e  ``build/sad_tile/views/sad_tile.lef``
``sad_tile_ss.lib``    117432da0ebfd380b1f2426e6e4f9917c26b84b79d59f0c96afefbefecc62b7e  ``build/sad_tile/views/``
``sad_tile_tt.lib``    129505f43b9251d87ecce429a8cc81be723a5f3f2ecde6a1d331ce991ac80b9e  ``build/sad_tile/views/``
``sad_tile_ff.lib``    e7c0260387595037aa82819af45277dc7f452b479312aca709963d44868b42f1  ``build/sad_tile/views/``
=====================  ================================================================  ======================================

The check printed "7 of 7 views equal to tests/release-1.2/handoff.sha256"
(``runs/reports/own_checks.txt``).

It failed on a start rebuilt with one row of the top's pin table moved by
0.512 um, in the GDS and the netlist (``runs/spare-and-base-checks.rst``).

SRAMs in shift
--------------

``make top-scan-load`` loads all 40 chains of the routed top for 907 shift
cycles from an unknown state, lets ``scan_en`` fall and runs two capture
cycles, counting each macro's clock edges and comparing a read at the capture
edge with the word preloaded at its address. ``make sram-gates-shift`` holds
``scan_en`` at 1 and reads the timer's constant at each gate's ``ENA`` and
``SE``. Both fail on release 1.2's routed netlist (``runs/reports/scan_load.txt``,
``runs/reports/sram_gates.txt``).

===========================================  =======================  =======================
Figure                                       Release 1.2              Release 1.3
===========================================  =======================  =======================
SRAM clock edges in one load (907 shift      907 at each of 22        0 at each of 22
cycles, ``make top-scan-load``)
SRAM gate pins with ``scan_en`` at 1         ``ENA`` unknown, ``SE``  ``ENA`` 0, ``SE`` 0
                                             1                        (all 22)
SRAMs' clock energy in ``shift``, Liberty    5.92 mW (22 x 2.69 pJ    0
views at 100 MHz                             a cycle)
Read at the capture edge                     unknown or overwritten   11 of 11 reads equal
                                             words at 9 of 11         to the preloaded word
                                             reading macros (same
                                             load)
Change of ``scan_en`` into the SRAM gates,   +5,011.8 ps at ``SE``    +4,970.1 ps
setup at SS
Change of ``scan_en`` into the SRAM gates,   +265.4 ps at ``SE``      +283.8 ps
hold at FF
``scan_en`` delay to the SRAM gates' input,  (at ``SE``)              533 to 822 ps, slew
SS                                                                    76 ps at most
===========================================  =======================  =======================

The clock energy is the Liberty view's internal energy of the macro's clock
pin, 1.345 pJ on each edge, times two edges a cycle, 22 macros and 100 MHz.
Release 1.2's figures of the change of ``scan_en`` at the gates come from the
design review's sessions on the start (E2), the rest from ``clean-h``
(``runs/reports/sram_gates_1.3.txt``, ``runs/reports/scan_load.txt``).

Before and after
----------------

"Before" is release 1.2's run ``clean-g`` (commit ``9bc421f``), "after" run
``clean-h``. The SRAM gates' figures of release 1.2 come from the start of
``clean-h``, which is release 1.2's layout byte for byte.

==========================================  ============================  ============================
Figure                                      Release 1.2                   Release 1.3
==========================================  ============================  ============================
SRAM clock edges in one load                907 at each macro             0
SRAM enables, worst setup at SS (``func``)  +192.7 ps (ref bank 3)        +159.3 ps (ref bank 3)
SRAM enables, worst hold at FF (``func``)   +84.7 ps (alt2 bank 4)        +99.3 ps (alt2 bank 4)
Change of ``scan_en``, setup SS / hold FF   top +4,816 / +190 ps, tile    top +4,815 / +190 ps, tile
                                            +2,429 / +112 ps              +2,429 / +112 ps
``scan_en`` settled after a change, SS      0.93 ns                       0.93 ns
``scan_en`` repeaters, tile / top           138 / 1,174                   138 / 1,174
Longest scan chain, lockups top / tile      843 flops, 70 / 0             843 flops, 70 / 0
Cells in the final DEF, top                 73,810                        73,854 (+44)
Spares used, top / tile                     0 / 0                         0 / 0
Power, tile, workload at TT                 4.004 mW                      4.004 mW
Power, top's own logic                      17.954 mW                     17.959 mW (+0.03%)
Power, whole engine                         133.8 mW                      133.8 mW
Setup at SS, tile / top                     +6.9 / +66.8 ps               +6.9 / +66.8 ps
Hold at FF, tile / top                      +5.6 / +6.2 ps                +5.6 / +6.2 ps
``shift`` setup at SS, tile / top           +2.44 / +3.70 ns              +2.44 / +3.70 ns
Outline, tile / top                         4,730.9 / 92,279 um2          4,730.9 / 92,279 um2
SLVT share, tile / top                      11.5% / 3.9%                  11.5% / 3.9%
Clock skew over registers, SS               tile 10.4, top 73.5 ps        tile 10.4, top 73.5 ps
Registers' clock slew at TT, tile / top     36.5 / 51.1 ps                36.5 / 51.1 ps
Static IR drop, tile / top                  0.27% / 0.77%                 0.27% / 0.77%
Flat broadcast, setup SS / hold FF          +135.8 / +52.6 ps             +135.9 / +52.6 ps
Flat enable (L2 to tile L3)                 +196.6 / +114.3 ps            +196.6 / +114.3 ps
Tile's Liberty against flat timing          2.3 ps                        2.3 ps
Stall latency, rate, backpressure           4 levels, 121 cycles, passes  4 levels, 121 cycles, passes
Hand-off SDC check                          40 of 40                      40 of 40
Routing markers, DRC                        0, sign-off ``drc`` passes    0, sign-off ``drc`` passes
Start and tile against release 1.2          not compared                  7 of 7 views equal
==========================================  ============================  ============================

The SRAM gates' enables in ``func`` lose 25 to 42 ps of setup to the AND and
gain 10 to 17 ps of hold (``runs/reports/sram_gates_1.3.txt``); the top's
worst paths are elsewhere and did not move.

Hand-off
--------

``make handoff`` on the same build (377 s, most of it the hand-off check
again: 40 of 40 figures pass) gathered 14 views. The tile's nine are release
1.2's byte for byte, and the top's five are new. Their checksums (SHA-256):

==========================  ================================================================  =========
View                        SHA-256                                                           Against
                                                                                                  1.2
==========================  ================================================================  =========
``mitosis_hdr.gds``         16762150162edeaad85a8a9ed9995c6a1832fa23e8dfd4c993dd2b3a2cbef7bc  new
``mitosis_hdr.spef``        adeb6575fcc4246f74ada66b2a47bd48a733a5b70eaa5a32efd017e87950dc67  new
``mitosis_hdr.v``           f33d6852739e73769bcb82759aca681280686a1b74b706552d55acb975ff8399  new
``mitosis_hdr_func.sdc``    acba69714444ce7eeacb78adffd7cf636252b7e51a57ef239ae9d781f77ae32c  new
``mitosis_hdr_shift.sdc``   fc974bc25edf07b20f5a4f60be190b3b01b91ebf464e966e7744557f9e8d511c  new
``sad_tile.gds``            9212e43091b28b40aaf59e4ac40de7519baf2fa789770523fe060db504c57c55  same
``sad_tile.lef``            edc0ef33dc21a057512f0e015cf4381304894fb3addc850308e49f2b1a15855e  same
``sad_tile.spef``           bcede337957f05c56a4c3e0cd719d388312b00f51977f3e0fd6244f6778590b0  same
``sad_tile.v``              39b5469b8db048971b998b9f273fa794f0d01dd72d7fddbe8c2a456d5ba15dd9  same
``sad_tile_ff.lib``         e7c0260387595037aa82819af45277dc7f452b479312aca709963d44868b42f1  same
``sad_tile_func.sdc``       a8fe7fee5ba4c0e18b72e3cdace9978bddde359335a4b899f306e500013c7094  same
``sad_tile_shift.sdc``      d4f762635b10552eefe3d007ee77d79bc101fc58bdc74abbe762edfd9176aa9a  same
``sad_tile_ss.lib``         117432da0ebfd380b1f2426e6e4f9917c26b84b79d59f0c96afefbefecc62b7e  same
``sad_tile_tt.lib``         129505f43b9251d87ecce429a8cc81be723a5f3f2ecde6a1d331ce991ac80b9e  same
==========================  ================================================================  =========


Power
-----

The top's own logic rose by 0.005 mW to 17.959 mW (+0.03%), within the 1%
that the release allows. By the sign-off's instance table
(``runs/reports/power_1.3_mitosis_hdr.txt``), the 22 ANDs add 0.003 mW to the
other combinational cells, and the SRAM clock gates 0.002 mW, most likely
because their ``SE`` pins now switch with the enable where they sat at the
constant ``scan_en`` before (not broken down further); the 22 inverters sit on a constant
``scan_en`` in the workload and draw nothing. The SRAMs' clock energy on the
workload is 17.829 mW, as in release 1.2, because ``func`` is unchanged.

Runs
----

===========  ===========  ================================================================
Run          Commit       What it decided
===========  ===========  ================================================================
``m1``       working      metal-only with one ``AO22x1`` spare a gate: four gates miss
             tree         setup, by up to 160.8 ps
``m2``       ``8de3c0e``  parallel inverters as drivers: alternate 2's bank 0 still
                          misses by 62.4 ps
``m3``       working      more inverters and M6/M7 wires make it worse (-70.3 ps), so
             tree         metal alone cannot close and the release places new cells
``p1``       working      the frozen-placement ECO meets timing (+159.3 ps at the gates,
             tree         top unchanged), 0 markers
dev-13       ``171b483``  the development build's top sign-off: only ``levels`` failed
                          (a copied tile report older than the RTL) and the power goal
                          open; the first ``[frozen]`` table's fill exception failed
``clean-h``  ``1623659``  the release run above
===========  ===========  ================================================================

The rows are in ``runs/runs.csv``. The trials ran the ECO stage on
``clean-g``'s final database and are judged on the stage's own extraction.

What failed or went unchecked
-----------------------------

* Release 1.3 is not metal-only. Every cell of release 1.2 stands in its
  place and M6 to M9 are untouched, but 44 cells were added, so
  ``base_layers`` cannot be kept. The spare placement of release 1.2 could
  not reach the southern SRAM groups in time (above).
* The top's own-logic power goal is still missed (17.959 mW against 17.0),
  as listed in ``tb/pending``. The ECO's 44 cells added about 0.005 mW.
* The scan load simulation has no delays: it cannot show a glitch from skew
  between ``scan_en`` and the clock at the new ANDs, which the sign-off's
  ``shift`` timing covers instead. It lets ``scan_en`` fall at one time in
  the cycle, does not check the stored word of a write at the capture, and
  does not unload the response.
* The sign-off's ``equiv`` and ``rtl`` and ``make top-equivalence`` compare
  with ``scan_en`` at 0, where release 1.2's netlist would also pass; the
  change is seen by ``make sram-gates-shift`` and ``make top-scan-load`` only.
* The ECO drives the gates' ``SE`` from the AND where the RTL ties it low.
  The gate's function is the same, but a later synthesis of the RTL gives
  these 22 pins a tie (design review, E10).
* The router moved one clock leaf outside the ECO's nets. It is allowed by
  name; latency moved by 0.1 ps at most.
* ``make release-base`` holds only while the tools give the same bytes. It
  compares seven views, not the SPEF or the hand-off SDCs.
* The floorplan and scan-port checks still tell spare flops by name (design
  review, T6, in part).
* ``signoff run --release`` has not been run. The tile against release 1.0
  is still not proved (release 1.1's listed miss).
* The power breakdown was made again for the top only
  (``runs/reports/power_1.3_mitosis_hdr.txt``); the tile is release 1.2's and
  keeps ``runs/reports/power_1.2_sad_tile.txt``.
