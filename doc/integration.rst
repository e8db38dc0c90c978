Integration notes
=================

Mitosis-HDR sits between the ISP's front-end registration stage and the merge
stage. It is one hard macro, ``mitosis_hdr``, with eight ``sad_tile`` partitions
inside. These notes list what the chip needs to know to place, connect and time
it. The port behaviour is in the interface document.

Connection
----------

* The input stream comes from the front-end stage, which must send the four
  exposure rows of each image row before the next image row, and the 16 beats of
  one exposure row together. It may insert configuration beats anywhere.
* The output stream goes to the merge stage. Its skid buffer must accept at
  least four beats after it lowers ``m_axis_tready``, and it must raise
  ``m_axis_tready`` without waiting for ``m_axis_tvalid``, since a low
  ``m_axis_tready`` freezes the engine's read side even when it has nothing to
  send.
* ``rst_n`` is synchronous to ``clk`` and must stay low for at least eight
  cycles. The chip's reset synchronizer is outside the macro.
* ``scan_en`` is 0 in functional operation.

Clocking and timing
-------------------

``clk`` is the only clock, 1.0 GHz in ``func`` and 100 MHz in ``shift``. The macro
is timed with 400 ps of input delay and 550 ps of output delay against the mean
clock arrival at its port registers, a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF
load on every port. Every input goes straight into a register and every output
comes straight from one, apart from the scan chains.

Scan
----

All flip-flops are scan flip-flops. There are 40 chains: chains 0 to 31 run
through the tiles (chain ``4k + j`` is chain ``j`` of tile ``k``) and chains 32 to
39 through the top level. ``scan_en`` is also the test enable of every clock
gate, so every register shifts in ``shift`` mode. Chains through ASAP7 scan
flip-flops invert at every flop, because the scan flip-flop has only an inverted
output, so the test program must account for the parity of each chain.

Floorplan and power
-------------------

The macro is about 225 x 410 um. Input pins are on the west edge and output pins
on the east edge, at the height of the hub. Its highest signal layer is M7, and
M8 and M9 carry its power mesh, which the chip grid feeds from above. The
static IR-drop share of the macro is 2% of the supply, measured from points on
M9 that stand for the chip grid, and the tiles inside take 1% of their own.

Hand-off views
--------------

``make handoff`` gathers the views in ``build/handoff/``: the GDS of both levels,
the tile's LEF, its Liberty at SS, TT and FF, its netlist, SPEF and constraints,
and the top's netlist, SPEF and constraints. The tile's Liberty views are each
written in a session with only that corner loaded, and from constraints without
the driving cell on the clock, so that a view's clock-to-output is the tile's
own. The tile's LEF leaves the middle third of its M6 free, where the top's
buses cross it. The SRAMs are ``fakeram_256x64`` of the ASAP7 platform, whose GDS
is empty, so they stay black boxes in the top's GDS and are to be replaced by
the chip's memories. Their timing rests on the platform's typical view and is an
estimate, derated by 10%.
