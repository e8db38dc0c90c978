Router markers at the reference chain pins
==========================================

Release 1.4's top ends detailed routing with four Metal Spacing markers on M5,
each 0.024 x 0.5 um and, in the tile's own frame, just west of the pin of
``ref_out_row[158]`` (x 39.792 to 39.816 at the south edge). They sit on
``u_tile_3`` and ``u_tile_1`` in the west column and on ``u_tile_5`` and
``u_tile_6`` in the east one. They come from the tile's abstract, not from
the track grid or the top's wires, and the abstract now covers the chain's pin
span with one M5 obstruction. The top then routes bit 158 like every other bit
and ends with no marker.

Cause
-----

The track grid is not the cause. The tiles stand at x = 0.576 um in R0 and at
168.216 um in R180 (the floorplan asks for 0.54, and placement moves each macro
onto the tracks). Every chain pin's centre, 9.468 + 0.192 n um in the tile,
then lies on an M5 track of both the tile and the top (0.012 + 0.048 k um), and
bit 158 is no exception.

What sets bit 158 apart is the tile's abstract. Its M5 obstruction is the
merged outline of the tile's own M5 wiring, and it covers the pin edges and
nearly the whole tile. The tile's net ``net83`` runs on the M5 track next to
bit 158's column (x = 39.756, y 81.68 to 82.28), so the obstruction steps at
x = 39.768 and reaches y = 82.307 west of the step but only 81.395 east of it.
The router takes an obstruction by its largest rectangles. The one west of the
step runs from the south edge up to y = 82.307, 0.024 um from
``ref_out_row[158]``, and since it is wider than 0.025 um, M5's spacing table
asks 0.072 um of any wire on that pin.

The top's wires show the same thing. Bits 156, 157 and 159 of every tile
arrive straight on M5 and end 0.012 um inside the pin. Bit 158 never did. On
``u_tile_0``, ``u_tile_2`` and ``u_tile_4`` the router came down from M7 with a
VIA56 0.032 um inside the pin, which is clean. On the four tiles with markers it
came in on M4 with a VIA45 0.012 um inside the tile, whose M5 pad reaches past
the tile's edge.

We checked this with the router's own check (``detailed_route -check_only``),
on the final top and on a block that holds one tile and a straight M5 wire into
each of its 390 chain pins:

===========================================================  =========================
Change                                                       Markers
===========================================================  =========================
``u_tile_3``'s wire of bit 158 taken out                     its marker goes
a straight M5 wire, a VIA56 or a VIA45 at 0.012 um instead   its marker comes back
a VIA56 0.032 um inside the pin instead                      none on that pin
a VIA45 added on bit 157                                     none on that pin
one tile, abstract as released                               bits 158 (south), 163
                                                             (north), 186 (both)
one tile, no M5 obstruction                                  none
one tile, the step moved to x = 39.576 or 39.960             bit 157 or bit 159
one tile, the step moved to x = 39.720 (0.072 um away) or    none
east of the pin
===========================================================  =========================

Release 1.3 had the same pin table and no markers. The step comes from the
tile's routing, which release 1.4 laid out again, and any relayout of the tile
moves such steps. Which of them turn into markers at the top depends on how
the top's routes enter the pins, as bits 163 and 186 show.

Fix
---

The tile's views stage now adds one M5 obstruction, the full height of the
tile, over the chain's pin span with 0.12 um to spare on either side
(x 9.336 to 46.848), before it writes the abstract. The
obstruction's largest rectangle then holds every chain pin, and no step of the
tile's own wiring can stand beside one. Release 1.4's top had no M5 wire over
that span apart from its pin entries, so the obstruction takes no route away
from it. The tile's layout, its timing views and the pins of both levels are
unchanged, and only the LEF differs.

``make tile-chain-access`` builds the one-tile block on the present abstract
and fails on any router marker. It passes on the new abstract (390 pins) and
fails on release 1.4's with 4 markers, bit 158 among them, and on a missing
view.

Moving the pin was tried first. With ``ref_in_row[158]`` and
``ref_out_row[158]`` one track east (x 39.840) the tile was laid out again and
the four M5 markers went, but the new tile's abstract had steps beside bits 2
and 169, and the new top left a short on M3 beside ``u_tile_5``'s window pins
that its final stage could not extract. That trial is in
``build/trial-pin158`` and was not kept. Routing the four nets again in the
ECO stage did not help either. With vias held inside the pins on M5 and M6, or
from a hand-drawn VIA56 and M6 stub in each pin, the router took each net out
and routed it its old way, and the same four markers came back.

Sign-off DRC at the markers
---------------------------

The deck runs on 194 of the die's 966 windows of 10 um, drawn with weights
that follow the signal wires in each window. The four windows with markers hold
few wires and are drawn for about 9%, 1.7%, 2% and 2% of seeds, so no seed from
1 to 90,000 draws all four. Seeds 509 and 15833 draw three each, and all four
between them:

================  =====================  ==============  ==============
Marker            Window (column, row)   Seed 509        Seed 15833
================  =====================  ==============  ==============
``u_tile_3``      4, 3                   drawn (179)     drawn
``u_tile_1``      4, 21                  not drawn       drawn
``u_tile_5``      18, 20                 drawn (186)     drawn
``u_tile_6``      18, 29                 drawn (185)     not drawn
================  =====================  ==============  ==============

We ran ``signoff run signoff/mitosis_hdr.toml --only drc --seed 509 -j 4 --out
build/drc-1.4-seed509`` on release 1.4's build. The deck passed in 1,313 s
with 0 violations of judged rules (461,758 stock markers). Within 0.25 um of the
three marker places it left only stock ``V5.M6.AUX.2`` markers, one on each
chain pin there, bit 158 no different from bits 156, 157 and 159. The GDS holds
the tile's real layout, in which ``net83`` is 81 um from the pin, so the deck
confirms none of the three markers, and they are the abstract's artefact.

The same run with ``--seed 15833`` (``build/drc-1.4-seed15833``, 1,340 s)
left only stock markers at its three marker places too, ``u_tile_1``'s among
them. It failed all the same, on one marker of ``M3.S.6`` (corner-to-corner
spacing of M3, 20 nm) at (56.682, 83.794) to (56.700, 83.804), where two M3
jogs of ``net41183`` and ``net44106`` meet beside ``u_tile_3``'s east pin
edge. The router does not report it, and seed 0 of the release run did not
draw that window, so release 1.4's top has at least one real DRC fault.

Before and after
----------------

Release 1.4 is run ``clean-i`` (8 threads). The fix was built from release
1.4's tile with the new views, and the top from its floorplan at 4 threads.
To tell the fix from the thread count, release 1.4's top was also built again
at 4 threads from the same floorplan.

=====================================  ============  ============  ============
Figure                                 Release 1.4   1.4 at 4      Fix
                                                     threads
=====================================  ============  ============  ============
Top router markers, final              4             4             0
Top setup, final (ps)                  +31.07        +31.07        +27.11
Top hold, final (ps)                   +10.90        +10.90        +10.76
Top global route over, first / left    18 / 11       18 / 11       8 / 4
ECO stage: cells added, resized, nets  224, 16, 512  224, 16, 512  278, 27, 604
rewired
Tile router markers, final             0             0             0
Tile setup / hold, final (ps)          +10.06 /      +10.06 /      +10.06 /
                                       +7.66         +7.66         +7.66
=====================================  ============  ============  ============

The slacks are those of each stage's own report (``8_final.wns.rpt``), not the
sign-off's. The tile's database is the release's, byte for byte. The fix
column has 0.096 um (two M5 tracks) to spare. A build with 0.12 um also ended
with 0 markers, at +23.30 ps of setup and +8.36 ps of hold, with 5 and 40
tracks over. So the top moves by several picoseconds with any change to the
abstract, as its overflow does, and the 4 ps of setup that the fix build lost
is of that size. Release 1.5 keeps 0.12 um, with which its own flow (density
0.65) ended with 0 markers and 1 track over, and the release record gives its
figures.

What failed or went unchecked
-----------------------------

* The fix builds of this record were not signed off. Release 1.5's run is,
  and its record gives the sign-off's figures and the DRC seeds run on it.
* Release 1.4's top fails the DRC deck at seed 15833 on one ``M3.S.6``
  marker beside ``u_tile_3``, which no router check reports. The windows of
  release 1.4 that none of seeds 0, 509 and 15833 drew were not checked.
* ``make tile-chain-access`` is not among the own checks of ``make signoff``
  and does not run in continuous integration.
