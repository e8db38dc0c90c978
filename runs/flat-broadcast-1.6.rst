The broadcast's valid in the flat check, on release 1.6's layout
================================================================

The flat check's broadcast group was the ``win_row`` registers into the
tiles' ``window_row`` D pins. The broadcast is the window row and its valid,
and ``win_valid`` is the tightest input of the tile: it selects the source of
the S1 copy (``matched_window``) and reaches ``window_pending`` and the enables
of the window and copy clock gates. Those paths were judged only in the flat
check's register-to-register worst group, so the figures that the README and
the integration notes gave for the broadcast were those of ``win_row`` alone.

The group now takes every register that drives a tile's ``win_row`` or
``win_valid`` pin, found from the pins, through those pins to every register
and clock-gate enable that they reach. The flat check, the comparison with the
tile's Liberty views and the crosstalk boundary table share it
(``scripts/tile_boundary.tcl``). A pattern without a tile pin or a driving
register stops the session, and the verdict fails a session whose records lack
``win_valid``. The flat check's log now reads::

    flat: broadcast win_row*: 300 registers, 2400 tile pins
    flat: broadcast win_valid: 1 registers, 8 tile pins
    flat: broadcast -> tile            setup    125.37 ps at SS, hold     65.31 ps at FF
    flat:                              worst setup: u_broadcast.win_valid$_DFF_P_/QN -> u_tile_4/matched_window[268]$_DFF_P_/D
    flat:                              worst hold: u_broadcast.win_row[53]$_DFF_P_/QN -> u_tile_5/window_row[53]$_DFF_P_/D

The run
-------

Run ``clean-q`` is a fresh clone of commit ``f881344`` with an empty
``build/`` (a new folder under ``/var/cache``, linked) and an empty home
folder, and one ``make signoff THREADS=8`` without ``--record``, followed by
``make stream-timing``. The flow and RTL are release 1.6's, and both GDS files
have release 1.6's checksums (``mitosis_hdr.gds`` ``493a80b6...``,
``sad_tile.gds`` ``b6c2ad8f...``), so the figures below are the delivered
layout's. The run took 3,941 s on 15 cores, and its verdict lines read::

    SIGNOFF PASS sad_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mitosis_hdr (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

The top's one open item is its own-logic energy, 17.337 pJ against 17.0, as in
release 1.6. Of the 22 own checks, 20 passed, and ``crosstalk`` and
``crosstalk-grade`` failed (below). The 29 figures that ``runs/signoff.csv``
records for release 1.6 read the same in this run's sign-off, and so do the
stage rows of ``runs/runs.csv`` (``clean-n`` against ``clean-q``) but for
their wall times.

Figures
-------

Setup at SS and hold at FF in ps, worst over the eight tiles. The flat check
reads the flow's final SPEF of each level. The crosstalk columns read the
bound's own extraction with no coupling grounded, at a factor of one and under
the bound (the specification, Crosstalk).

=============================================  ====================  ====================
Figure                                         ``win_row`` alone     with ``win_valid``
=============================================  ====================  ====================
Flat check, setup at SS                        +145.4                +125.4
Flat check, hold at FF                         +65.3                 +65.3
Liberty views, setup at SS                     not comparable        +126.8
Crosstalk, setup at 0.909 ns, factor one       +145.9                +126.5
Crosstalk, setup at 0.909 ns, bound            -114.3                -127.1
Crosstalk, setup at 1.0 ns, bound              -23.3                 -36.1
Crosstalk, hold at FF, factor one / bound      +63.6 / +19.3         +63.6 / +19.3
=============================================  ====================  ====================

The ``win_row`` column is release 1.6's record (the flat check) and run
``clean-p`` (crosstalk). Every worst setup path now starts at
``u_broadcast.win_valid`` and ends at an S1 copy register: T4's
``matched_window[268]`` in the flat check and at a factor of one, T0's
``matched_window[42]`` under the bound. Hold is still set by ``win_row``
(bit 53 into T5, and bit 79 into T4 under the bound). The reference chain,
results and ``stage_en`` groups do not change.

The Liberty comparison
----------------------

The comparison of the Liberty views with flat timing read the top's
constraints through the flow, which since release 1.5 puts the tile's port
budgets on the tile pins. Each boundary path then ended at its budget rather
than at the view's check, and the comparison read up to 176.9 ps between the
views and flat timing (results of T6), where releases 1.0 to 1.3 read 2.3 to
2.6 ps. Its session now leaves the flow's own constraints out, as the
sign-off does:

=========  ========  ========  ========  ========  ==============
Group      Liberty   Flat      Liberty   Flat      Largest |diff|
           setup SS  setup SS  hold FF   hold FF
=========  ========  ========  ========  ========  ==============
broadcast  126.8     125.4     64.2      65.3      1.9
reference  188.3     188.9     52.0      51.9      1.8
results    174.4     176.7     88.3      86.8      3.2
stage_en   309.1     307.7     86.8      87.9      1.9
=========  ========  ========  ========  ========  ==============

The largest difference is -3.2 ps (results of T5, setup at SS, the view
pessimistic) and the most optimistic view +1.6 ps (``stage_en`` of T2).

What failed or went unchecked
-----------------------------

* ``crosstalk`` and ``crosstalk-grade`` fail as on run ``clean-p``, with the
  same figures (``runs/crosstalk-1.6.rst``). With its valid the broadcast
  fails the bound by 127.1 ps at 0.909 ns and by 36.1 ps at 1.0 ns, 12.8 ps
  more than ``win_row`` alone. No layout change was made for it.
* The flat check's register-to-register worst setup is +2.7 ps at SS
  (``beat_gain[3]`` into the normalizer's ``partial_low[125]``), inside the
  top, where the top sign-off reads +10.8 ps on its own extraction.
* The Liberty comparison is a report, and no limit is set on its
  differences.
