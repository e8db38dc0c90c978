First route of the top
======================

The top was taken from its placement through the clock tree, routing and the
final checks to GDS at 1.0 GHz, on the tile's signed-off layout and views and
the RTL of commit 72abab0. The floorplan is that of the placed top (225.00 x
410.13 um, eight tiles and 22 SRAMs), with one change to the power grid.

Clock tree
----------

The tree is built from LVT buffers (BUFx4 to BUFx16f) with its wires estimated
as M5, a skew bound of 25 ps and a slew aim of 50 ps, as at the tile. It has
19,125 sinks, 220 of them clock gates. The tiles' ``clk`` pins stay on the
tree, which balances them by the clock tree paths of their Liberty (about
176 ps at SS), so that the tiles' flops line up with the top's registers.

The SRAMs' clock pins are taken off the clock before the tree is built and hung
on it afterwards, each through a BUFx8 of its own in its pin channel. That
buffer is driven from the ungated net two levels above the nearest register
leaf. On the same placement, with one level the SRAMs came 7 to 30 ps after
the mean register and hold repair needed 2,556 buffers, most of them on the
SRAMs' inputs, which need 50 ps of hold. With two levels they came 10 to 30 ps
ahead on the tree's estimate and hold repair needed 1,172, for 3 ps of setup.

The tree has 2,268 buffers and 67 mm of wire. The constraints are read again
once it stands, so that the port budgets count from the registers' mean
arrival, and setup is repaired at SS and hold at FF with a margin of 6 ps.

Clock arrival on the routed top, extracted, as the mean of early and late
(ps). A tile's flops come its Liberty's insertion delay (176 ps at SS, 105 ps
at FF) after its pin.

===================================  =================  =================
Sinks                                SS                 FF
===================================  =================  =================
Top registers, mean (18,693)         400.4              240.1
Top registers, 5% to 95%             393.7 to 408.5     234.9 to 246.8
Top registers, least to most         383.8 to 438.9     228.8 to 267.7
Broadcast registers, mean (496)      400.7              242.6
Tile ``clk`` pins                    226.2 to 240.2     135.2 to 145.5
Tile flops (pin plus insertion)      402 to 416         240 to 251
SRAM ``clk`` pins (22), mean         403.3              242.0
SRAM ``clk`` pins, least to most     367.0 to 432.6     216.5 to 264.3
===================================  =================  =================

On the final layout sign-off reads a skew of 51.3 ps between the registers, a
mean latency of 407 ps, a clock slew of 37.6 ps and a port skew of 24.7 ps,
within its limit of 30 ps. The flow's ``report_clock_skew`` reads about
250 ps, because it takes the tiles' pins and the clock gates for sinks. Note
that the mean arrival from which the flow's port budgets count takes the 22
SRAM pins in with the registers, which moves it by less than 0.1 ps.

Routing
-------

The first global route came out without overflow, but the repair on its
routes then added 18,483 buffers on 14,231 nets into or over the tiles, and
the incremental route was left 5,141 tracks over. These buffers guard against
crosstalk on wires over the tiles, which no sign-off check asks for. The
U-turn from T3 to T4 ran through 15 of them and missed setup by 32.6 ps::

    344.1  547.9 ^ u_tile_3/ref_out_row[87] (sad_tile)
     31.2  579.2 ^ load_slew5644/Y (BUFx2_ASAP7_75t_L)
     ...
      3.0 1191.6 ^ u_tile_4/ref_in_row[87] (sad_tile)
                 -32.6   slack (VIOLATED)

That repair is now turned off for the top (``tools/``). The repair on the
global routes then adds a single buffer, the routes keep within the real
capacity everywhere (290 tracks over the 75% that is left to them, on 285
gcell edges, all with free tracks), and the U-turn meets setup by 147 ps.

The detailed router's first full run ended with no violation in its own
iterations, and then its check of the whole die found 286,736 markers on M6
at every via stack from the rails to the M7 straps: 143,368 Lef58EolKeepOut,
71,684 Lef58SpacingEndOfLine and 71,684 Metal Spacing, such as::

    violation type: Lef58EolKeepOut
        srcs: net:VSS
        bbox = (1.3800, 9.7040) - (1.3880, 9.7040) on Layer M6

The grid split the stack's V6 cuts into single cuts at 78 nm, and the M6
patches between them stood 8 to 16 nm apart. The router's check of the bare
grid found the same 286,736 markers. The stacks now take a cut pitch of 78 nm
on every layer, which leaves 7 cuts a layer in each stack in place of 9 to 15
below M6, and the bare grid has no marker. The placement, tree and routing
were run again on the new grid. The placed drop fed at the M9 pins rose from
0.66% and 0.71% to 0.83% and 0.75%.

The whole sign-off run then found 10 markers (Lef58EolKeepOut on M4) where
top wires on M4 ran onto the ``scan_in[0]`` pin of five tiles. That pin stands
at the corner of the tile's own M4 obstruction, 0.72 um above its foot, and
the router's own check passes it. The top now puts M4 obstructions of 0.4 um
on both sides of each tile's ``scan_in[0]``, so that the router reaches it by a
via from M5 or M3, and the routes were made again from the tree. The sign-off's
checker, run on the eight pins, found none. The obstructions stay in the DEF,
and the GDS leaves them out.

The strips carry 496 nets in the south and 359 in the north, on M4, M6 and
M2. The detailed router reached no violation in its seventh round, on
1,319 mm of wire and 972,976 vias, and check_antennas and check_wiring found
nothing.

Results
-------

Slacks are the flow's own, at SS for setup and at FF for hold (at placement
at SS, with ideal clocks). Cell area and count leave out taps, fill and macros.

==================  ========  ======  ========  ========  ===  ==========  ======  =====
Stage               WNS (ps)  TNS     Hold      Overflow  DRC  Area (um2)  Cells   SLVT
==================  ========  ======  ========  ========  ===  ==========  ======  =====
Placement           -50.2     -125.3  +40.5                    13,208.8    80,839  2.8%
Clock tree          +33.2     0       +7.4                     12,197.7    72,874  3.8%
Global route        -28.9     -98.7   -9.9      0              12,197.7    72,874  3.8%
Global, repaired    +20.8     0       +8.3      0              12,229.2    72,901  3.2%
Detailed route      +34.5     0       +8.2                0    12,229.2    72,901  3.2%
Final (3 corners)   +33.7     0       +8.2                0    12,229.2    72,901  3.2%
==================  ========  ======  ========  ========  ===  ==========  ======  =====

The clock tree stage's repair took out 16,278 of placement's buffers and
added 4,695, with 1,270 hold buffers in all, and the global routes added 441
more. The worst setup path at the end runs from the input stage's
``beat_gain`` to the normalizer (+33.7 ps), and the worst hold path is a scan
shift inside the input stage (+8.2 ps at FF, +14.4 ps at TT).

==============================  ==========  ==========
Category (final, SS)            Setup (ps)  Hold (ps)
==============================  ==========  ==========
Broadcast to ``win_row``        +109.0      +150.7
Chain launch to T0              +614.4      +111.5
U-turn T3 to T4                 +146.6      +316.3
L2 to ``stage_en``              +298.4      +191.6
Tile results                    +203.4      +80.1
==============================  ==========  ==========

The flow's drop analysis at SS with default activity, fed at the M9 pins,
reads 0.66% on VDD and 1.08% on VSS. The GDS merges the kit's cells and the
tile's signed-off GDS, unchanged. The platform has no layout of
``fakeram_256x64``, so the SRAMs stay empty cells in it, as before.

The GDS writer took the tile's LEF by a relative path, which the reader
resolves from the DEF's folder, so it made an empty ``sad_tile`` and placed
every R180 tile one tile's size down and left (the top cell reached y =
-53.16 um). It now takes every LEF by its full path and writes no timestamps.

Flat timing
-----------

``make flat-timing`` reads both levels' routed netlists and SPEF, with each
tile as its own netlist. It timed the clock as ideal, which left the tiles'
trees out, so the clock is now propagated and the port budgets count from the
mean arrival as in the flow. It runs at SS, and now also at another corner
(``CORNER=FF``). Both pass:

=============================  ==========  =========  ==========  =========
Path (flat)                    Setup, SS   Hold, SS   Setup, FF   Hold, FF
=============================  ==========  =========  ==========  =========
Broadcast to tile window       +107.9      +152.0     +509.8      +59.5
L2 to tile L3 (enable)         +297.0      +192.8     +624.3      +89.0
Tile L3 to L4                  +836.9      +66.6      +904.6      +28.7
Register to register           +23.3       +26.9      +227.3      +8.2
=============================  ==========  =========  ==========  =========

The broadcast flop ``u_broadcast.win_row[217]`` is clocked at 426.0 ps (late)
and ``u_tile_0/window_row[217]`` at 371.5 ps (early), so the two levels' trees
meet within the derates. Paths from the ports are shown and not judged: the
worst is ``scan_in[12]`` into a tile's scan input (-277 ps), the same path that
fails sign-off below.

Sign-off
--------

The whole run (``build/signoff/mitosis_hdr_full``) was made on the layout
before the pin guards, and ended in SIGNOFF FAIL with 26 checks passed and
four failed. ``runs/reports/mitosis_hdr_signoff_first.txt`` keeps its console lines.

===========  ========  =========================================================
Check        Result    Figure
===========  ========  =========================================================
structure    FAIL      ``s_axis_tlast`` is an input that nothing reads
routing      FAIL      10 Lef58EolKeepOut markers on M4 at ``scan_in[0]`` pins
slack        FAIL      setup, func, SS: -267.7 ps, 10 of 43,673 endpoints
record       ERROR     ``runs/signoff.csv`` has no row for the top yet
drc          pass      194 of 966 windows; 452,468 markers in 15 rules not judged
levels       pass      the tile's run passes on the same GDS and RTL
ir           pass      0.93% (6.49 mV) at 192.7 mW
clocks       pass      skew 47.6 ps, port skew 30.0 ps, slew 37.4 ps
===========  ========  =========================================================

The ten failing setup endpoints all start at ``scan_in`` ports and end at the
tiles' ``scan_in`` pins or the first flop of a top chain. The flow times the
scan inputs in ten cycles in both modes, as its own constraints say, so it
never repaired them, while the function mode of sign-off times them in one
cycle from an input delay of 400 ps. The tile's timing model keeps its scan
input checks whatever ``scan_en`` is. The same multicycle paths in the
function constraints (10 for setup and 9 for hold from ``scan_in*``) take
the worst setup slack of the final layout back to +33.7 ps in a trial
session, but the constraints were left as they are here.

The other checks passed. Hold is +7.2 ps at FF, setup +9.4 ps at TT and
+159 ps at FF (the scan inputs again at TT), and the shift mode meets setup by
3.38 ns. The run took 46 minutes.

After the pin guards, the routing, slack, electrical and clocks checks were run
again on the final layout (``build/signoff/mitosis_hdr_route2``).

================  ========  ====================================================
Check             Result    Figure
================  ========  ====================================================
routing           pass      no marker, 1,319 mm of wire, 972,976 vias
electrical        pass
clocks            pass      skew 51.3 ps, port skew 24.7 ps, slew 37.6 ps
slack             FAIL      setup, func, SS: -268.9 ps, the same 10 endpoints
================  ========  ====================================================

Hold there is +8.0 ps at FF, and setup +10.8 ps at TT and +159.8 ps at FF.

What failed and what was not checked
------------------------------------

The picture that the flow draws of a routed level (``flow/image.tcl``) shows
nothing but the supply mesh here, since OpenROAD's display controls do nothing
without its GUI. ``scripts/route_picture.py`` draws the GDS with M2 to M6 and
their vias alone instead.

Not checked: the SRAMs' layout, which the platform does not have, flat timing
in the shift mode, and a whole sign-off run on the final layout.

Second whole run
----------------

Three changes answered the first run's failures, with the layout unchanged
from the final one above:

* ``s_axis_tlast`` is listed as an input the engine does not read, since the
  interface leaves TLAST unchecked.
* The function mode of the top reads a second constraints file,
  ``constraints/mitosis_hdr_func_scan.sdc``, which bounds the paths from
  ``scan_in`` at ten cycles, the shift period. ``make scan-ports`` is the proof
  that the sign-off asks for: on the routed netlists every scan input reaches
  only scan-data pins (40 at the top, 4 in the tile), every scan output comes
  from a chain's last element, and ``scan_en`` drives the scan enable of all
  18,693 scan flops of the top and 3,473 of the tile. The flow already timed
  these paths in ten cycles, so nothing was repaired against them.
* The pin guards at the tiles' ``scan_in[0]`` cleared the routing markers.

The whole run with ``--record`` (``build/signoff/mitosis_hdr``) then gave
SIGNOFF PASS with 29 checks passed and frozen, antenna, rebuilt, faults and
record not applicable. ``runs/reports/mitosis_hdr_signoff.txt`` keeps its lines,
and ``runs/signoff.csv`` its figures.

==================  =================  =================
Figure              First run          Second run
==================  =================  =================
Setup slack         -267.7 ps          +35.0 ps
Hold slack          +7.2 ps            +8.0 ps
Router markers      10                 0
Unread inputs       1 (not listed)     1 (listed)
IR drop             0.93%              0.92% (6.47 mV)
Power               192.7 mW           192.5 mW
==================  =================  =================

The run counts each tile at the 5.305 mW of its own sign-off run, and the
SRAMs at the 3 mW that the limits give, so power and drop rest on that
estimate of the SRAMs. The DRC deck ran on 194 of the die's 966 windows. The
rtl check proved all but 129 of 62,080 compare points, the normalizer's
partial products, which rest on 20,000 random cycles.
