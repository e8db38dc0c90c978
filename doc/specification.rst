Mitosis-HDR specification
=========================

Mitosis-HDR aligns a four-exposure HDR burst patch by patch. For every 16x16
block of the reference exposure it searches each of the three alternate
exposures over 8 vertical by 10 horizontal offsets with an exact sum of absolute
differences, keeps an alternate's best match where it is good enough and agrees
with the other two, and sends out the three aligned patches and a result record.
The engine runs on one clock, ``clk``, at 1.1 GHz in ASAP7 (a period of
0.909 ns), and sustains one block every 128 cycles, which is exactly the input
rate of one 96-bit beat per cycle. This speed grade is release 1.4, with the
function, outlines and pins of release 1.3. The limits keep 1.0 ns as the
longest period of functional mode, so the grade also meets the 1.0 GHz that the
engine was specified for. What is seen at the ports is given in the interface
document (Mitosis-HDR interface). This document describes how the engine is
built.

The design has two levels. ``sad_tile`` is a hardened, logic-only partition that
holds the SAD array of one vertical offset. ``mitosis_hdr`` is the top level, with
the stream ports, the normalizer, 22 line-buffer SRAMs, the feeders, the result
collector, the consensus unit, the patch reader, the output FIFO and eight
``sad_tile`` instances.

Data flow
---------

========================  =====  ======================================================
Unit                      Level  Function
========================  =====  ======================================================
input stage               top    port registers, input FIFO, configuration registers,
                                 frame configuration queue, beat admission
normalizer                top    ``min(4095, (p * g + 128) >> 8)`` on eight pixels,
                                 two register stages
line buffers              top    per exposure a word packer, per-bank write queues and
                                 the SRAM banks, six for an alternate and four for the
                                 reference
search sequencer          top    frame and block order, row availability, search read
                                 issue
feeders                   top    SRAM capture registers, window and reference aligners
broadcast                 top    window-row register driving all eight tiles, and the
                                 chain launch register into tile 0
SAD tile (x8)             tile   one vertical offset, ten horizontal offsets
result collector          top    best of the eight tile results for each alternate
consensus                 top    medians, threshold and vector test
patch reader              top    read-ahead of patch rows, patch aligner
output stage              top    output FIFO of 24 beats, output register, ``m_axis_*``
enable tree               top    stall enable levels L1 and L2, and the top's L3 and L4
========================  =====  ======================================================

Input side
~~~~~~~~~~

Beats enter through a port register and an input FIFO of four entries, so that
``s_axis_tready`` can come from a register. It is high while the FIFO has at least
two free entries. The beat at the head of the FIFO is decoded and admitted only
when everything behind it has room. A configuration beat is always admitted and
writes the shadow register set. A pixel beat of exposure ``e`` is admitted when

* it is the first beat of a row, and the row's line-buffer slot is free,
  or it continues a row,
* it starts a pair of beats and each of the three banks that the pair will
  write has a credit, or it ends a pair,
* and, for a start-of-frame beat, the frame configuration queue has room.

The hub keeps one credit for every entry of every bank write queue. A pair of
beats takes a credit from each of its three banks when its first beat is
admitted, and a bank returns a credit, through a register, for every word it
writes into its SRAM. A queue can therefore never overflow, whatever the read
side does, and a full queue costs throughput, not data.

At a start-of-frame beat the input stage copies the shadow gains into the gains
of the normalizer and pushes the shadow thresholds and height into the frame
configuration queue of three entries. The search sequencer pops an entry when it
starts a frame. From there the thresholds, the height and a last-block-row flag
travel with each block to the consensus unit and the patch reader, because up to
three frames can be in flight (R5 of the design review).

The input side is never frozen by ``m_axis_tready``. Its own flow control is the
admission rule above.

Line buffers
~~~~~~~~~~~~

Each exposure counts its rows since reset in a 12-bit counter ``G``. A row
occupies a slot of its exposure's buffer: ``s = G mod 64`` for an alternate,
``s = G mod 40`` for the reference. Pixels are packed at 12 bits with no gaps, so
a 128-pixel row is 24 words of 64 bits, and word ``w`` holds row bits
``64w+63`` to ``64w``.

==========  =====  ====  =====================  ==========================
Buffer      Banks  Rows  Bank of word ``w``     Address in the bank
==========  =====  ====  =====================  ==========================
alternate   6      64    ``(w + s) mod 6``      ``4s + floor(w / 6)``
reference   4      40    ``(w + s) mod 4``      ``6s + floor(w / 4)``
==========  =====  ====  =====================  ==========================

The alternate banks use all 256 addresses and the reference banks 240. Any five
consecutive words of an alternate row lie in five different banks, and any three
consecutive words of a reference row in three, so one cycle reads a window row
or a patch row. The bank that such a read leaves free moves from row to row.

The word packer turns two beats (192 bits) into three words, which a register
next to each buffer's SRAMs takes first, so the wire from the hub has a whole
cycle. Each word then goes into the write queue of its bank, eight words deep for
the reference and six for an alternate. The queue's entries see the word only in
a cycle that pushes it into that queue, so their data pins stay still while the
words of the other banks pass. A queue writes its head word into the
SRAM in a cycle when no read uses that bank, and reads always win. A bank
receives its words in address order, so a counter at the queue's output gives
the write address.

A row counts as written when all 24 of its words are in the SRAMs. Each bank
receives the same number of words from every row (four in an alternate, six in
the reference) and its queue is first in, first out, so the number of written
rows of an exposure is the smallest, over its banks, of the words written by the
bank divided by that number. The search reads a row only once it is written.
The patch reader releases rows when it has finished with them, and the input side
admits a row only into a released slot.

SRAM reads and the stall
~~~~~~~~~~~~~~~~~~~~~~~~

All 22 SRAMs are ``fakeram_256x64`` behind the ``sram_256x64`` wrapper. The
macro draws its clock energy on every edge, enabled or not, so the wrapper
clocks it through a clock gate of its own that opens only in a cycle that reads
or writes the bank. The gate's enable is the bank's enable ANDed with the
inverse of ``scan_en``, and its test enable is tied low, so that a scan load
leaves the bank alone (Scan). A read enable in cycle ``t`` gives data after
edge ``t+1``, which a capture register takes at edge ``t+2``. After an edge
without an enable the macro's output holds no data that anything reads. Read
issue (address and chip enable) runs on the L3 enable and everything from the
capture registers on runs on L4, which is L3 one cycle later. A read is
therefore issued only in a cycle whose data will be captured, and no read is
ever in flight across a frozen edge (R1). Writes are not frozen, but a write
cannot change data that is already captured.

Events that cross from L4 logic to L3 logic pass through a small queue whose
pointers are not gated: it pushes on the event and L4, and pops on the consumer's
take and L3. The consensus result that starts the patch reader is such an event.
A counter that only grows, such as the written-row count or the released-row
count, is a level and can be read from either side without a queue.

Search
~~~~~~

The search sequencer takes frames from the configuration queue and works through
block rows ``n`` and columns ``c`` in order. Block row ``n`` starts when the rows
it needs are written: alternate rows up to ``min(16n + 18, 16 * HEIGHT - 1)`` and
reference rows up to ``16n + 15``. For each block it runs three passes, one for
each alternate. In cycle ``j`` = 0 to 22 of a pass it reads window row
``16n - 4 + j`` of the alternate (replaced by the nearest row of the frame), and
in cycles 0 to 15 reference row ``16n + j``. A pass takes 23 cycles and a block 69.
The sequencer starts a block only while fewer than two finished searches wait for
the patch reader.

The window aligner turns the five words of a window row into 25 pixels, columns
``16c - 5`` to ``16c + 19``, replacing columns outside the stripe by the nearest
one. The reference aligner picks the three words of the block's columns. The
broadcast register drives the window row to all eight tiles, and the chain launch
register drives the reference row into tile 0 in the same cycle. Each tile
registers the reference row and passes it on one cycle later, so tile ``k``
sees reference row ``i`` together with window row ``i + k``, which is the
vertical offset ``k - 4``.

Each tile returns the best horizontal offset of its vertical offset and its SAD.
The results of one pass leave the tiles one cycle apart, tile 0 first. The
result collector keeps the first result and takes a later tile's only when its
SAD is strictly lower, which gives the lower vertical offset on ties. After the
third pass the consensus unit tests the three alternates and pushes a descriptor
(block position, the three vectors, SADs and accept flags, and the last-block-row
flag) into the patch queue.

Patch reader and output
~~~~~~~~~~~~~~~~~~~~~~~

The patch reader pops a descriptor and reads the 48 patch rows of the block, 16
for each alternate, from the accepted alternate at its vector or from the
reference block. A row read is issued only when the output FIFO will have room
for it and for every row still on its way, and only in a cycle when the search
does not use that SRAM group. The reference group is the busiest port: when all
three alternates are rejected, the search takes it for 48 cycles of every block
and the patch reader needs it for 48 more. The patch aligner replaces columns
outside the stripe as the window aligner does, and writes a row as two beats
into the output FIFO. The record beat follows the 48th row. After the last block
of a block row the patch reader releases the rows that no later block needs:
reference rows below ``16(n + 1)`` and alternate rows below ``16(n + 1) - 4`` of
the frame, or the whole frame after its last block row.

The output FIFO holds 24 beats. It is written on L4 and read by the output
register on the unfrozen clock. An empty output register takes a beat from the
FIFO whatever ``m_axis_tready`` is, and a full one keeps its beat until it moves
(Mitosis-HDR interface, Flow control).

Cycle model
~~~~~~~~~~~

``model/cycle_model.py`` follows the input side, the write queues with their
credits, the search and patch reads, the read-ahead and the output port register
by register, without pixel values. On the bench's ``workload``,
``exposure_order``, ``stall_phase`` and ``reject_all`` runs it matched the RTL in
every cycle (``s_axis_tready``, admission, all 22 queue fills, written rows,
block starts, patch grants and output FIFO fill), and
``tests/test_cycle_model.py`` holds it to six figures measured on the RTL bench.
These were measured with the earlier 32-beat FIFO, in cycles with
``s_axis_tready`` low during steady input, RTL and model alike:

================  ====  ====  ====  ====  ====  ====
Queue depths      4/4   5/5   6/5   6/6   7/6   8/7
================  ====  ====  ====  ====  ====  ====
workload          112   21    8     6     0     0
exposure_order    44    14    3     3     0     0
================  ====  ====  ====  ====  ====  ====

``python3 model/cycle_model.py sweep`` runs every pair of exposure orders for
even and odd rows (576 pairs, among them the reference last in one row and
first in the next), each with all alternates accepted and all rejected, on
frames of 3, 1 and 2 block rows back to back, so that every frame has a first
and a last block row. The worst orders run again with extreme vectors, frames of
one and of two block rows, and sinks that stall one cycle in 66 or eight in 256,
1,356 cases in all. With the depths of the design, eight words for the
reference and six for an alternate, and the 24-beat output FIFO, no case drops
``s_axis_tready`` and none takes more than 126.1 cycles per block. The largest
queue fills are 6 and 5 words. One word less loses 104 cycles over these cases
on the reference and 232 on the alternates, so the depths have no margin
beyond the sweep.

``python3 model/cycle_model.py fifo`` runs the all-rejected case with the
reference sent last then first, a frame of four block rows:

===========  =========  ==============  ======================
FIFO beats   Fill max   Cycles / block  Last block row, cycles
===========  =========  ==============  ======================
8            4          154.3           140.1
12           6          130.9           125.0
16           9          122.7           116.4
24           17         120.9           113.6
32           25         119.1           107.6
===========  =========  ==============  ======================

Eight beats cannot keep the block rate and drop ``s_axis_tready``. Twelve keep
it only with a ready sink. The design uses 24, which keeps every sink of the
sweep within 123.3 cycles per block. The FIFO never overflows, because the patch
reader counts every beat still on its way, and that also covers the eight beats
that can arrive after the output stalls.

Stall enable
~~~~~~~~~~~~

A low ``m_axis_tready`` freezes every stage of the read side within four cycles.
The enable is a tree of four register levels, and it is never pipelined deeper:

=====  ================================================  ==================================
Level  Register                                          Drives
=====  ================================================  ==================================
L1     ``m_axis_tready`` port register                   L2
L2     spine register                                    every tile's ``stage_en``, top L3
L3     ``stage_en`` register in each tile, and its top   L4 copies, SRAM read issue
       twins
L4     local copies, one for each group of clock gates   clock gates of every read-side
                                                         stage
=====  ================================================  ==================================

Enables reach the registers through clock gates (``clock_gate`` wrapper of an
integrated clock-gating cell) whose test enable is ``scan_en``. Data registers are
gated by L4 and the valid that comes with the data. Valid, first and last flags
are gated by L4 alone, and the enable registers themselves are never gated.
Registers that keep their value between rare loads (configuration, descriptors,
row counts, write addresses, queue pointers) are gated by their own load
condition or their unit's reset, ANDed with L4 on the read side. A register
that changes in most cycles, or whose load condition would come from a port or
from L1 or L2, stays on the free clock.

Reset
~~~~~

The reset is synchronous, because ASAP7 scan flops have no asynchronous reset.
``rst_n`` is registered at the port, again in the spine, and a third time in each
tile. While a part is in reset its enable registers are held at 1, so that the
reset reaches registers behind every clock gate even when ``m_axis_tready`` is
low (R4). Control registers (valid flags, counters, pointers, state) are reset,
with one exception: the tile's ``window_pending`` flag, which says that the window
register holds a window newer than the S1 copy, has no reset, like the window
register itself. A tile receives its first window row no later than its first
reference row, so the flag is known before it is used. Every new clock gate of
release 1.1 in front of a register with a reset has that reset in its enable.
Data registers are not, because a valid flag qualifies each of them.

The ``s_axis_tready`` and ``m_axis_tvalid`` port registers are also cleared by
``rst_n`` itself, so that neither port takes a transfer from the cycle after the
first edge with ``rst_n`` low, and they stay low until every part has left reset.

Scan
~~~~

Every flop is a scan flop, and the 40 scan ports carry 40 chains. Synthesis at
0.909 ns adds no flop to the RTL's, by retiming or otherwise. The release 1.4
trial at 909 ps (build before layout changes) has 18,693 flops at the top and
1,876 in each tile, as release 1.3 had, so the 33,701 flops of the engine need
at least 33,701 / 40 = 843 flops in the longest chain. The longest chain may
hold at most 900 flops, 7% above that floor, which leaves room for a few
registers more in a later release without a new chain plan. A load then takes
at most 900 shift cycles, 9.0 us at the 100 MHz shift clock, which the speed
grade does not change.

Each tile has four chains of 469 flops, which its own layout stitches and the
top does not change. At the top, chain ``4k + j`` enters on ``scan_in[4k + j]``,
runs through chain ``j`` of tile ``k``, and then through a segment of the top's
flops that lie nearest the tile's scan outputs to ``scan_out[4k + j]``. The
segment follows the tile's chain rather than leading into it because the RTL
connects the tile's scan input to the port, and the scan outputs are the only
scan connections that the layout may make afresh. The segment is sized
so that the chain reaches the common length, (18,693 + 32 x 469) / 40 rounded
up, which is 843, so each segment holds 843 - 469 = 374 flops. The top's
remaining 6,725 flops fill chains 32 to 39 with 840 or 841 each. Within a chain
the flops of one clock gate stay together, so that few links pass from one
clock gate's registers to another's.

A link between two neighbours of a chain gets a lockup latch (``DLLx1``,
transparent while the launching clock is low) only where its hold check
fails at FF once the clock tree is built. That happens where the capturing
clock arrives later than the launching one by more than the link's margin,
or where a chain leaves a tile and the hold of that link against the tile's
timing view fails, in which case the latch takes the tile's clock. A link that
fails with the capturing clock no later is a short path, and hold repair adds
delay to it as to any other path.

The line-buffer SRAMs take no part in a load. While ``scan_en`` is high no
SRAM sees a clock edge, so it is neither read nor written and draws no clock
energy. Its contents stay those from before the load, and its output holds the
last word it read before ``scan_en`` rose.

The SRAMs are clocked again at the capture. A bank's clock gate has a latch
that is transparent while ``clk`` is low and closed while it is high, and the
gate passes ``clk`` ANDed with the latch. Once ``scan_en`` has fallen and
settled before the next rising edge, that edge therefore clocks exactly the
SRAMs whose enable the loaded registers set. A bank with ``ce_in`` high and
``we_in`` low returns the word held at the loaded address, and one with
``we_in`` high stores the loaded data at the loaded address. ``shift`` times a
change of ``scan_en`` at every SE and TE pin, and through this gating into the
enable of each SRAM's clock gate.

The tile
--------

``sad_tile`` has one parameter, ``HORIZONTAL_OFFSETS`` (H), 10 in this design. Its
horizontal offsets run from ``-floor(H/2)`` to ``H - 1 - floor(H/2)``, and its
window row is ``15 + H`` pixels wide.

=====  ===============================================================
Stage  Content
=====  ===============================================================
S0     window register (12(15 + H) bits), chain register (192 bits and
       flags), reset and enable registers
S1     4 x H sums of four absolute differences, from the chain register
       and the window copy
S2     adder tree 4 to 1, the 16-bit row SAD
S3     20-bit accumulator for each candidate, a one-cycle loop
S4     minimum over each group of four candidates
S5     minimum over the groups, lower index on ties
S6     block minimum, held for one stage
S7     result registers at the ports
=====  ===============================================================

=====================================================  ======  ============  ===========
Port                                                   Dir     Width         Edge
=====================================================  ======  ============  ===========
``clk``, ``rst_n``, ``stage_en``                       in      1             spine
``win_row``, ``win_valid``                             in      300, 1        spine
``ref_in_row``, ``_valid``, ``_first``, ``_last``      in      192, 1, 1, 1  chain entry
``ref_out_row``, ``_valid``, ``_first``, ``_last``     out     192, 1, 1, 1  chain exit
``result_valid``, ``result_sad``, ``result_offset``    out     1, 20, 4      spine
``scan_en``, ``scan_in``, ``scan_out``                 in/out  1, 4, 4       spine
=====================================================  ======  ============  ===========

The tile that serves block column ``c`` sees its ports as follows.

* ``result_offset`` is the index of the best candidate, from 0 to ``H - 1``,
  which is its horizontal offset plus ``floor(H/2)``. At H = 10 an index of 4
  is an offset of -1.
* Pixel ``p`` of ``win_row`` (bits ``12p + 11`` to ``12p``) is column
  ``16c - floor(H/2) + p`` of the image row, and pixel ``j`` of ``ref_in_row``
  and ``ref_out_row`` is column ``16c + j``. The top replaces the columns
  outside the stripe before the broadcast.
* ``ref_in_first`` and ``ref_in_last`` count only with ``ref_in_valid``. At
  other times they still pass to ``ref_out_first`` and ``ref_out_last``, and
  change no result.
* The tile moves at a rising edge only when ``stage_en`` was high at the edge
  two before, and at every edge from the second after the first at which
  ``rst_n`` is low to the second after the first at which it is high again.
  At a moving edge ``ref_out_valid``, ``ref_out_first`` and ``ref_out_last``
  take their inputs' values at that edge, so they follow the inputs one
  moving edge later. ``ref_out_row`` does the same at the moving edges at
  which ``ref_in_valid`` is high, and holds at the others.
* A pass's result is on ``result_sad`` and ``result_offset``, with
  ``result_valid`` high, from the seventh moving edge after the one at which S0
  takes the pass's last reference row until the next moving edge.

The S1 adders read a copy of the window row that is taken together with each
reference row, so they switch only when there is a row to compare. A window row
that arrives without a reference row waits in the window register, and the next
reference row takes either the window that comes with it or the one waiting.
The accumulator's clock gate stays shut during reset, because the accumulator
now runs one stage ahead of the last flag that a reset clears.

Every input but ``clk``, ``scan_en`` and ``scan_in`` is registered at S0, and
every output comes from a register. ``scan_en`` is not registered, because it
is the shift enable of the chains. ``func`` holds it at 0 by case analysis, and
``shift`` times a change of it like any input (R7).

The tile's number of horizontal offsets was set by the first synthesis. At
eight offsets the tile came to 13,253 cells, at ten to 16,216, so ten is the
value within the accepted range of 6 to 10 nearest the planned 24,000 cells.
The search range is then -5 to 4 horizontally, and the block rate does not
change.

Clocks, modes and budgets
-------------------------

``clk`` is the only clock. Both modes have 30 ps of setup uncertainty, 8 ps of
hold uncertainty and 5% on-chip variation on cells and wires, early and late.
The SRAMs have only a typical timing view, so their derate is 10%.

=========  ======================  ========  ======================  =======================
Mode       Constraints             Period    ``scan_en`` (case)      Top ports, in / out
=========  ======================  ========  ======================  =======================
``func``   ``*_func.sdc``          0.909 ns  0                       400 ps / 550 ps
``shift``  ``*_shift.sdc``         10.0 ns   free, an input          4.0 ns / 5.5 ns
=========  ======================  ========  ======================  =======================

The limits allow ``func`` any period up to 1.0 ns, and release 1.4 sets
0.909 ns. Shift mode stays at 100 MHz. Setup is closed at SS (0.63 V, 100 C)
and hold at every corner. Port delays count from the mean clock arrival at the
port registers, with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load on every
port. The top's port delays are the neighbours' own, so they stay at 400 ps in
and 550 ps out, and the top's port paths lose the whole 91 ps that the grade
takes off the cycle. A top input has 909 - 400 - 30 = 479 ps to its register,
and a top output 909 - 550 - 30 = 329 ps from its register. The stream's data
and valid inputs go straight into a register. ``rst_n`` also clears the
``s_axis_tready`` and ``m_axis_tvalid`` port registers, and ``m_axis_tready``
also decides whether the output register loads, so these two pass through some
logic within their 479 ps.

The tile's budgets give the outside 600 ps in and out, 100 ps less than at
1.0 ns. A tile pin then keeps 909 - 600 - 30 = 279 ps to its S0 register or
from its output register, and the top bears the whole of the shorter cycle.
``win_valid`` and ``ref_in_valid`` have less, because they also drive
clock-gate enables, and a gate's clock comes about 100 ps ahead of the
registers' mean, which leaves about 180 ps up to the gate. ``win_valid`` also
chooses which window the S1 copy takes (the one arriving or the one waiting),
and after the clock tree that path to the copy's data pins is the tile's
tightest.

The top has the outside's 600 ps from the clock edge at its broadcast register
to a tile pin, which covers about 200 um of buffered wire to the farthest tile.
The sign-off times these paths only from end to end, through the tile's
Liberty view, so a top that misses a tile's budget can still pass when the
tile's own path from that pin has slack. Release 1.4 did: on its routed layout
28 tile pins were later than 600 ps, the worst T4's ``ref_in_row[55]`` at
632.9 ps and T3's broadcast at 626.0 ps, while both levels passed.

From release 1.5 the budgets are held at the tile pins themselves. The budgets
count from the tile's reference register, the one near the mean clock arrival
that its constraints name. Its latency inside the tile (166.1 ps at SS, midway
between early and late) is written with the tile's views. The top's flow puts
an output delay on every tile input, so that the data must arrive within
600 ps of that register's clock less a 5 ps margin, and an input delay on every
tile output that feeds the top's logic, at the latest time that the tile's
600 ps allows. A tile output into the next tile is held by that tile's input.
These constraints are the flow's own and are not part of the sign-off's SDC.
From release 1.6 the flow also holds the tile's minimum delays of 0 once the
clock tree stands, counted from the reference latency at FF (98.7 ps). An output
delay on each tile input has hold repair pad an input that would change before
the tile's registers expect it, and an input delay on each tile output has it
pad our logic behind an output that may change that early. The inputs that an
abutted tile drives, along the chain from T0 to T3 and from T4 to T7, are left
out, since no buffer fits in the channel between two tiles. For those the
clock-tree stage checks each hop at FF after the tree, with 5 ps to spare, and
where one falls short it delays the sending tile's clock by a buffer at its
clock pin (``reports/6_cts.abutted.rpt``).
The flow also holds the top's own ports' minimum delays 15 ps earlier than the
SDC. The sign-off picks the ports' reference register anew on its own
parasitics, and on two trial layouts an input port missed hold at FF by under
1 ps there while the flow's final report read at least +6.5 ps.
The check ``make tile-pin-budgets`` measures each tile pin on the routed top
with the extracted parasitics, setup at SS and hold at FF, in a session of its
own for each corner. The reference register's clock is the tile's ``clk`` pin
plus the latency that the views stage writes for that corner (98.7 ps at FF).
At SS an input passes when its arrival is at most 600 ps after that clock, and
an output when the time that the top leaves it, counted back from the next
edge at the reference register with the uncertainty taken off, is at most
600 ps. At FF an input passes when its earliest arrival is no earlier than
that clock, and an output when the top needs it held no later than that clock
plus the 8 ps hold uncertainty, which is what the tile's minimum delays of 0
promise. Between two tiles of a column the chain pins abut and no hold buffer
fits, so the check also gives both tiles' clock arrivals at FF for each hop of
the chain. ``clk``, ``scan_en``, the scan pins and T7's unconnected chain
outputs are not judged.

The chain hop between two tiles is a whole cycle from register to register,
most of it spare. Each enable level takes one cycle to the next, and the tree
is not made deeper for the faster clock. The SRAM read, 218 ps in the typical
view, counts as 252 ps with the SRAM's 10% derate and the 5% on-chip variation.
Its capture registers therefore sit in the channel next to the SRAMs, with
909 - 30 - 252 = 627 ps left for the wire, the register's setup and the
lateness of the macro's clock, and the aligner has a stage of its own.

The tables give each of these paths its budget at 909 ps and its setup slack at
SS in the release 1.4 trial at 909 ps (build before layout changes), after the
clock-tree stage and at the final stage, and in the sign-off runs on the
trial's final layouts. A stage's report lists only its ten worst paths, so a
path marked "not listed" was not among them and its own slack was not measured
there. It has at least the slack of the tenth listed path, which is +7.9 ps
after the clock tree and +12.9 ps at the final stage in the tile, and +26.2 ps
and +62.2 ps at the top. The sign-off reports the worst path into every
endpoint, and each figure below is the worst over the endpoints of its row. A
budget of 879 ps is a whole cycle less the uncertainty, and a clock gate's
enable has about 100 ps less.

==============================================  ==============  ==========  ==========  ==============
Tile path                                       Budget (ps)     Clock tree  Final       Sign-off
==============================================  ==============  ==========  ==========  ==============
``win_row``, ``ref_in_row`` to S0 and the       279             not listed  not listed  +68.2, +73.1
window copy
``win_valid`` to the window copy                279             +0.6        +9.6        +14.2
``win_valid``, ``ref_in_valid`` to their        about 180       not listed  not listed  +21.6, +58.6
clock gates
``stage_en`` to L3                              279             not listed  not listed  +128.4
S1, sums of four absolute differences           879             not listed  +8.8        +16.9
S2, adder tree                                  879             not listed  not listed  +25.0
S3, accumulator inputs (the one-cycle loop)     879             not listed  not listed  +59.8
S3, the accumulator's clock-gate enable         about 780       not listed  not listed  +396.7
L3 to the L4 copies, L4 to the clock gates      879, about 780  not listed  not listed  +584.1, +566.6
output registers to pins                        279             not listed  not listed  +56.3
==============================================  ==============  ==========  ==========  ==============

At the accumulator's inputs the worst path starts at S2's first flag, which
chooses between loading and adding, so the loop itself has at least the slack
shown. In the same way the L4 copies' figure is the worst into their inputs
(from the tile's reset register), and the gates' figure is the tightest gate
whose worst path starts at an L4 copy (``enable_min`` into the gates of S4 to
S7). Among the output pins ``ref_out_row`` is the tightest, and the worst
result pin has +107.0 ps.

===============================================  ==============  ==========  ==========  ========
Top path                                         Budget (ps)     Clock tree  Final       Sign-off
===============================================  ==============  ==========  ==========  ========
from input ports                                 479             not listed  not listed  +100.6
output registers to ports                        329             +11.3       +48.1       +89.0
broadcast register to the tile pins              600             not listed  not listed  +111.3
chain hop, register to register                  879             not listed  not listed  +120.9
L1 to L2                                         879             not listed  not listed  +772.4
L2 to the tiles' ``stage_en`` pins               600             not listed  not listed  +217.7
into the L4 copies                               879             not listed  not listed  +374.9
from L3, and L4 to the clock gates               879, about 780  not listed  not listed  +102.1,
                                                                                         +192.1
SRAM read into the capture registers             627             not listed  not listed  +240.5
capture registers through the aligners           879             not listed  not listed  +95.0
tile results to the result collector             879             not listed  not listed  +166.0
===============================================  ==============  ==========  ==========  ========

The top's paths into the tiles are timed against the tile's Liberty view, which
holds the tile's own part of each path. The worst input path is ``rst_n`` into
the output stage's clock gate, and the stream's inputs have at least +218.4 ps.
The worst broadcast path ends at T0, and the worst chain hop is the U-turn from
T3 to T4. The L4 copies' figure is again the worst into their inputs (from the
reset register). Of the aligners the patch aligner is the tightest. The top's
other listed paths are the read issue's SRAM addresses (+17.6 ps after the
clock tree, from the search sequencer's window column) and the normalizer's
products (+54.1 ps at the final stage, from the input stage's gains), and the
normalizer also holds the top's worst sign-off path (+66.6 ps).

The clock tree of each level is built after placement. The tile's tree is
LVT buffers with its wires on M5. The top's tree clocks its own registers and
the 22 SRAMs from one register tree, and the tiles' clock pins early by their
internal insertion delay, which their timing views give.

Floorplan
---------

The tile is a 2:3 portrait rectangle. Its outline was derived from the first
synthesis of the full tile at 1.0 ns, whose cells took 2,530.6 um2. At 56%
starting utilization that needs a core of about 4,520 um2, 54.9 x 82.3 um in
that ratio. Rounded to whole rows and sites with the core margin, the die is
56.16 x 84.24 um (4,730.9 um2, within the 4,700 to 4,760 um2 of the limits) and
the core 4,580.5 um2. Release 1.4 keeps this outline, although synthesis at
0.909 ns picks more and faster cells. The release 1.4 trial at 909 ps (build
before layout changes) synthesizes the tile to 18,962 cells of 2,568.4 um2,
17.1% of them SLVT, against 16,716 cells and 2,382.9 um2 at 1.0 ns in release
1.3. That is a starting utilization of 56.1%. The trial's tile reached 63%
after placement and 67% at the final stage, where its sign-off found no routing
or DRC violation.

The long east edge faces the top's spine and holds the spine pins on M4. The
reference chain enters on the north edge and leaves on the south edge on M5,
bit for bit at the same x, so that the tiles of a column abut chain to chain.
The middle third of the tile's height (28.08 to 56.16 um) carries no M6 of its
own, for the top's buses. The tile routes on M1 to M6. The tile's abstract covers
the chain's pin span with one M5 obstruction, the full height of the tile and
0.12 um past the outer pins. Without it the merged obstruction of the tile's
own M5 wiring has steps, and a step beside a chain pin makes every top-level
wire into that pin a spacing fault (four router markers at bit 158 in release
1.4).

The top is 225.00 x 410.13 um (92,279 um2, within the 92,300 um2 of the
limits). The tile columns stand on the core's west and east edges, T0 to T3
north to south in R0 and T4 to T7 south to north in R180, so the chain runs
down the west column and up the east one, and every long pin edge faces the
spine between them, 111.5 um wide. The tiles of a column are 3.74 to 3.79 um
apart, under the 10 um that plain channels may take. Strips of 9.72 um along
the north and south edges have no rows and no M4 or M6 power: the north one
carries the chain from the reference group into T0, the south one the U-turn
from T3 to T4.

The spine holds the reference and alternate 1 SRAM groups side by side in the
north and alternates 2 and 3 in the south, with the hub in between. A group is
two columns of SRAMs (16.72 x 42.0 um each, pins on one long side) facing a
15.31 um channel, which holds rows for the group's capture registers and write
queues next to the pins. A gap of 6.48 um separates each group from its tile
column. The wires from the end tiles' pins pass the SRAMs there, since the
SRAMs block M1 to M4. At 4.32 um, with a 17.46 um channel, the gaps beside the
southern groups were still over their vertical tracks after global routing
(``runs/speed-grade-trials.rst``). The hub holds the input stage, the normalizer, the
feeders, broadcast and enable registers, the result collector, consensus, the
patch reader and the output FIFO.

In the release 1.4 trial at 909 ps (build before layout changes) the top
synthesizes to 46,867 cells of 23,757.8 um2, 15,135.4 um2 of it the 22 SRAMs,
against 46,450 cells and 23,715.9 um2 in release 1.3. After placement the top's
cells other than taps and spares take 12,838 um2, which is 48% of the
26,721 um2 of rows beside the tiles and SRAMs.

Every port crosses a tile column, and over a tile only the middle third of M6
is free, so all top pins are on M6 inside those bands. The input stream enters
on the west edge level with T2 and the output leaves on the east edge level
with T6. ``clk``, ``rst_n``, ``scan_en`` and ``scan_in`` are on the west edge and
``scan_out`` on the east edge. The top's highest signal layer is M7, which
carries its north-south wiring.

Placement areas
~~~~~~~~~~~~~~~

The top's placement is left to the placer except where the data flow says
otherwise. The data-flow map of release 1.5 (``runs/top-data-flow.rst``)
showed the largest products of bits a cycle and distance, and the one that
the floorplan itself does not cause is the output. The output stage sends 29
bits a cycle to the ``m_axis`` pins, which sit on the east edge at y 235 to
262 um, from registers at (137, 360) in the north, 192 um away, and the output
FIFO stood there with it. The placer puts the FIFO where its 2,400 registers
fit, and takes no account of how often the wires switch.

The placement table ``flow/mitosis_hdr_placement.tsv`` gives a group of
registers, by name pattern, its area. The flow (``flow/fences.tcl``) reads it
before the first global placement and makes each area a fence. The fence
holds the group's registers and the logic within six levels of them, found by
connectivity, because the flat netlist keeps only the registers' names. Once
that placement stands and the scan chains are stitched, the group's registers
are legalized in their area and fixed there (FIRM), and the fences are
removed. Logic, repeaters, clock buffers, hold buffers (those in front of the
SRAMs among them) and spares then place freely, in the areas too. We tried
keeping the fences to the end first. The legalizer then pushes every cell of
no group out of an area, also the repeaters of buses that only pass it, and
with the output FIFO fenced on the hub's east side the broadcast and the read
data took about 440 um2 more repeaters and the top 1.7 mW more. The first
placement runs at a density of 0.45, against 0.65 for the later passes, so
that the fixed registers leave room between them. The check ``make unit-placement`` reads the final DEF and the
same table, and fails when a register stands outside its group's area by more
than the allowance.

=============  =========================  =========  ========  ======================================
Group          Area (um)                  Registers  Area use  Why here
=============  =========================  =========  ========  ======================================
output stage   x 155.0-168.2, y 226-256   100        18%       level with the ``m_axis`` pins, at
                                                               the hub's east edge
output FIFO    x 118.0-155.0, y 196-256   2,398      49%       beside the output stage, at the
                                                               ``m_axis`` pins' height
=============  =========================  =========  ========  ======================================

Area use is the share of the area's free rows that the fenced cells take in
the first placement. Each area is sized from the unit's whole placed area in
release 1.5 at the placement's density of 0.65. The FIFO's registers, logic,
repeaters and clock buffers took 1,187 um2 there, which needs 1,826 um2 of
rows, and its area has 2,211 um2. The output stage took 62 um2, and its area
also holds the 15 spare groups that the spare stage puts at the output stage's
median.

The FIFO is pulled two ways. It is filled from the patch aligner, 196 wires
at 24.8 bits a cycle in all, and drained into the output stage, 100 wires at
29.7 bits a cycle, which the output stage passes on at 29.0 to the pins.
The drain side switches more, so the FIFO stands at the output.

Other groups were tried and left out, because they cost more than they gained
(``runs/placement-trials-1.6.rst``). Pair words beside the normalizer, with the
input stage at the west pins, gave 1.1 mW more and 29 tracks of overflow. The
write queues fenced in their SRAM groups' channels gave 0.25 mW more, and once
the FIFO leaves the north channels the placer puts the northern queues there
by itself. Some units spread by design and have no group, so that the placer
keeps them where their loads are: the seven local L4 copies of
``u_stall_enable`` beside their clock gates, the port registers of the stall
and reset pipelines beside their pins, and the broadcast, whose chain launch
stands at T0's entry and its window row's root in the middle of the hub.

The reference chain's hop from T3 to T4 runs along the south strip. Each hop
wire gets a ``BUFx12f`` in the lowest rows at the spine's end of the rows below
T3 and a ``BUFx4`` at the spine's end below T4, both fixed there. The wire
between them keeps to M4 and M5, and since M4 is closed over the SRAMs it runs
along the strip. The three nets of each bit are kept from repair. Left to
repair, the hop's length buffers stood below the two tiles at the height of
their pins, and the wires between crossed the southern SRAMs on M6, where
release 1.5's one gcell over capacity lay. Without any buffer the wires reach
622 ps of slew at T4, against the limit of 320 ps. With each buffer below its
own pin, the bits that T4's turn takes from one end of the tile to the other
had 200 um between the buffers and reached 400 ps.

The stacks from the rails to the M7 straps keep to two columns of cuts. Across
the strap's full width they took 12 to 14 of the 16 M3 tracks in the gcells
below each strap, and the global route overflowed on M2 and M3 along those
columns wherever the placement was dense. After the repair on the global
routes the top is routed globally once more, in full, because the incremental
route gives up after a few passes when the repair has touched thousands of
nets.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a fix after a release can be made in
the metal layers alone. We give each level about 1% of its cells as spares,
counted on release 1.1's routed layouts (run ``clean-f``, final stage, taps
and fill left out): 19,140 cells in the tile and 71,101 at the top. Those are
the cells that a later fix works among. The top's placed count (78,754) still
holds the repair buffers that its clock-tree stage takes out again, so we do
not use it.

The spares come in groups of 16 cells that share one ``TIELOx1_ASAP7_75t_L``.
A small fix in this design is mostly control logic. A changed enable or
select term takes a NAND or NOR gate and an inverter, a changed data select a
mux, and a new state bit or a delayed flag a flop. A group therefore holds
four inverters, four NAND2, three NOR2, three muxes and two flops. NAND2
outnumbers NOR2 in the group as it does in the design (277 to 143 cells in
the tile, 1,297 to 314 at the top). The library has no mux, so ``AO22x1`` stands
in. With the select on one AND pair and its complement, from a spare
inverter, on the other, it is a 2:1 mux.

=====  ======  =================================  ===========  ===============
Level  Groups  Where                              Spare cells  Of routed cells
=====  ======  =================================  ===========  ===============
tile   12      one at the centre of each region   192          1.00%
               of a 3 x 4 grid over the core
top    45      15 on the spine beside each of     720          1.01%
               the input side, the consensus
               unit and the output stage
top    11      one in each SRAM group's pin       66           0.09%
               channel for each row of facing
               SRAMs, level with their clock
               gates
=====  ======  =================================  ===========  ===============

The SRAM clusters serve a change at the SRAMs' clock gates, which release 1.3
had to make by placing new cells, because no spare stood within 190 um of the
southern groups. Each holds two ``AND2x2_ASAP7_75t_R``, two
``INVx2_ASAP7_75t_R`` and two ``SDFHx1_ASAP7_75t_L`` on one tie, drive 2 being
what a gate enable across the channel needs. Every SRAM clock gate then has a
spare AND2, INV and flop within 40 um (29.0 um at most in the second trial at
909 ps, ``make spare-cells``).

Each type takes the drive strength and threshold voltage that the level's own
cells of its function use most at global placement. For the mux the
threshold voltage is that of the two-by-two AND-OR cells together (AO22,
AOI22, OA22 and OAI22), since the top has only five AO22. The spare stage
lists these counts in its report for every run.

=====  ========================  ========================  ==================================
Type   Tile                      Top                       Design's cells alike, tile / top
=====  ========================  ========================  ==================================
inv    ``INVx1_ASAP7_75t_R``     ``INVx1_ASAP7_75t_R``     1,580 of 3,284 / 5,395 of 6,860
nand2  ``NAND2x1_ASAP7_75t_L``   ``NAND2x1_ASAP7_75t_R``   131 of 277 / 670 of 1,297
nor2   ``NOR2x1_ASAP7_75t_R``    ``NOR2x1_ASAP7_75t_R``    56 of 143 / 278 of 314
mux    ``AO22x1_ASAP7_75t_R``    ``AO22x1_ASAP7_75t_R``    RVT in 148 of 282 / 1,375 of 1,444
flop   ``SDFHx1_ASAP7_75t_L``    ``SDFHx1_ASAP7_75t_L``    1,776 of 1,876 / 18,632 of 18,693
=====  ========================  ========================  ==================================

The spare flop is the scan flop ``SDFHx1``, because the floorplan check's scan
flop rule refuses any plain ``DFFH`` or ``DFFL`` in a placed layout, and every
flop of the design is an ``SDFH`` anyway. It stays off the scan chains.

At the top the tiles fill both outer columns, so the clusters stand on the
spine, each at the median of its unit's named registers there. Every input of
a spare is tied low, a flop's clock and scan enable included, so that no spare
flop is a sink of the clock tree, and every output is left open. The spares
then draw leakage alone, 0.09 uW in the tile and 0.29 uW at the top on the
workload at TT.

Power
-----

Power is taken on the bench's sustained workload at TT, which runs at the SDC's
period. The energy that a cycle takes depends on the cells and on what switches
in that cycle, not on the clock, so the power rises with the clock. The goals
are therefore given as energy per cycle, the power times the period, with the
bounds that release 1.1 set in mW at 1.0 GHz. The tile may take at most 4.75 pJ
a cycle, and the top's own logic (its clock network, registers and
combinational cells, without the tiles and SRAMs) at most 17.0 pJ. At 1.1 GHz a
power in mW is the energy in pJ times 1.1, so the goals read 5.2 mW and 18.7 mW
there.

The tile's sign-off on the release 1.4 trial at 909 ps (build before layout
changes) gives 4.912 mW, which is 4.465 pJ a cycle, against 4.004 pJ in release
1.3. It goes with the more and faster cells that synthesis picks at 0.909 ns
(Floorplan). The release run of release 1.4 (``runs/release-1.4.rst``) gives
the tile 4.414 pJ and the top's own logic 17.678 pJ a cycle (19.45 mW), still
above the top's goal, against 17.96 pJ in release 1.3. Release 1.6's gives the
same tile and 17.337 pJ for the top.

The top's data repeaters take about 40% of its own power, but most of that is
the wires that they drive. On release 1.4's layout the 27,230 repeaters drew
7.75 mW, of which 6.37 mW was the switching of their output wires and 1.35 mW
their own, and the broadcast's 300 wires (2.29 mW) are already within 9% of the
shortest tree over their pins. Taking out every repeater that a net inside the
top does not need would save at most about 1.2 mW. The layout trials of
release 1.5 tried power recovery on the paths with slack, the broadcast on M5
to M7 and a denser placement, and none gave less power than the flow without
them (the release's trial record). Holding the tile budgets costs no measured
power. Release 1.6 placed the output stage and the output FIFO beside the
``m_axis`` pins (Placement areas). On its release run that cut the switched
capacitance of the output's wires from 1,318 to 622 fF a cycle and of the top's
logic into the northern SRAMs from 1,276 to 555 fF, and the clock network drew
0.47 mW less. Slew buffers, the reference chain hop along the south strip and
the hold buffers of the minimum delays took back most of the repeaters' gain,
and the top's own logic came to 17.337 pJ a cycle (19.07 mW), so its energy
goal stays missed.

The top's total adds each tile at the power of its own sign-off run,
and each SRAM at the clock energy of its Liberty view plus the 3 mW that the
limits give it, so the SRAMs are counted twice over and the total and the drop
that follows are pessimistic by that much.

Static IR drop may reach 3% per rail in total. The tile takes 1%, fed at its M6
pins, and the top 2%, fed at points on M9 that stand for the chip's bumps, with
each SRAM at the power just given and each tile at the power of its own
sign-off run. In the
tile, M5 straps run the full height and M6 straps only the outer thirds. In the
top, the rails join M7 straps of 0.544 um, which also reach the tiles' M6 pins,
and M8 and M9 form a mesh of 1.6 um straps. Each rail has bumps on a 50 um grid,
16 um across, which land on the M9 straps of their net beneath them. A macro grid
on M5 and M6 reaches the SRAMs' M4 pins.

Crosstalk
---------

Every cycle the broadcast's 276-bit window row and the stage enable leave the
spine and run over the tile columns on M6 and M7, over the tiles' own M5 and
M6. Crosstalk is bounded, not simulated: each net's coupling is assumed to
switch against it (late) or with it (early) in every cycle.

The bound's parasitics are an extraction of their own, with no coupling
grounded (a threshold of 0 fF), in the final stage's setting. The late set
counts every coupling capacitance twice and the early set not at all, so that a
launch clock and a setup path are slow and a capture clock and a hold path
fast. A factor of two is the Miller factor of a neighbour whose edge is as fast
as the victim's and opposite. A faster neighbour can push it higher, which the
bound leaves out, and the bound leaves out timing windows as well, which makes
it pessimistic for most nets.

Each level is timed with its own constraints, uncertainty, derates, modes and
corners as the sign-off has them: setup at SS, hold at SS and FF, in ``func``
and ``shift``. The timer's common-path credit is right for hold, whose launch
and capture are one edge, and wrong for setup, whose edges are a cycle apart,
so each setup path gives back the credit that the bound adds over the nominal
extraction. The requirements' 1.0 ns is timed with the functional files, the
period line alone set to 1000 ps.

Across the tile edge, the tiles' routed wiring is merged into the top's layout
as placed and oriented, each boundary net one net, and extracted in one piece.
The extractor counts the wires of the layers above and below as ground, so the
top's buses over a tile gain ground from the tile's wires rather than coupling
(12.16 fF of ground against 0.66 fF of coupling on nine nets over the tiles in
release 1.6). Every net's ground above the levels' own extractions is
therefore added once more on the late side and taken off on the early side.
Paths across the edge (broadcast, reference chain, results, stage enable) are
judged only in this flat run, because the top's own timing takes each tile from
its Liberty view, which carries no crosstalk margin.

Noise is screened net by net. A net's glitch is bounded by the sum over its
neighbours of the smaller of the charge share (VDD Cc / C) and the current that
the neighbour's edge pushes through the victim's holding resistance (taken
from its driver's Liberty delay slope), and is compared with the lowest DC
noise threshold of its receivers, the unity-gain points of their transfer
curves simulated with the kit's transistor models at SS and FF. A net over its
threshold must be fixed where it reaches a clock pin, a clock gate's clock, a
lockup latch, ``scan_en`` or a reset. A net that a flop samples only at its
edge is left to the delay bound.

``make crosstalk`` judges hold at SS and FF, setup at 1.0 ns and the noise
screens at both levels and flat, and fails on a net without parasitics, a
known net whose capacitance does not follow the factors, or a missing session
or screen. ``make crosstalk-grade`` judges setup at the grade's 0.909 ns. On
release 1.6 both fail (``runs/crosstalk-1.6.rst``).

RTL freeze
----------

The RTL was frozen at commit ``ee100bc`` for release 1.0. Release 1.1 changed it
for power only: the tile's S1 stage and window copy, the clock gates of registers
that hold their value, the write queues' input and the SRAMs' clock. Each change
gives the power report that called for it in its commit, and the design review's
power section lists the cases worked through it. The ports of both levels behave
exactly as before. Release 1.3 changes only the SRAM wrapper
(``rtl/sram_256x64.sv``), so that a scan load leaves the line buffers alone
(design review, T10). With ``scan_en`` low the wrapper behaves as before, so
functional mode, the ports' cycle behaviour and the cycle model are unchanged.
Release 1.4 changes no RTL unless a path needs it, and none has so far, because
both levels reached positive setup slack after the clock-tree stage at 909 ps
with the present RTL (Clocks, modes and budgets). The SRAM clock gating that
release 1.3 placed by an ECO is now synthesized from ``rtl/sram_256x64.sv``
with the rest of the top, so each bank's gate has its test enable tied low, as
the RTL says. Any later change to ``rtl/`` needs a reason from a report, a
review or a failing test, and gets the same review as the plan.

