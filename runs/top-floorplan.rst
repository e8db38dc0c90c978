Top floorplan and placement
===========================

The top was floorplanned again for the tile at ten horizontal offsets and
placed at SS with the RTL of commit 08c33d3, which registers the packed words
at each line buffer's input and sizes the queues and the output FIFO by the
cycle model. Synthesis gave 46,960 cells (18,693 flops, 23,749.5 um2 with the
SRAMs). The tile's views came from its routed layout and are 56.16 x 84.24 um.

Floorplan
---------

The die is 225.00 x 410.13 um. Strips of 9.72 um along the north and south
edges hold no rows, so the reference chain (195 bits into T0 and the U-turn
from T3 to T4) has about 200 M4 and 150 M6 tracks there with no supply on
either layer. The core between them is 1,447 rows high.

The tile columns stand on the core's west and east edges, T0 to T3 north to
south in R0 and T4 to T7 south to north in R180, so the spine is the whole
width between them, 111.5 um rather than the 95 um of the plan. The top's
cells come to 13,400 um2 after placement and fill 50% of the rows, in the hub
as elsewhere, against the 65% that the plan allows. The tiles of a column are 3.78 um
apart, which leaves no rows in the channels, and each column is centred
vertically, which leaves 21 um at each end, 19 um of it in rows with taps.

Each SRAM group has a 17.46 um channel between its columns, wide enough for
rows with taps after the 2 um halos, so that the queues of its banks can sit
next to their pins. A group stands 4.32 um from the tile column, which leaves the
tiles' pins room to rise to M5, and 2.16 um from the strip, so that no macro
grid strap on M5 or M6 enters it.

Every port crosses a tile column, and over a tile only the middle third of its
height is free on M6, so all pins are on M6 within those bands.

====================================  =====  ====  ===================
Ports                                 Edge   Band  Height (um)
====================================  =====  ====  ===================
``s_axis_*``                          west   T2    148.15 to 174.23
``clk``, ``rst_n``, ``scan_en``,      west   T1    236.17 to 262.25
``scan_in``
``m_axis_*``                          east   T6    236.17 to 262.25
``scan_out``                          east   T5    148.15 to 174.23
====================================  =====  ====  ===================

The input stream first entered at T1. The input stage settled in the lower
half of the hub in every run, so the stream was moved level with T2, which
took the placed WNS from -109 to -60 ps.

Power grid
----------

The rails join M7 straps of 0.544 um at a pitch of 5.4 um per pair, and these
reach the tiles' M6 pins. M8 and M9 form a mesh of 1.6 um straps, 5.4 um a
pair, which is dense because the chip feeds it only at its bumps and M9 is
thin. Over the SRAMs a macro grid on M5 and M6 reaches their M4 pins. The M6
to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um. In the
stacks from the rails to M7 the grid's own V6 arrays stood 34 nm apart, where the
rules want 45 nm, so the V6 cuts there are split into single cuts at 78 nm,
which keeps the lower cuts of the stack as dense as before.

The feed points stand for the chip's bumps. Each rail has bumps on a 50 um
grid (VDD from x 12.5, y 17.5, VSS from x 37.5, y 42.5), and a bump is 16 um
across and lands on every M9 strap of its net beneath it, at its centre and
6 um to either side. That gives 312 VDD and 240 VSS points, which the sign-off
configuration lists and the floorplan check compares with the layout.

With these points, 3 mW for each SRAM, 16 mW for each tile (its own placed
figure at SS is 15 mW) and the default activity at SS, the placed top draws
268 mW, and the worst drops are 5.93 mV on VDD (0.94%) and 6.99 mV on VSS
(1.11%). The worst VDD cells lie at the top of the reference group's channel.
These two figures came from a one-off run of the stage's drop procedure changed
to feed at these points. That change is not in the flow yet, because the
procedure is shared with the tile and changing it would rebuild the signed-off
tile, so the stage's own report still feeds at the M9 pins (0.66% and 0.71%).
The sign-off's ``ir`` check feeds at the listed points and is the measure.

Timing
------

Placement repairs slew, load and wire length but not setup, so the placed
figures are the starting point for the clock-tree stage. The SS corner has 5%
derate on cells and wires, 10% on the SRAMs, and 30 ps of setup uncertainty.

==============================================  =========  ========  =====
Category                                        WNS (ps)   TNS (ps)  Fails
==============================================  =========  ========  =====
broadcast register to ``win_row`` pins          +32.5      0         0
chain launch to T0                              +630.5     0         0
U-turn T3 to T4                                 +128.0     0         0
L2 to ``stage_en``                              +301.7     0         0
L3 and L4 to clock gates                        +460.3     0         0
SRAM to capture registers                       +320.3     0         0
queues and read issue to SRAM inputs            +75.8      0         0
normalizer and packer to line buffer inputs     +569.9     0         0
read capture to patch aligner                   -30.2      -93.6     7
output FIFO to output registers                 +51.8      0         0
output registers to ``m_axis``                  -60.4      -133.4    3
tile results to the result collector            +96.5      0         0
reset pipeline to reference line buffer         -23.7      -67.6     3
whole design                                    -60.4      -294.5    13
==============================================  =========  ========  =====

Hold with ideal clocks is +40.5 ps. A trial ``repair_timing`` on the placed
database, not kept, closed every endpoint and left a WNS of +45.2 ps. A trial
global route of the placed database, with no capacity held back, ended without
overflow (M3 at 33% and M5 at 29% of their tracks) and read -51.3 ps.

The north groups' queues settled in the upper hub, and the output FIFO and the
patch aligner took the north channels and the corners above T0 and T7. That
puts the patch aligner far from the read capture and the output registers far
from their pins, and these are the paths that miss. The south groups' queues
sit in their own channels, as planned.

Checks
------

The floorplan check passes its 26 items on the placed top: pins on their
edges and bands, strips free of M4 and M6 supply, both tile columns in their
orientation with channels of 3.74 to 3.79 um, every group's SRAMs facing a
channel, macros apart and inside the die with all 11,940 of their pins on the
tracks, the feed points on M9 straps of their nets and equal to the sign-off's
list, and eight balanced scan chains. The early sign-off of the placed top
passed its taps, constraints and exceptions (SIGNOFF PARTIAL, 5 of 5).

Before and after
----------------

============================  ===================  =====================
                              First placed top     This run
============================  ===================  =====================
Die (um)                      225 x 328            225.00 x 410.13
Tile (um)                     50.76 x 76.14        56.16 x 84.24
Cells at synthesis            40,582               46,960
Area with macros              83%                  76%
Cells in the free rows        not measured         50.2% (hub 50.3%)
WNS, TNS at SS                -138, -2,263 ps      -60.4, -294.5 ps
Hold, ideal clocks            +17.3 ps             +40.5 ps
Drop, fed at the M9 pins      4.78%, 3.25%         0.66%, 0.71%
Drop, fed at the bumps        not measured         0.94%, 1.11%
============================  ===================  =====================

The drops fed at the M9 pins take the macros' power from their Liberty, as the
first run did, and the figures fed at the bumps take the powers given above.

What failed and what was not checked
------------------------------------

Placement guides (inclusive regions) that held each group's queues near its
SRAMs made things worse: the U-turn and the queue writes missed by up to
667 ps and the drop rose to 3.4%. A guide for the output FIFO and the output
registers left the output paths 120 ps short, since the scan swap takes the
registers out of their guide, and 528 ps short once it kept them in. With an
earlier netlist, target densities from 0.55 to 0.70 moved the placed WNS
between -84 and -346 ps with no trend, and 0.55 is kept.

Not checked: clock trees, routing, hold at FF, the shift mode, and the drop
at sign-off, which uses the workload's activity at TT and 0.401 ohm a square
on M8 and M9, where the flow takes about 0.34 and 0.36.
