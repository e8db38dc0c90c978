Clean sign-off runs
===================

Both levels had passed a whole sign-off run before, but on layouts built at
different commits (the tile at ``7f7a58c``, the top at ``e366f60``), and the
flow had changed since. These runs build everything from a fresh clone of
main with an empty ``build/`` (a new folder under ``/var/cache``, linked), by
one ``make signoff`` with ``THREADS=8`` on 15 cores. Before the first of them
the flow gained the ECO stage between routing and final, the layout stage's
drop at the top moved to the bump points with each tile at 6.0 mW, and the
outline goals came into the limits.

=========  =========  ==================================================================
Run        Commit     Outcome
=========  =========  ==================================================================
clean-a    b255554    SIGNOFF PASS at both levels; own checks 7 of 8, the top's
                      equivalence undecided; 6,349 s
clean-b    011898a    stopped by hand during the top's sign-off, once the cause of the
                      undecided equivalence was found
clean-c    caf67d5    SIGNOFF PASS at both levels; own checks 10 of 10; 4,705 s
=========  =========  ==================================================================

Run ``clean-c`` is the one that release 1.0 stands on. ``runs/runs.csv`` has a
row for every stage of both levels from it, written by
``scripts/stage_rows.py`` from the build, and the sign-off and own-check
output is in ``runs/reports/sad_tile_signoff.txt``,
``runs/reports/mitosis_hdr_signoff.txt`` and ``runs/reports/own_checks.txt``.

Verdicts
--------

::

    SIGNOFF PASS sad_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mitosis_hdr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both include the outline goals (``goals 2 of 2`` at each level: the tile's
4,730.9 um2 lies in 4,700 to 4,760, the top's 92,279 um2 is under 92,300) and
the record check, which found every main figure within 2% of
``runs/signoff.csv``.

The project's own checks, each logged under ``build/checks``:

===================  ======  =========================================================
Check                Result  What it measured
===================  ======  =========================================================
enable-tree          PASS    four register levels from the port to the tiles' L4
reset-x              PASS    400 cycles after reset, no unknown control output
tile-scan-shift      PASS    four chains of the routed tile, no mismatch
top-scan-shift       PASS    40 chains of the routed top (868 to 2,337 flops)
flat-timing          PASS    broadcast +107.9 / +59.5 ps, enable +297.0 / +89.0 ps
                             (setup at SS / hold at FF); worst +23.3 / +8.2 ps
liberty-vs-flat      PASS    largest difference 2.3 ps (results of ``u_tile_6``)
level-figures        PASS    SLVT 6.1% and 3.2%; skew 13.3 and 55.1 ps at SS
scan-ports           PASS    40 and 4 scan inputs reach only scan-data pins
top-equivalence      PASS    equivalent, 6,443 compare points, in 27 s
handoff-sdc-check    PASS    32 of 32 figures within 0.01 ps, largest 0.0005 ps
===================  ======  =========================================================

Wall time
---------

Seconds of wall time for each step of run ``clean-c``, from the
``stage_times.txt`` files of the build. The tile's sign-off ran beside the
top's layout.

===============  ========  ===========
Step             sad_tile  mitosis_hdr
===============  ========  ===========
synthesis        6         13
floorplan        2         3
scan             1         1
power grid       1         3
placement        9         49
clock tree       12        54
routing          14        81
ECO              5         28
final            7         44
GDS              12        154
sign-off         1,048     3,286
===============  ========  ===========

The own checks took 258 s, most of it in the top's equivalence and the
hand-off constraint sessions.

What the runs changed and found
-------------------------------

The ECO stage changed nothing at either level (``added 0, removed 0, resized
0, moved 0, nets rewired 0`` in ``7_eco.changes.rpt``): the routed layouts
already met setup with 0 ps of margin and hold with the 6 ps the flow keeps
(tile +23.4 and +9.1 ps, top +34.5 and +8.2 ps on the stage's own
extraction). The layouts are the same as those of the earlier separate runs:
every sign-off figure of both levels came out equal to the digit. The GDS now
carries no timestamps.

The top's equivalence was undecided in ``clean-a``. Without a reset the checker
found no relation between the registers, since unreset data registers (the
output data, the descriptor queue's storage) could start apart. With a reset of
eight cycles it still ran out of its 3,000 s budget. The reference's findings
list reads past the end of arrays of 6, 10 and 12 entries, which give x in the
RTL, and the job held the netlist to agree with every value of them. With x
taken as any value (``golden_x: dont_care``), a reset of eight cycles and
unreset registers free after it, the routed top proved equivalent on 6,443
compare points (35 s on the layout of ``clean-a``, 27 s in ``clean-c``). Run ``clean-b`` had only the reset and was stopped.

Before and after
----------------

===============================  =====================  =====================
Figure                           separate runs          clean-c
===============================  =====================  =====================
Tile setup / hold                +30.6 / +8.7 ps        +30.6 / +8.7 ps
Top setup / hold                 +35.0 / +8.0 ps        +35.0 / +8.0 ps
Tile / top IR drop               0.35% / 0.92%          0.35% / 0.92%
Tile / top power                 5.30 / 192.5 mW        5.30 / 192.5 mW
Top IR at the layout stage       M9 pins, tiles 16 mW   0.92% VDD, 1.10% VSS at
                                                        the bumps, tiles 6.0 mW
Skew, sign-off                   15.1 / 51.3 ps         15.1 / 51.3 ps
Skew over registers, SS          50.5 / 266.6 ps (old   13.3 / 55.1 ps
                                 script, all sinks)
Top equivalence with the RTL     not run                equivalent
Flat hold at FF                  not run                broadcast +59.5 ps,
                                                        enable +89.0 ps
Liberty against flat             not run                2.3 ps at most
Hand-off SDC against final       not run                within 0.0005 ps
===============================  =====================  =====================

The layout stage's drop runs at TT on the default activity (154 mW at the top)
rather than on the workload (192.5 mW), so its 1.10% on ``VSS`` is the higher
of the two figures; the sign-off reads 0.92% on the worse rail.

The tile's Liberty against its layout
-------------------------------------

``make liberty-vs-flat`` times the boundary paths of every tile twice: with the
top's netlist and each tile as its Liberty view, and flat with each tile's
netlist and SPEF, both selected through the same tile pins. The worst slack of
each group over the eight tiles (ps), from ``build/checks/flat/liberty_vs_flat.txt``:

==========  ===============  ===============  ===============  ===============  ===============
Group       Setup SS, view   Setup SS, flat   Hold FF, view    Hold FF, flat    Largest diff
==========  ===============  ===============  ===============  ===============  ===============
broadcast   109.0            107.9            58.6             59.5             1.7
reference   146.6            146.6            52.1             53.0             1.7
results     203.3            205.1            35.6             34.3             2.3
stage_en    298.4            297.0            88.4             89.0             1.8
==========  ===============  ===============  ===============  ===============  ===============

The largest difference over all 32 rows is -2.3 ps (results of ``u_tile_6``,
setup at SS, the view pessimistic), and the most optimistic is +1.4 ps
(``stage_en`` into ``u_tile_2``, setup at SS). Hold in the views is at most
1.3 ps optimistic (results of ``u_tile_2`` and ``u_tile_6``), within the 6 ps
that the flow keeps as hold margin.

Not run or not judged
---------------------

* ``signoff run --release``.
* Crosstalk (see the README, Known limits).
* The DRC deck's other windows (194 of 966 at the top, 36 of 54 at the tile).
