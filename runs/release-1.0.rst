Release 1.0
===========

Release 1.0 of Mitosis-HDR is commit ``caf67d5``. It was tagged ``v1.0``, but
the tag is not part of the repository, so the commit names the release. A
fresh clone of it with an empty ``build/`` passed one ``make signoff`` (run
``clean-c``, ``runs/clean-signoff.rst``) in 4,705 s, and ``make handoff`` then
gathered the views below from the same build in 3 minutes. The commits after
it and before release 1.1's work add only this record, the run records and
documents; release 1.1 is recorded in ``runs/release-1.1.rst``.

Verdicts
--------

::

    SIGNOFF PASS sad_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mitosis_hdr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks passed 10 of 10 (enable tree, four-state reset, scan shift at
both levels, flat timing, the tile's Liberty against flat timing, level
figures, scan ports, the top's equivalence with its RTL, the hand-off
constraints against the final timing). ``runs/reports/`` holds the excerpts.
Nothing is pending in ``signoff/``.

Hand-off views
--------------

The files of ``build/handoff/`` with their size in bytes and SHA-256, as its
``SHA256SUMS`` lists them. The layouts of run ``clean-c`` equal those of run
``clean-a`` byte for byte (DEF and GDS of both levels).

=========================  ===========  ================================================================
File                       Bytes        SHA-256
=========================  ===========  ================================================================
``mitosis_hdr.gds``        159,728,594  04a7ff3399efd8eb45a51996e6ec573bd049b34fc7e1b31e6becef7b5ddbf5f6
``mitosis_hdr.spef``       180,111,233  b90721f11f6ba53d5affb609d10bf562439b7f28f7cb1e57c8d9e35a79aef75f
``mitosis_hdr.v``           10,262,128  11734d6efd7a2afcfc7c122c397b747b100ce418b9c5f41f03ba9694b174700e
``mitosis_hdr_func.sdc``        18,012  5650fca7462460cf4f495dd18eeb5870c1bd7e256f6d766fb2460920e5083947
``mitosis_hdr_shift.sdc``       16,484  48c8233e0b41e6a5f652b8e3f9ee418179d70fd42a50c7099c865dae5626c961
``sad_tile.gds``            21,739,574  3bac18720f83520a1fe3cf8e62ead01646b40288a371b19ead66991ad40b134c
``sad_tile.lef``               909,679  4ef960f1fa9f29632a50a64bc27b58bcffef8c99efbfcf40a715d1a1459adf8a
``sad_tile.spef``           18,189,911  4f108ff2ca44449b568afeb805520f65fbe9ea84dd60a1c0eb53eaac25293027
``sad_tile.v``               2,138,490  a2fa3688f7aeddc0509c6fb65462a88a2f64676a033e1f14d04a00a383a2c92f
``sad_tile_ff.lib``          1,878,341  64ed9b57be61f69ff60c985f4307a0c66e59654408efad4a4718fa11510759c7
``sad_tile_func.sdc``           34,914  da5a87726c7b31aad237c042793a3abff5b4b28207792f2009a80cac687bf023
``sad_tile_shift.sdc``          34,918  6e1d8e76d7146c55a7ed0272318faeb66ac57c229cd08c9a6fdf533967ade835
``sad_tile_ss.lib``          1,840,492  a7f3bdb10be63aed7082ffaa4ee1a4e58dfe485a36bfb634de26357a6678b6a1
``sad_tile_tt.lib``          1,894,558  898404898bd0926c32e440e0b40ac2288f739e1cfa9a030f034e803ff9433bd8
=========================  ===========  ================================================================

The GDS of the top holds the tiles' layouts and leaves the 22 SRAMs as empty
cells. The constraints are one file per level and mode with every value
written out, valid for setup at SS and hold at FF. ``doc/integration.rst``
tells how to use each view.

Known limits
------------

The README's "Known limits" gives each with its figure. In short: the SRAMs are
placeholders with typical-only timing, 3 mW each and no layout; crosstalk is
not analysed (the tightest broadcast path has 132.4 ps of slack over 83.5 ps of
wire delay at SS); the DRC deck ran on a sample of windows; the top's
equivalence holds from a reset of eight cycles with an x of the RTL taken as
any value; the ``scan_in`` paths are bounded at ten cycles in functional mode,
with ``make scan-ports`` as the proof; the write-queue depths have no margin
beyond the cycle model's sweep; the hand-off constraints do not represent TT.

Not run
-------

* ``signoff run --release``.
* Dynamic drop, electromigration and any analysis of the SRAMs' own layout.
* DRC on the windows that the deck did not draw (772 of 966 at the top, 18 of
  54 at the tile).
* Gate-level simulation with timing. The project's scan shift simulations
  run on the routed netlists without delays, and its reset simulation on the
  RTL.
* Flat timing in ``shift`` mode across both levels.
