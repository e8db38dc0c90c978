Speed-grade trials at 909 ps
============================

The first trial of the 1.1 GHz grade synthesized both levels from the present
RTL with the functional period at 909 ps and took them through the whole flow
(run ``trial-14a`` at commit ``cd6e024`` in ``runs/runs.csv``). The tile's port
budgets were 600 ps outside in and out, and the top's 400 ps in and 550 ps out
as before. Both levels met setup after the clock-tree stage, so no RTL change
was needed.

==============================  ==========  ============
Figure                          Tile        Top
==============================  ==========  ============
Synthesized cells               18,962      46,867
Synthesized area (um2)          2,568.4     23,757.8
Flops                           1,876       18,693
Setup, placed (ps)              -22.9       -204.7
Setup after the clock tree      +0.6        +11.3
Setup, final                    +8.8        +48.0
Hold, final                     +6.1        +7.4
First global route over         9 tracks    283 tracks
Route left by the repair, over  6 tracks    261 tracks
==============================  ==========  ============

Release 1.3 had 16,716 tile cells and 46,420 top cells at 1.0 ns, so synthesis
at 909 ps picks 13% more cells in the tile and about 1% more at the top. The
placed figures are taken with ideal clocks and no setup repair, and they
mislead as before: the tile lost 23 ps at placement and regained it at the
clock tree, and the top's -204.7 ps became +11.3 ps there.

The tile's worst path after the clock tree runs from ``win_valid`` to the
window copy's data pins (``matched_window``), at +0.6 ps. At the final stage the
worst was the S1 adders (``matched_window`` into ``partial_sum``) at +8.8 ps.

Global-route overflow
---------------------

Both levels reached detailed routing with tracks over the adjusted capacity.
The top's congestion sat at the mouths and sides of the SRAM groups, where the
wires from the end tiles' pins pass the SRAMs (which block M1 to M4), and at
columns under the M7 straps, where the supply via stacks leave one or two M3
tracks in a gcell. Each step below was run on the top through global and
detailed routing, changing one thing against the row above it unless it says
otherwise. "First" is the first global route, "left" the route that the repair
on global routes leaves before detailed routing.

================================================================  =====  ====  ==========================
Change                                                            First  Left  Detailed route
================================================================  =====  ====  ==========================
trial ``trial-14a``, a quarter kept back on every layer             283   261  2 markers, cleared by ECO
M4 to M7 at 0.15                                                     78        not recorded
M4 to M7 at 0.10                                                     10    32  clean
cap of 60% on the SRAM channels during global placement              12    35  not recorded
M2 and M3 at 0.20                                                     9    22  clean
M2 and M3 at 0.25, M4 to M7 at 0.05                                   8    29  clean
M3 at 0.15                                                            7    17  clean
setup repair at placement                                            13    48  not recorded
SRAM side gaps 6.48 um instead of 4.32                                5     4  not recorded
M2 at 0.20                                                            5    22  clean
spares in the SRAM channels (trial ``trial-14b``, M2 at 0.25)        18    11  4 markers
more rounds for the repair's reroute                                 18    11  4 markers
SRAM grid's M6 straps at twice the pitch                             10    10  not recorded
M2 at 0.20 and M3 at 0.10                                            11     4  4 markers
================================================================  =====  ====  ==========================

The channel cap gained nothing and was taken out again. The reserves below 0.25 on
M2 and 0.15 on M3 left markers at the tiles' pins, so those stay. The side
gaps and the setup repair at placement stay; the wider M6 pitch over the SRAMs
gained one track and halves the SRAMs' M6 supply straps, so it was not kept. The left-over overflow
moves between runs by 4 to 48 tracks with any small change, and its places
change with it. ``trial-14b`` (commit ``f0fe479``) holds the kept settings:

==============================  ==========  ============
Figure                          Tile        Top
==============================  ==========  ============
Setup, placed (ps)              +27.3       -16.7
Setup after the clock tree      +10.0       +16.3
Setup, final                    +10.1       +31.1
Hold, final                     +7.7        +10.9
First global route over         1 track     18 tracks
Route left by the repair, over  0           11 tracks
Router markers, final           0           4
==============================  ==========  ============

The tile now reaches detailed routing with no overflow. The tile's placement
density stays at 0.80: the placer raises any lower target to 0.83, the tile's
cell area with its padding, and 0.72, 0.65 or a cap under the tile's M6
keep-out band gave the same placement.

The top's four markers are M5 spacing faults at bit 158 of the reference chain
pins of four tiles, where a chain hop meets the tile's pin. Taking the four
nets' wires out and routing them again in the ECO stage, and the router's own
marker repair, left the same four. They are judged by the sign-off's routing
and DRC checks.
