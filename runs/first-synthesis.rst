First synthesis and placement
=============================

The first full-size RTL (commit 545f940, eight horizontal offsets) was
synthesized at SS with LVT, RVT and SLVT cells, and both levels were placed at
1.0 GHz with the trial floorplans.

======================  ===========  ==========  ===================
Level                   Plan         Synthesis   Placed WNS at SS
======================  ===========  ==========  ===================
``sad_tile`` (H = 8)    24,000       13,253      +42 ps
``mitosis_hdr``         25,000       40,582      -138 ps
======================  ===========  ==========  ===================

The tile came out at about half of its planned size. Horizontal offsets move its
size most, so the tile was synthesized again at ten offsets, the largest that
the plan accepts, and gave 16,216 cells and 2,530.6 um2 with a layout estimate
of -19 ps before any repair. Ten is therefore the accepted value nearest the
planned 24,000 cells, and the design moves to ten offsets. The search range
becomes -5 to 4 horizontally, and the block rate does not change.

The top is 60% above its plan. Its registers make most of it: 15,791 flops, of
which the per-bank write queues (about 7,000 bits) and the 32-beat output FIFO
(about 3,100 bits) are the largest parts. The locked limit allows 48,000 cells
at synthesis (1.5 times 32,000), so the top stays within it.

The tile's worst placed paths are its S3 row-sum adders, built as ripple chains
of full adders (+42 ps), then the S1-to-S2 partial sums (+47 ps) and the
``ref_out_row`` output budget (+51 ps). The top's worst paths run from the
normalizer's output registers to the write queues of all four SRAM groups,
which sit at both ends of the spine (-138 ps, TNS -2.26 ns). The placed top is
83% full and its grid drops 4.8% on VDD against a 2% share, so both the hub
area and the grid need work.

Not run: clock trees, routing, hold at FF, and the shift mode.
