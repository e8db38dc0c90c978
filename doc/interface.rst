Mitosis-HDR interface
=====================

Mitosis-HDR takes a four-exposure HDR burst as a stream of 12-bit pixels and
returns, for every 16x16 block of the reference exposure, the three alternate
exposures aligned to it and a result record. Exposure 0 is the reference and
exposures 1 to 3 are the alternates. This document gives everything that can be
seen at the ports. A testbench written from it alone should be able to predict
every output beat.

Ports
-----

All ports are synchronous to ``clk``. Both streams use the AXI4-Stream
handshake: a beat moves on a rising edge of ``clk`` at which its TVALID and
TREADY are both high. The output departs from it in one point, because
``m_axis_tvalid`` can wait for ``m_axis_tready`` (Flow control).

========================  ====  =====  ==============================================
Port                      Dir   Width  Function
========================  ====  =====  ==============================================
``clk``                   in    1      the only clock, up to 1.1 GHz
``rst_n``                 in    1      synchronous reset, active low
``s_axis_tdata``          in    96     eight pixels or a register write
``s_axis_tuser``          in    4      beat kind and exposure, see below
``s_axis_tlast``          in    1      last beat of an exposure row
``s_axis_tvalid``         in    1      input beat valid
``s_axis_tready``         out   1      input beat accepted
``m_axis_tdata``          out   96     eight patch pixels or the result record
``m_axis_tuser``          out   2      exposure of a patch beat, 0 on the record
``m_axis_tlast``          out   1      high on the record beat, the last of a block
``m_axis_tvalid``         out   1      output beat valid
``m_axis_tready``         in    1      output beat accepted, also the stall control
``scan_en``               in    1      scan shift enable, 0 in functional operation
``scan_in``               in    40     scan chain inputs
``scan_out``              out   40     scan chain outputs
========================  ====  =====  ==============================================

Chain ``4k + j`` (chains 0 to 31) runs through chain ``j`` of tile ``k`` and
then through 374 of the top's flops, and chains 32 to 39 through the top's own
flops alone. No chain holds more than 843 flops. ``scan_en`` must be 0 whenever
the engine is used. While it is high the line-buffer SRAMs are neither read nor
written, so a scan load leaves their contents as they were. Scan is described
in the integration notes, together with what the SRAMs do at the capture.

Pixels
------

A pixel is a 12-bit unsigned linear value. A 96-bit beat carries eight pixels,
pixel ``p`` in bits ``12p+11`` to ``12p``. The image is a stripe 128 pixels wide,
so an exposure row is 16 beats, and beat ``k`` of a row carries columns ``8k`` to
``8k+7``. A frame is ``16 * HEIGHT`` rows tall, where ``HEIGHT`` is the frame
height register in block rows. It is divided into blocks of 16x16 pixels, 8
blocks across and ``HEIGHT`` blocks down. Block ``(n, c)`` covers rows ``16n`` to
``16n+15`` and columns ``16c`` to ``16c+15``.

Input stream
------------

``s_axis_tuser`` has these fields:

==========  ====================================================================
Bits        Field
==========  ====================================================================
[1:0]       exposure index of a pixel beat (0 is the reference)
[2]         configuration beat: 1 for a register write, 0 for a pixel beat
[3]         start of frame, on the first pixel beat of a frame
==========  ====================================================================

Pixel beats arrive row by row. For each image row, each of the four exposures
sends its 16-beat row, and the four rows may come in any exposure order. The 16
beats of one exposure row are contiguous among the pixel beats. All four rows of
image row ``r`` arrive before any row of image row ``r+1``. The first pixel beat
of a frame (row 0, beat 0 of whichever exposure comes first) carries start of
frame, and no other beat does. ``s_axis_tlast`` is expected on beat 15 of each
exposure row. The engine does not check it, and it carries no meaning for the
engine.

Configuration beats may come at any time, between any two pixel beats and in
the middle of an exposure row. They do not count as beats of a row.

Input that breaks these rules is malformed. The engine never breaks the
handshake rules on malformed input, but its output is undefined from the first
malformed beat until the next reset, and it may stop accepting input until
then. Malformed input includes a frame that has more or fewer than
``16 * HEIGHT`` rows of any exposure, a pixel beat before the first start of
frame after reset, and an exposure row interrupted by a pixel beat of another
exposure.

Configuration registers
-----------------------

A configuration beat writes one register. ``s_axis_tdata[7:0]`` holds the
address and ``s_axis_tdata[63:32]`` the value. Value bits above the register's
width are ignored, as are ``s_axis_tdata[31:8]``, ``s_axis_tdata[95:64]``,
``s_axis_tuser[1:0]``, ``s_axis_tuser[3]`` and ``s_axis_tlast`` on a
configuration beat. A write to an address not in the table is ignored. No
register can be read back.

=======  ================  =====  ===========  =====================================
Address  Register          Width  Reset value  Function
=======  ================  =====  ===========  =====================================
0x00     ``GAIN0``         12     0x100        gain of exposure 0, unsigned 4.8
0x01     ``GAIN1``         12     0x100        gain of exposure 1
0x02     ``GAIN2``         12     0x100        gain of exposure 2
0x03     ``GAIN3``         12     0x100        gain of exposure 3
0x05     ``THRESHOLD1``    20     0xFFFFF      SAD threshold of alternate 1
0x06     ``THRESHOLD2``    20     0xFFFFF      SAD threshold of alternate 2
0x07     ``THRESHOLD3``    20     0xFFFFF      SAD threshold of alternate 3
0x08     ``HEIGHT``        8      0x01         frame height in block rows, 0 is taken as 1
=======  ================  =====  ===========  =====================================

A write takes effect at the next start of frame. Every start-of-frame beat takes
a copy of all registers for its frame, and that frame uses only this copy, even
while later frames with other values are already arriving. Writes are taken in
stream order, so when two writes to one register arrive before the same start of
frame, the later one holds. A write that arrives after a frame's start-of-frame
beat applies to the following frame, even if it arrives in that frame's first
row.

Processing
----------

Each pixel beat is first normalized. With the gain ``g`` of the beat's exposure,
every pixel ``p`` becomes ``min(4095, (p * g + 128) >> 8)``. The reference is
normalized too, with ``GAIN0``. Everything below uses normalized pixels.

For every block ``(n, c)`` and every alternate ``e``, the engine computes the sum
of absolute differences

``SAD(e, dy, dx) = sum over i, j = 0..15 of |R(16n+i, 16c+j) - A_e(16n+i+dy, 16c+j+dx)|``

for the 80 candidate offsets ``dy`` in -4 to 3 and ``dx`` in -5 to 4, where ``R``
is the reference and ``A_e`` alternate ``e``. A row index outside the frame is
replaced by the nearest row of the frame (0 or ``16 * HEIGHT - 1``), and a
column index outside the stripe by the nearest column (0 or 127). The SAD is
exact and fits in 20 bits. The best match of alternate ``e`` is the candidate
with the smallest SAD. On equal SADs the lower ``dy`` wins, and on equal SADs and
``dy`` the lower ``dx``.

The consensus step then takes the per-axis medians of the three best vectors,
``mdx = median(dx1, dx2, dx3)`` and ``mdy = median(dy1, dy2, dy3)``. Alternate
``e`` is accepted when all three hold:

* ``SAD_e <= THRESHOLDe`` of the block's frame,
* ``|dx_e - mdx| <= 1``,
* ``|dy_e - mdy| <= 1``.

Output stream
-------------

Blocks leave in input order: frame by frame, and within a frame block row by
block row, columns 0 to 7. Each block is 97 beats:

=========  ==================  ==================  ===================================
Beats      ``m_axis_tuser``    ``m_axis_tlast``    Content
=========  ==================  ==================  ===================================
0 to 31    1                   0                   patch of alternate 1
32 to 63   2                   0                   patch of alternate 2
64 to 95   3                   0                   patch of alternate 3
96         0                   1                   result record
=========  ==================  ==================  ===================================

A patch is sent in raster order, two beats a row: beat ``2i`` carries pixels
``j`` = 0 to 7 of patch row ``i`` and beat ``2i+1`` pixels 8 to 15, in the pixel
layout of the input. Pixel ``(i, j)`` of the patch of alternate ``e`` is
``A_e(16n+i+dy_e, 16c+j+dx_e)`` when the alternate is accepted, and the
reference pixel ``R(16n+i, 16c+j)`` when it is rejected, with the same edge
replacement as the search.

The result record:

==========  =====  ==========================================================
Bits        Width  Field
==========  =====  ==========================================================
[19:0]      20     SAD of alternate 1's best match
[23:20]     4      ``dx`` of alternate 1, two's complement
[26:24]     3      ``dy`` of alternate 1, two's complement
[27]        1      alternate 1 accepted
[55:28]     28     alternate 2, same layout
[83:56]     28     alternate 3, same layout
[86:84]     3      block column ``c``
[87]        1      last block row of the frame
[95:88]     8      block row ``n``
==========  =====  ==========================================================

The SAD and vector of a rejected alternate are still reported.

Flow control
------------

``s_axis_tready`` comes from a register. It falls when a line buffer has no room
for the next row of an exposure, when the engine has three frames whose search
has not started and a fourth start of frame arrives, and during reset. In steady
operation at one beat per cycle it stays high.

``m_axis_tready`` is the stall control of the whole read side. When it is low,
every pipeline stage from the line-buffer reads to the output FIFO, in all eight
tiles, stops within four cycles, whether or not the engine has a beat to send.
Counting the rising edges at which ``m_axis_tready`` is low, these stages change
for the last time at the fourth. The output register is not one of them: while
``m_axis_tvalid`` is low it can still take a beat from the FIFO, up to the fifth
such edge. So ``m_axis_tvalid`` can rise with ``m_axis_tready`` low at the first
to fifth edge of a low run, and never later.

From then on an empty output register keeps ``m_axis_tvalid`` low until
``m_axis_tready`` rises, so ``m_axis_tvalid`` can wait for ``m_axis_tready``.
The AXI4-Stream protocol specification (Handshake process) does not allow a
transmitter to do that, and a standard sink that waits for TVALID before it
asserts TREADY hangs. For example, if ``m_axis_tready`` is held low from reset
and a whole frame is sent in, ``m_axis_tvalid`` never rises. The sink must
therefore not wait for ``m_axis_tvalid`` before it raises ``m_axis_tready``.
In every other respect the output register keeps the AXI4-Stream rules: once
``m_axis_tvalid`` is high, the beat and its sideband stay unchanged until it
moves.

The engine accepts one input beat per cycle and sustains one block every 128
cycles, which is the input rate of a four-exposure frame. The search of block
row ``n`` needs alternate rows up to ``16n + 18``, or up to the frame's last
row, so the first block of a frame waits for 19 image rows (1,216 input
cycles) in a frame of two block rows or more, and for 16 in a frame of one.
The search and the patch reads then take about 100 cycles more. With input at
one beat a cycle into an idle engine and a sink that is always ready, the
first beat of block (0, 0) moves 1,320 cycles after the start-of-frame beat in
frames of two to four block rows, 16 cycles fewer when the reference row comes
last in image row 18, and 1,128 cycles after it in a frame of one block row.
Each is 5 cycles more when alternate 1's patch of block (0, 0) is accepted
(``make stream-timing``).

Requests that meet
------------------

=============================================  ===============================================
Case                                           Outcome
=============================================  ===============================================
Two writes to one register before one SOF      the later write holds for that frame
Write and SOF on consecutive beats             the write applies if it comes first
Frame's SOF while three frames wait to start   the SOF beat waits, ``s_axis_tready`` falls
Line-buffer write and read on one SRAM bank    the read goes first, the write waits in its
                                               bank's write queue, and no read sees a
                                               partly written row
Search read and patch read on one SRAM group   the search read goes first, and the patch read
                                               waits
Two exposures' rows of one image row           the order is free, and each exposure keeps its
                                               own row count
Output FIFO full                               the patch reader waits, and no beat is lost
=============================================  ===============================================

Reset
-----

``rst_n`` is synchronous and active low, and resets the whole engine, which has
one clock domain. It must stay low for at least eight cycles.

The engine is in reset from the first rising edge of ``clk`` at which ``rst_n``
is low. An input beat that moves on that edge is discarded. An output beat that
moves on it reaches the sink, and the rest of its block is not sent. From the
next cycle on, ``s_axis_tready`` and ``m_axis_tvalid`` are low, and they stay low
until the reset has reached every part of the engine after ``rst_n`` rises.
``s_axis_tready`` rises no later than the eighth rising edge at which ``rst_n`` is
high, so a source may present a beat in the first cycle after reset and wait
for it to be taken.

A reset empties every buffer and queue, discards every frame in flight and all
beats not yet sent, and returns every register to its reset value. The first
pixel beat after a reset must carry start of frame. A reset in the middle of
traffic is allowed, and holding ``m_axis_tready`` low through it does not stop
it from taking effect.
