First route of the tile
=======================

The SAD tile at ten horizontal offsets (RTL of commit 99bebfc) was taken from
synthesis to GDS at 1.0 GHz, with the new stages for the clock tree, routing and
the final checks, and its views for the top were written from the routed layout.
The floorplan is unchanged: 56.16 x 84.24 um, 55.2% of the core at synthesis.

Flow
----

The clock tree is built from LVT buffers (BUFx4 to BUFx16f) with its wires
estimated as M5 and a skew bound of 25 ps. The constraints are then read again,
so that the port budgets count from the tree's mean arrival, and timing is
repaired with the SS and FF corners loaded together: setup binds at SS and hold
at FF, with a hold margin of 6 ps. Routing repairs once more on the global
routes and goes on to the detailed router only if setup misses by less than
10 ps. The final stage fills the rows, checks the routes, writes the DEF before
extraction and times all three corners on the extracted SPEF.

The tree came out with 112 buffers. Sign-off reads a skew of 15 ps between the
registers, a mean insertion delay of 176 ps at SS (131 ps at TT, 105 ps at FF)
and a clock slew of 37 ps. The clock gates are reached about 135 ps before the
registers, which the gating checks pay for, but they keep slack.

Hold took 1,059 buffers, almost all on the 492 data inputs (``win_row`` and
``ref_in_row``). Their budget allows a minimum input delay of 0 from the mean
arrival, and the path to the first register is a single input buffer, so at FF
each such path missed by up to 24 ps before repair::

    0.0   99.6 v input external delay
    8.6  108.8 v input409/Y (BUFx3_ASAP7_75t_SL)
        132.9   data required time
        -24.0   slack (VIOLATED)

Results
-------

Slacks are the flow's own, at SS for setup and the worst corner for hold.
Cell area and count leave out taps and fill.

=================  ========  ===  ========  ========  ===  ==========  ======  =====
Stage              WNS (ps)  TNS  Hold      Overflow  DRC  Area (um2)  Cells   SLVT
=================  ========  ===  ========  ========  ===  ==========  ======  =====
Synthesis                                                  2,530.6     16,216  3.4%
Placement          +38.8     0    +2.7 SS                  2,899.8     17,472  9.6%
Clock tree         +17.9     0    +6.5 FF                  3,015.3     18,551  8.6%
Global route       +19.2     0    +8.5 FF   0              3,018.2     18,604  6.1%
Detailed route     +23.4     0    +9.1 FF             0    3,018.2     18,604  6.1%
Sign-off           +30.6     0    +8.7 FF             0    3,018.2     18,604
=================  ========  ===  ========  ========  ===  ==========  ======  =====

The first global route overflowed 1,287 tracks and cleared in three more
rounds. The detailed router ended with no violation after five rounds, on
107,112 um of wire, and check_antennas and check_wiring found nothing. The
utilization is 66.5%. The flow's drop analysis at SS with default activity reads
0.97% on both supplies, almost all of it in the middle third, which hangs on M5
alone. Sign-off reads 0.35% at its workload power (5.36 mW at TT).

Sign-off
--------

The first whole run failed in eight checks (rtl, structure, crossings, equiv,
power, ir, gatesim and parasitics) for one cause. Each lockup latch of the scan
chains had an output net of the same name as the latch (``scan_lockup_0_1``),
which Yosys refuses when it reads the netlist::

    ERROR: Cannot add cell `\scan_lockup_0_1' because a signal with the same
    name was already created

The latch outputs are now named ``scan_lockup_C_N_q``. The layout did not
otherwise change, and the eight checks passed when run again on it. The run
also fails ``record``, since ``runs/signoff.csv`` has no row for the tile yet.

=================  ============================  ===================
Check              First run                     After the fix
=================  ============================  ===================
rtl, equiv         could not read the netlist    pass
structure          could not read the netlist    pass (27 latches)
power, ir          could not read the netlist    5.36 mW, 0.35%
gatesim            10 of 11                      22 of 22
parasitics         27 nets without parasitics    pass
=================  ============================  ===================

Three smaller faults were met on the way. Fill of one threshold voltage stopped
at the first SLVT gap (DPL-0050), so fill takes every flavor. The router's
parasitics reached the timer only through a written and re-read SPEF. The
abstract LEF blocked all of M6, the middle third too, because the tile's own
routing blockage went into it, so the views session removes the blockage before
writing the LEF.

Not checked: a whole sign-off run on the final files (the eight checks above
were run alone), the top with these views, and flat timing across the levels.

Whole sign-off run
------------------

A whole run of the sign-off command on the routed tile (the flow of commit
7f7a58c, with the scan lockup nets renamed) gave SIGNOFF PASS, with 26 checks
passed and frozen, macros, antenna, rebuilt, levels, goals, faults and record
not applicable. It recorded its figures in ``runs/signoff.csv``: setup slack
+30.6 ps and hold slack +8.7 ps over both modes and all corners, 5.30 mW on the
sustained workload, 16,216 cells at synthesis and 3,018 um2 of cells. The DRC
deck ran on 36 of the die's 54 windows. ``runs/reports/sad_tile_signoff.txt``
keeps the report's lines. Four mutants survive at the tile; the reasons are in
the verification section of the README.

Accumulator loop
----------------

The S4 accumulator, a one-cycle loop with its first-row select, is the
tightest of the tile's named paths on the routed layout at SS with extracted
parasitics (a separate timing session on ``8_final.odb`` and its SPEF): the
worst runs from ``s3_first`` through the select and a ripple of 17 full adders
into ``accumulator[178]`` and meets with +39.8 ps. The accumulator's gated clock
arrives 36 ps before the flag's, which that slack already pays::

    198.5  198.5   clock network delay (propagated)
          1081.3   data arrival time
    162.0 1162.0   clock network delay (propagated)
            39.8   slack (MET)
