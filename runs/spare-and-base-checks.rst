Spare-cell and release-base checks
==================================

Release 1.3 keeps release 1.2's tile, rebuilds release 1.2's top from its
netlist as the start, and changes the start by an ECO. Two of our own checks
could not see two kinds of change (design review rows T6 and T7). The
spare-cell check took any cell named ``spare_*`` for a spare and failed every
spare wired to logic, so it could not list the spares a fix had used, and it
reported a renamed spare only as missing. A changed row of a pin table moves its
pin in the layout, and the floorplan check compares that layout with the same
table, so it passes.

Spare cells
-----------

``make spare-cells`` now finds the spares in ``5_spares.def`` by structure: a
tie cell and the cells whose connected pins all sit on its net. The pins
connected there are the spare's inputs, since the spare stage leaves every
output open, so no cell library is read. Each later stage is then read by
instance name. A spare is free while every input is on its own group's tie net
and no output is connected, and used when an output drives a net. An input on
no net, an input off its tie with nothing driven, and a spare that moved,
changed master or vanished are faults. A vanished spare's message names any
cell that stands at its place with its master.

We ran the old and the new check on the development build of release 1.3, on a
trial of the metal-only ECO on spares, and on two copies of the tile's
``8_final.def`` edited by hand:

===============================================  ========================  ===========================
Input                                            Before                    After
===============================================  ========================  ===========================
Tile, development build                          pass                      pass, 204 of 204 free
Top, development build (the ECO's final DEF)     pass                      pass, 765 of 765 free
Top, spare ECO trial                             FAIL, 67 lines            pass, 102 used and listed,
                                                                           663 free
Tile, ``spare_r2c2_nand2_1`` input B moved onto  FAIL (``net10`` joins no  FAIL (on ``net10``, drives
``net10``                                        spare tie)                nothing)
Tile, ``spare_r2c2_inv_1`` renamed               FAIL (1 spare missing)    FAIL, names ``eco_fix_inv``
``eco_fix_inv``, from ``net10`` to a new net                               and the net it drives
===============================================  ========================  ===========================

The two failures read::

    FAIL  8_final: spare_r2c2_nand2_1 (nand2, r2c2) has input B on net10, not on its tie's net spare_r2c2_low_0, and drives nothing
    FAIL  8_final: spare_r2c2_inv_1 (inv, r2c2) is gone, and eco_fix_inv stands at its place with its master, driving eco_fix

and the trial's list begins::

    pass  8_final: 765 spares, 663 free, 102 used, 0 moved
    used after 8_final:
      spare_input_side_inv_0  inv  input_side  drives eco_scan_en_n_hub (12 loads)
      spare_input_side_inv_1  inv  input_side  drives eco_alt3_bank5_clock_enable (5 loads)

The check takes about 2 s on the tile and 8 s on the top.

Release base
------------

``make release-base`` compares seven views with release 1.2's hand-off
checksums, which ``tests/release-1.2/handoff.sha256`` holds as the release
record gives them: the start's ``8_final.gds`` and ``8_final.v``, and the
tile's ``8_final.gds``, LEF and three Liberty views. It builds them first.

We moved ``m_axis_tdata[0]`` in ``flow/mitosis_hdr_pins.tcl`` by 0.512 um
(251.328 to 250.816 um, a free M6 track), rebuilt the start with ``THREADS=4``
in 5 min 16 s, and ran the check. Its two failing lines and the first
passing one read::

    FAIL  mitosis_hdr.gds   1f5caaf8cef38e8b6cf0b8c3c239ecc2555266ecd6c96fbaea0b6a2925e166f2  4e5ce19a23c005c8d8642b9506ae8ebfd11271fc0c361d3c27f24dd87ea86778  build/start/mitosis_hdr/8_final.gds
    FAIL  mitosis_hdr.v     49d321378b2b5521e5479010f986b9cbacb24dfce25a16958441b6639a23987c  353e096fbb9bd76383458d1428ada6191907c419e8f4851389dadbfc3dbe02ee  build/start/mitosis_hdr/8_final.v
    pass  sad_tile.gds      9212e43091b28b40aaf59e4ac40de7519baf2fa789770523fe060db504c57c55  9212e43091b28b40aaf59e4ac40de7519baf2fa789770523fe060db504c57c55  build/sad_tile/8_final.gds
    5 of 7 views equal to tests/release-1.2/handoff.sha256

The routed netlist differs as well as the GDS. With the row restored, the
start rebuilt in 4 min 33 s and all seven views equal release 1.2's. The
check itself takes 3 to 5 s once the views are built, and each rebuild spent
83 to 86 s of its time streaming the start's GDS.

==============================  ====================  ====================
View                            Row moved             Row restored
==============================  ====================  ====================
``mitosis_hdr.gds`` (start)     differs               equal
``mitosis_hdr.v`` (start)       differs               equal
Tile GDS, LEF, three Liberty    equal                 equal
==============================  ====================  ====================

What went unchecked
-------------------

* The floorplan and scan-port checks still tell a spare flop by its name, and
  the integration notes do not yet say whether a used spare flop joins a
  chain (the rest of review row T6).
* The spare check does not know the direction of a pin outside the spares, so
  a second driver on a spare tie net counts as a load of the tie.
* A used spare is listed, and whether its wiring is right is left to the
  equivalence check and timing.
* The release base leaves out the start's SPEF, the tile's netlist and SPEF
  and the hand-off SDCs. The first three equal release 1.2's in this build.
  The ECO's result differs from release 1.2 on purpose and is not compared.
* The checksums hold only while the flow and its tools give the same bytes.
  A new tool version changes them with no change of design, and the check
  then fails until the views are compared by other means.
* Only a row of the top's table was moved. A row of the tile's table would
  reach the tile's GDS and LEF, but that was not run.
* Neither check ran inside ``make signoff``.
