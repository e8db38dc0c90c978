Stream timing of release 1.6's RTL
==================================

The first block's latency depends on where the reference row comes in image
row 18 and on whether alternate 1's patch of block (0, 0) is accepted. The
sustained-rate figure depends on which two frames the bench sends. Both were
measured on release 1.6's RTL, which no later commit has changed. The tile's
first moving edge in a reset was read from ``sad_tile`` and confirmed by a
simulation of the tile alone that is not kept in the repository.

First block
-----------

``make stream-timing`` on commit ``cf08dfa``. Every frame starts from reset
with the engine idle. The threshold and ``HEIGHT`` writes come before the
start-of-frame beat, pixel beats follow back to back, and the sink is always
ready. Cycles count from the edge at which the start-of-frame beat moves to the
edge at which the first beat of block (0, 0) moves. Exposures come in order 0
to 3, except that the "last" rows send image row 18 in order 1, 2, 3, 0. The
bench sets the alternates' pixels and the thresholds for each acceptance case,
and it fails if the record of block (0, 0) carries other accept flags.

The columns name the alternates accepted at block (0, 0).

==========  ==================  =====  ========  =======  =====
Block rows  Reference row in    none   1 alone   2 and 3  all
            image row 18
==========  ==================  =====  ========  =======  =====
2, 3, 4     first               1,320  1,325     1,320    1,325
2, 3, 4     last                1,304  1,309     1,304    1,309
1           first or last       1,128  1,133     1,128    1,133
==========  ==================  =====  ========  =======  =====

A reference row that comes last in image row 18 leaves that row's alternates
complete 16 cycles sooner, and row 18 is the last row that block row 0's
search needs. A variant of the bench, not kept, sent every image row in order
1, 2, 3, 0, and then every row but row 18: the first gave 1,304 and 1,309,
the second 1,320 and 1,325, so of these orders only row 18's counted.
An accepted alternate 1 adds 5 cycles, and the flags of alternates 2 and 3
change no figure. The record spacing, stall, held-sink and reset figures of
the same run read as before.

Sustained rate
--------------

The bench's ``workload`` case is two back-to-back frames of three block rows
each (``model/gen_cases.py``), 6,160 input beats and 4,656 output beats. Run
alone on the RTL of commit ``cf08dfa``, it printed ``FIGURE cycles_per_block
121`` and passed: 39 blocks from block (1, 0)'s record in frame 1 to frame 2's
last record, rounded up. The count of blocks does not say which frames make
them, so the README row names the frames.

The tile's first moving edge in a reset
---------------------------------------

``sad_tile`` registers ``rst_n`` once (``rst_n_q``), and the inverse of that
register forces ``enable_l3`` and the three L4 enable copies to 1. With E1 the
first rising edge at which ``rst_n`` is low, the L4 copies are 1 after E2, and
the latch-based clock gates then pass E3. The tile was built alone with
``HORIZONTAL_OFFSETS`` = 6 and simulated with ``stage_en`` low through
resets of one, two, three and eight edges. Its L4 enable ``enable_front``
opened the gates for every edge from the second after the first low one to
the second after the first high one, and for no other edge around the reset.
A pass in progress at the reset still had ``ref_out_valid`` at 1 after E2
and at 0 after E3.
