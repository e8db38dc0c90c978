Top-level repeaters and route overflow in release 1.4
=====================================================

The top ``mitosis_hdr`` of release 1.4 (run ``clean-i``, commit ``fd0cbd7``)
spends 7.75 mW of its 19.45 mW own-logic power in data repeaters, and its
global route leaves 11 tracks over the adjusted capacity. We took the routed
layout of that run apart to see which repeaters the timing needs, which
ones the placement forces, and what fills the gcells that stay over
capacity. The next release has to recover power without spending the slack
of the nets that cross into the tiles (the broadcast, ``stage_en`` and the
reference chain), so the tables keep those nets apart.

Nothing was built or changed. ``make top-repeaters top-route-gcells
DIAGNOSIS_BUILD=<release build> DIAGNOSIS_RUN=...`` made the tables below
from the run's stage databases, its final DEF and SPEF, its congestion
report and the sign-off's per-instance power at TT on the workload.
They are ``runs/reports/top_repeaters_1.4.txt``,
``runs/reports/top_broadcast_1.4.tsv`` (one row per broadcast wire) and
``runs/reports/route_gcells_1.4.txt``.

Method
------

A data repeater is a buffer or inverter that is not on the clock network
(traced from ``clk`` through buffers and clock gates), not a spare and not
part of the scan-enable tree. That leaves 27,230 of the 28,764 cells that
the power breakdown counts as data repeaters, with the same 7.745 mW,
because the 1,332 scan-enable buffers and 202 spare inverters draw nothing
on the workload.

* The stage that placed a repeater is the first stage database that holds
  its name. The gplace stage's two electrical repairs share one database,
  so they are counted together.
* Slack is the worst setup slack through the repeater's output at SS, on
  the final DEF with the flow's own SPEF, in OpenROAD with the functional
  constraints and the shift-mode multicycle on the scan inputs, as the
  sign-off reads them. Its worst path is +34.8 ps, against the sign-off's
  +43.2 ps on its own extraction.
* A tree is a root driver (a register, port, tile pin or logic cell) with
  every repeater behind it. Its span is the distance from the root to the
  farthest load on the final placement, which is the connection before any
  repeater was added. A tree is crossing when its root or a load is a tile
  pin.
* Power is split as the sign-off reports it. The switching part belongs to
  the net a repeater drives, so taking a repeater out saves only its
  internal and leakage power and the switching of its own input pin.

Repeaters
---------

Most repeaters come from the electrical repair at global placement, and
they survive to the end with a lot of slack:

==============  ======  =====  ============  =================
Stage           Cells   mW     Median slack  Median wire (um)
==============  ======  =====  ============  =================
synthesis        6,794  0.959        360 ps        3.1
5_gplace        11,809  4.128        233 ps       37.7
5_place          2,573  0.807        242 ps       32.9
6_cts            5,127  1.540        230 ps        3.7
7_1_global         703  0.293        517 ps        0.6
7_eco              224  0.017        735 ps        0.3
total           27,230  7.745
==============  ======  =====  ============  =================

Of the 7.745 mW, 1.350 mW is the repeaters' internal power, 0.024 mW
leakage and 6.371 mW the switching of the nets they drive.

By kind, ``rebuffer`` has 12,577 cells (4.24 mW), ``load_slew`` 3,731
(1.97 mW), synthesis 6,794 (0.96 mW), ``hold`` 3,073 (0.30 mW) and
``max_length`` 767 (0.21 mW). The gplace stage's first repair found
1,794 slew, 338 capacitance and 3,851 wire-length faults on the placement's
estimates and inserted 15,255 buffers in 3,857 nets. The second inserted
544. The later setup repairs removed 4,741, 11,128 and 939 buffers again at
placement, clock tree and global route, so not every pass only adds, but
the survivors of the gplace stage still hold 4.13 mW.

No repeater is on a path with less than 30 ps of setup slack at SS:

=================  ======  =====  ===========
Slack (ps)         Cells   mW     On crossing
                                  trees
=================  ======  =====  ===========
30 to 90.9          1,225  0.820           48
90.9 to 227        10,697  3.261        2,453
227 to 455          9,203  2.773        1,659
above 455           5,932  0.885          405
no setup path         173  0.007            0
=================  ======  =====  ===========

Taking 10% of the period (90.9 ps) as the slack that the repair needed,
25,831 repeaters (6.92 mW) sit on paths with more. Of those, 21,314
(4.35 mW) are on trees inside the top. Their internal and leakage power is
0.93 mW, and their input pins add roughly 0.3 mW of switching (about
0.5 fF a pin at the top's mean activity), so about 1.2 mW is the most that
taking all of them out could save. The remaining 4,517 (2.57 mW) are on
crossing trees and stay as they are.

The switching of the wire is most of the repeaters' power (6.37 of
7.75 mW) and only a shorter wire recovers it. Trees that span more than
100 um hold 10,247 repeaters and 4.87 mW. The units placed far from what
they drive:

============================================  =====  =====  ====  ===========  ==========
Net repeated                                  Cells     mW  Span  Driver (um)  Loads (um)
============================================  =====  =====  ====  ===========  ==========
``u_output_stage.m_axis_tdata``                 337  0.459   179  167, 386     223, 262
``u_input_side.u_linebuf_alt2.pair_words``      716  0.122   180  111, 145     76, 55
``u_input_side.u_linebuf_alt3.pair_words``      671  0.119   172  123, 145     165, 53
``u_input_side`` logic into read capture      1,033  0.247   156  130, 28      136, 165
reference chain, T3 to T4 (``ref_out``)         523  0.268   176  28, 31       197, 31
============================================  =====  =====  ====  ===========  ==========

The output registers stand with the output FIFO in the north-east, about
130 um north of the ``m_axis`` pins at y 247 to 262 um, and 266 of their
337 repeaters are SLVT (worst slack 65 ps). The
write-data registers of the two southern line buffers sit in the hub at
y 145 um while their SRAMs stand at y 12 to 100 um. The reference chain's
hop from T3 to T4 crosses the spine by the floorplan, so its span is fixed.

The broadcast row ``u_broadcast.win_row`` has 300 wires, each with a root
register near (160, 190) and nine loads, the eight tiles' pins and one
register of the top:

=========================================  ========================================
Figure, per wire                           Median (range)
=========================================  ========================================
repeaters                                  9 (6 to 25), 11.1 on average, 3,333 in all
deepest chain of repeaters                 5 (3 to 11)
span, root to the farthest tile pin        261 um (235 to 313)
routed wire of the tree                    721 um (681 to 801)
spanning tree over root and loads          664 um
routed wire per repeater                   79 um
worst slack through its repeaters          166 ps (63 to 324)
layers of the routed wire                  M3 24%, M4 14%, M5 26%, M6 10%, M7 23%, M2 3%
=========================================  ========================================

Its repeaters are mostly small (BUFx2 1,172, INVx4 361, INVx2 353, BUFx3
331), and 2,484 are RVT, 453 LVT and 396 SLVT. They draw 2.29 mW, of
which 2.01 mW is switching of 35.2 pF of wire and 0.28 mW is internal. The
routed tree is within 9% of the spanning tree over its pins, so the wire,
and with it most of the power, is set by where the tiles stand.

The layer RC of the platform asks for fewer, larger repeaters. For a chain
of one buffer at SS, the spacing with the least delay per um is
L = sqrt((d0 + R0 C0) / (0.38 r c)), where d0 is the delay at no load, R0
the slope of delay on load and C0 the input pin:

========  ======  ===========  ===========  ===========  ===========
Buffer    d0 ps   M4           M5           M6           M7
========  ======  ===========  ===========  ===========  ===========
BUFx2     32.1    152 um, 106  164 um, 97   206 um, 90   219 um, 78
BUFx4     41.9    171 um, 82   184 um, 75   232 um, 66   247 um, 59
BUFx8     40.2    167 um, 66   180 um, 61   227 um, 51   242 um, 47
BUFx12    29.8    146 um, 57   157 um, 53   198 um, 44   210 um, 40
========  ======  ===========  ===========  ===========  ===========

The second figure is the delay per 100 um in ps. By this first-order
measure a broadcast tree of 721 um wants three to five repeaters besides
its branch points, where it has eleven every 79 um. Taking out 1,800 to
2,100 of them would save their 0.15 mW or so of internal power and some
pin switching, about 0.2 mW, on the path with the least slack of all the
crossing nets (63 ps, 64.5 ps in flat timing).

The hold buffers are 3,073 cells and 0.30 mW, 2,414 of them from the clock
tree stage. All but seven are on trees inside the top.

Global-route overflow
---------------------

The gcell grid that the route stage saves after its repair holds capacity
and usage for every layer. Usage counts the tracks taken by obstructions
and supply shapes as well as the wires. Exactly 11 gcells have a layer whose
usage passes its capacity, each by one track, matching the 11 tracks of
the route stage's own check:

=====  =====  ==================  ===================================  ==================================
Gcell  Layer  Place (um)          What stands there                    Nets of the gcell (router's report)
=====  =====  ==================  ===================================  ==================================
3-5    M6     63.8, 381 to 391    ref bank 0 SRAM, 0.66 um inside its  read capture's ref words, 14 of 25
                                  outer (west) edge
6-8    M6     160.7, 18 to 33     alt3 bank 3 SRAM, 0.43 um inside     reference chain T3 to T4, 17 of 27
                                  its outer (east) edge
9, 10  M7     62.1, 113 to 115    west side gap, beside an M7 VDD      broadcast 18, ``result_sad`` 7 of 31
                                  strap, by the T2/T3 gap
0      M3     167.0, 35           east side gap, 0.6 um from T4's pin  alt3 write side 20 of 28
                                  edge
2      M5     168.2, 35           straddles T4's pin edge (0.07 um     alt3 write data 5 of 6
                                  outside)
1      M3     168.2, 298          straddles T7's pin edge              broadcast 5 of 7
=====  =====  ==================  ===================================  ==================================

Over the SRAMs, M1 to M4 are obstructed, so M6 is the only horizontal
layer, with 9 tracks a gcell. The SRAM grid's M6 straps stand within one
gcell of three of these six but inside none of them, so the overflow there
is wire demand at the SRAMs' outer corners. At the tile edges the gcell
straddles the pin edge. The tile's obstructions take 12.5 of its 16 M3
tracks and 9 of its 12 M5 tracks, and 16 of the tile's M4 pins stand
within a gcell of it. In the side gaps, M3, M5 and M7 are all near full
together. None of the 11 holds a supply via stack from the rails to M7
(the only supply vias inside them are the SRAM grid's V4), and in none
does a supply shape take a track of the layer that is over. In five of
them (gcells 0, 2 and 6 to 8) most nets belong to two of the long trees
above, the alt3 line buffer's write side and the reference chain's hop.

Fixes the numbers justify
-------------------------

1. Buffer again after the clock tree instead of carrying the global
   placement's buffers. The 11,809 repeaters from the gplace stage end with
   a median slack of 233 ps and draw 4.13 mW. Removing the data buffers of
   trees inside the top before the clock tree stage's repair, and keeping
   the crossing trees as they are, bounds the gain at about 1.2 mW. Half of
   it is 0.6 mW, close to the 0.75 mW between 19.45 mW and the goal's
   18.7 mW. This is the largest gain on offer and it touches no crossing net.
2. Keep the output registers and the output FIFO's read side near the
   ``m_axis`` pins, and the southern line buffers' write-data registers
   beside their SRAMs. These trees hold 1,724 repeaters and 0.70 mW, and the
   alt3 write data fills the east side gap where two gcells overflow. The
   gain is the wire they no longer cross. If their routed wire halves, it
   is about 0.3 mW, provided the wires that feed the moved registers do not
   grow as much.
3. Leave the broadcast as it is. Its power is wire (35.2 pF) within 9% of
   the spanning tree, a tree built to the RC above would save about 0.2 mW,
   and it has the least slack of the crossing nets.
4. Leave the hold buffers. They draw 0.30 mW in all.
5. For the overflow, keep the reference chain's hop from T3 to T4 in the
   south strip, where the floorplan puts it. At the three south-east
   gcells, 17 of the 27 nets are hop wires that cross the alt3 bank 3 SRAM
   on M6 instead. Fix 2 takes the alt3 write data out of the east side
   gap. The other two places are side-gap and tile-edge demand that
   fix 2 and fix 1 also reduce. A change of the supply grid is not
   supported by these gcells.

What was not measured
---------------------

* No fix was tried. The power gains are estimates from the sign-off's
  power split and a mean input pin of 0.5 fF, not measured on a layout.
* Slack is setup at SS on the flow's own SPEF. Hold at FF through each
  repeater was not measured, nor slack on the sign-off's extraction.
* The span is measured on the final placement of the root and its loads,
  not on the placement that the repair saw.
* The RC table is a first-order model of a chain of one buffer size. It
  ignores the branch points of a tree and input slew.
* The overflow figures are the global router's after repair, not the
  detailed route. No picture was drawn.
