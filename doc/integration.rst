Integration notes
=================

Mitosis-HDR sits between the ISP's front-end registration stage and the merge
stage. The chip takes it as one hard macro, ``mitosis_hdr``, 225.00 x 410.13 um,
with eight ``sad_tile`` blocks and 22 SRAM placeholders inside. These notes give
what the chip needs to place, connect, power, time and test it. The port
behaviour is in the interface document (Mitosis-HDR interface).

The macro runs ``clk`` at 1.1 GHz (0.909 ns) in ``func``, the grade that
release 1.4 set. The delivered release, 1.6, keeps release 1.5's RTL,
function, outline, pins, port budgets and tile layout, and lays the top out
again. The top also holds spare cells beside the SRAM clock gates (Spare
cells). The limits keep 1.0 ns as the longest functional period, and a chip
that runs the macro at 1.0 GHz can use the hand-off constraints as they are
(Running at 1.0 GHz).

The constraints, budgets and rules in these notes are release 1.6's. The
Clock and Port timing sections give the delivered layout's figures, from run
``clean-q`` (commit ``f881344``), a build whose GDS files have release 1.6's
checksums, and "top sign-off" and "tile sign-off" there mean that run's
sign-off of each level. Elsewhere, unless a row or sentence names another
run, the measured figures come from release 1.4's release run (run
``clean-i``, commit ``fd0cbd7``). The tile's layout has not changed since
then, so its figures hold for the delivered tile, while the top's describe
release 1.4's top. Where a row cites ``runs/tile-first-route.rst`` or
``runs/top-first-route.rst``, its figure is release 1.0's layout.

Connection
----------

* The input stream comes from the front-end stage, which must send the four
  exposure rows of each image row before the next image row, and the 16 beats of
  one exposure row together. It may insert configuration beats anywhere.
* The output stream goes to the merge stage. No beat moves while
  ``m_axis_tready`` is low, so the merge stage needs no room for beats after
  it lowers it. It must raise ``m_axis_tready`` without waiting for
  ``m_axis_tvalid``, since a low ``m_axis_tready`` freezes the engine's read
  side even when it has nothing to send.
* ``rst_n`` is synchronous to ``clk``. The chip's reset synchronizer is outside
  the macro.
* ``scan_en`` is 0 in functional operation.

Pin map
-------

Every signal pin of the top is on M6, at the west or east edge, inside the
middle third of the tile it faces, because that band is the only M6 over a tile
column that the tile leaves free. The input stream enters level with tile T2
and the output stream leaves level with T6. Positions are in um from the die's
lower-left corner, y on the west and east edges and x on the north and south
edges. Pitch is the spacing of neighbouring pins of one group, and is a range
where pins of other groups sit between them. The supply pins are the M9
straps of the power mesh, which run over the whole core.

.. include:: generated/pin_map_mitosis_hdr.rst

The tile's abstract is part of the hand-off because the top's GDS and timing
refer to it. Its spine pins are on M4 along the east edge, and the reference
chain enters on the north edge and leaves on the south edge on M5, bit for bit
at the same x, so the tiles of a column abut chain to chain.

.. include:: generated/pin_map_sad_tile.rst

Both tables were generated from the signed-off layouts of release 1.1, whose
pins releases 1.2 to 1.5 keep, and ``make pin-map`` writes them again from
``build/``.

From release 1.2 on, the top's pins stay at release 1.1's places. Release 1.1
still placed them afresh from its netlist within the bands, and against
release 1.0 the input stream's pins moved by up to 1.7 um, ``rst_n`` and
``scan_en`` swapped places, and the output stream's pins moved down by up to
11.3 um. Now the floorplan fixes every signal pin of the top (clock, reset,
scan ports and both streams) from a pin table, ``flow/mitosis_hdr_pins.tcl``,
which gives each port the layer and box that it has in release 1.1's final
DEF (run ``clean-f``, commit ``e89f665``), so place_pins has no pin left to
place. The tile's table, ``flow/sad_tile_pins.tcl``, holds the tile's pins in
the same way, at the places they have had since release 1.0. The supply pins
come from the power grid and are not in either table.

The two pin tables are written by ``scripts/pin_positions.py``, and the head
of each gives the command that writes it again. For the top, with a build of
release 1.1 in ``build/``, it is::

    python3 scripts/pin_positions.py build/mitosis_hdr/8_final.def \
        --release 1.1 --run clean-f --commit e89f665 -o flow/mitosis_hdr_pins.tcl

Writing a table from a later layout moves the pins to that layout's places,
so it belongs only to a release that changes the pin map. The floorplan
check (``make top-check-floorplan`` and ``make tile-check-floorplan``)
compares every signal pin of the placed DEF with its level's table by name,
layer, position and size, and fails when a pin differs or is missing from
either side. In the release run it found 0 of the top's 287 pins and 0 of the
tile's 728 off their tables.

Clock
-----

``clk`` is the only clock, 1.1 GHz in ``func`` and 100 MHz in ``shift``. It
enters on the west edge and drives one tree of LVT buffers per level. The
tiles' ``clk`` pins hang on the top's tree early by the tiles' own insertion
delay, so the tiles' flops line up with the top's registers.

======================================  ==================================  ======================
Figure                                  Value                               Run
======================================  ==================================  ======================
Top, mean arrival at its registers      329.6 ps at SS, 206.8 ps at FF      top sign-off
Top, registers' mean, least to most     328.1 (288.8 to 366.8) ps at SS,    ``make level-figures``
                                        204.7 (180.8 to 239.8) ps at FF
Top, skew between registers             78.0 ps at SS, 59.0 ps at FF        ``make level-figures``
Top, SRAM clock pins from the mean      -25.4 to +8.2 ps at SS,             ``make level-figures``
                                        -21.5 to +11.3 ps at FF
Top, port registers' spread from mean   33.3 ps at SS (limit 45.5 ps)       top sign-off
Top, clock slew                         51.7 ps                             top sign-off
Tile, mean arrival at its registers     166.3 ps at SS, 99.2 ps at FF       ``make level-figures``
Tile, skew between registers            10.8 ps at SS, 7.8 ps at FF         ``make level-figures``
======================================  ==================================  ======================

The level figures count registers only. A tile's flops count once, as the
tile's ``clk`` arrival plus its Liberty's clock tree path, and the lockup
latches and SRAM clock pins are left out. The sign-off's own skew, over every
clock pin, reads 79.7 ps at the top and 11.6 ps at the tile.

Arrivals count from the macro's ``clk`` pin. The port budgets below count from
the mean arrival over the registers, which the constraints take as the clock
pin of the register nearest that mean at every corner. So the macro looks to
the chip like a block whose registers are clocked 330 ps (SS) or 207 ps (FF)
after its ``clk`` pin. The chip's tree should reach ``clk`` early by that much,
as the top does for its tiles. The hand-off has no Liberty view of the top, so
the chip times the macro from its netlist and SPEF with the tile's Liberty
views and the platform's SRAM view, which brings the macro's tree into the
chip's timing.

The shift clock is the same port at 10 ns. With ``scan_en`` at 1 every
register's clock gate is open through its test enable, so every register sees
the ungated tree with the same insertion delay as in ``func``. The 22 SRAM
clock gates are closed instead (Scan). The shift mode meets setup by 3.52 ns
at the top and 2.46 ns in the tile at SS, and hold as in ``func`` (top sign-off
and tile sign-off).

Port timing
-----------

Both modes have 30 ps of setup uncertainty, 8 ps of hold uncertainty and 5%
derate on cells and wires. Every port is timed with a ``BUFx4_ASAP7_75t_L``
driver and a 5 fF load. The time left inside the macro is the period less the
budget and the setup uncertainty (for example 909 - 400 - 30 = 479 ps for an
input in ``func``). Apart from the scan ports, every output comes straight
from a register, and so does every input but two.

``rst_n`` and ``m_axis_tready`` pass through logic. Both reach the enable of
the output register's clock gate, the load of the ``m_axis_tvalid``,
``m_axis_tuser`` and ``m_axis_tlast`` register, and the output FIFO's read
count and read slot, and ``rst_n`` also reaches the ``s_axis_tready``
register. In the top sign-off at SS, ``rst_n`` has +106.2 ps of setup slack
into the output register's clock gate, of the 479 ps inside. The sign-off
records only the worst path into each register or gate, and into the loads
that the two inputs share that path starts at ``rst_n``. So the record gives
``m_axis_tready`` a figure only at its port register (+286.3 ps), and its
paths into the gate have at least +106.2 ps.

=========  ========  ===================  ===================  ===========================
Mode       Period    Inputs, max / min    Outputs, max / min   Inside, input / output
=========  ========  ===================  ===================  ===========================
``func``   0.909 ns  400 ps / 0           550 ps / 0           479 ps / 329 ps
``shift``  10.0 ns   4.0 ns / 0           5.5 ns / 0           5.97 ns / 4.47 ns
=========  ========  ===================  ===================  ===========================

In ``func``, ``scan_en`` is held at 0, the paths from ``scan_in`` are bounded
at ten cycles (a multicycle of 10 for setup and 9 for hold), since no flop
selects its scan input, and ``scan_out`` is not timed. ``make scan-ports`` is
the proof that the scan inputs reach only scan-data pins. In ``shift``, every
port has the budgets of the table, ``scan_en`` included, so a change of
``scan_en`` is timed like any other input (see Scan).

As an example at SS, an input must reach its pin no later than 330 + 400 =
730 ps after the edge at ``clk``, and an output is valid at its pin no later
than 909 + 330 - 550 = 689 ps after the edge that launched it. The minimum
delays of 0 mean that an input must hold until the port registers are clocked
(207 ps after the edge at FF), and that an output may change right after that
moment.

The tile's own budgets give the outside 600 ps of the 909 ps cycle in and out
(7.0 ns of 10 ns in ``shift``), which leaves the tile 909 - 600 - 30 = 279 ps
at each of its pins. They are met inside the macro, and the chip never sees
the tile's pins. Timed flat, with each tile's netlist and SPEF in place, the
broadcast (``win_row`` and ``win_valid`` from their registers to every tile
register and clock-gate enable that they reach) has +125.4 ps of setup at SS,
worst from ``win_valid`` to T4's ``matched_window[268]``, and +65.3 ps of hold
at FF, worst from ``win_row[53]`` to T5's ``window_row[53]``
(``make flat-timing``).

Reset
-----

``rst_n`` is synchronous and active low, and must stay low for at least eight
cycles of ``clk``. It is registered at the port, again in the spine and a third
time in each tile, and while a part is in reset its enable registers are held
at 1, so the reset reaches every register behind a clock gate even with
``m_axis_tready`` low. The four-state reset simulation starts every register at
X, holds ``rst_n`` low for the eight cycles with ``m_axis_tready`` low, and
finds no unknown control output in the 400 cycles after (``make reset-x`` in
the release run).

=====================  ======================================  ======================================
Port                   During reset                            After ``rst_n`` rises
=====================  ======================================  ======================================
``s_axis_tready``      low from the cycle after the first      high no later than the eighth rising
                       edge with ``rst_n`` low                 edge with ``rst_n`` high
``s_axis_*`` inputs    a beat that moves on the first edge     the first pixel beat must carry start
                       is discarded, and none moves after it   of frame
``m_axis_tvalid``      low from the cycle after the first      low until every part has left reset
                       edge with ``rst_n`` low
``m_axis_tuser``,      cleared with ``m_axis_tvalid``          follow the output beats
``m_axis_tlast``
``m_axis_tdata``       not reset, holds its last value         follows the output beats
``m_axis_tready``      ignored by the reset, may stay low      stall control of the read side
``scan_en``            must be 0                               must be 0
``scan_out``           chain outputs, no meaning               chain outputs, no meaning
=====================  ======================================  ======================================

A reset in the middle of traffic is allowed. It empties every buffer, discards
every frame in flight and returns every configuration register to its reset
value.

Scan
----

All flip-flops are scan flip-flops, and ``scan_en`` is also the test enable of
every register's clock gate, so every register shifts in ``shift`` mode. There
are 40 chains of 840 to 843 flops. Chain ``4k + j`` (chains 0 to 31) enters on
``scan_in[4k + j]``, runs through chain ``j`` of tile ``k``, and then through a
segment of 374 top flops that lie next to the tile's scan outputs, and leaves on
``scan_out[4k + j]``. Chains 32 to 39 hold the rest of the top's flops. The
order of every chain is in the scan reports of the signed-off layouts
(``scan_chains.txt`` of each level).

=============  =====  ======================  =====================================  ==============
Chains         Count  Ports                   Flops per chain                        Lockup latches
=============  =====  ======================  =====================================  ==============
in each tile   4      ``scan_in[3:0]``        469                                    0
top 0 to 31    32     ``scan_in[31:0]``       469 in the tile, then 374 in the top   32 in all
top 32 to 39   8      ``scan_in[39:32]``      841 (32 to 36), 840 (37 to 39)         25 in all
=============  =====  ======================  =====================================  ==============

The longest chain is 843 flops, so one load takes 843 shift cycles, 8.43 us at
100 MHz (2,337 cycles and 23.4 us in release 1.1). The chains hold 18,693 scan
flops at the top and 1,876 in each tile, 33,701 in all, and the spare flops
(112 at the top, 24 in each tile) are on none of them (floorplan checks).

The ASAP7 scan flip-flop (``SDFHx1`` and its larger sizes) has only the
inverted output ``QN``, so each flop passes the next one the inverse of what it
holds. Counting from 1 at ``scan_in``, an even-numbered flop holds the shifted
bit inverted, and its captured value also reaches ``scan_out`` inverted. A chain
with an odd number of flops ends on an inverter and one with an even number on
a buffer, so every chain shifts data from port to port without inversion. The
test program must still apply the per-flop parity to the patterns it loads and
the responses it reads. The scan shift simulation passes on all 40 chains of the
routed netlists (``make top-scan-shift`` and ``make tile-scan-shift`` in the
release run).

Lockup latches (``DLLx1``, transparent while the launching clock is low) stand
only where a link's hold check fails at FF once the clock tree is built, which
happens where the capturing clock arrives later than the launching one by more
than the link's margin, or where a link out of a tile fails against the tile's
timing view. The chains keep each clock gate's registers together,
so that few links cross from one gate to another. A latch adds no shift cycle.
Release 1.1 placed one at every such crossing, 30 in each tile and 525 in the
top.

``scan_en`` goes unregistered to every scan flop and clock gate, in the top and
in the tiles, through a buffer tree of each level. The layout builds it on the
global placement, and no later repair changes it. In a tile it fans out over
2 x 3 regions of the core, and in the top over 2 x 8 regions of the spine,
with a branch of its own to each tile's ``scan_en`` pin. A leaf buffer drives
at most 32 pins within 16 um, and repeaters keep every wire of the tree within
100 um of its driver. The tree meets hold at FF by itself, because no repair
may add delay to it.

A change of ``scan_en`` is timed in ``shift`` like any input, with the budgets
of the port timing table, for setup at SS and hold at FF at every SE and TE
pin. Each level's sign-off times it, and ``make scan-enable-timing`` times it
again and reports the delay and slew at every pin (``build/checks/scan_enable/``).
So the test program need not stop ``clk`` to change ``scan_en``, but the
change is timed only at the shift period. The clock edges before and after a
change of ``scan_en`` must therefore be at least 10 ns apart, and a capture
launched at speed from the last shift edge is not supported. The change
must reach the macro's pin no earlier than the port registers' clock and no
later than 4.0 ns after it, counted like every input's from the registers'
mean arrival. It has settled at every SE and TE pin of the macro, the tiles'
included, 0.79 ns later at SS, which is 8% of the 10 ns shift period. Through
the inverter and the ANDs of the SRAM gating (below) it reaches the ``ENA``
pins of the 22 SRAM clock gates 0.82 to 1.20 ns after the port at SS, and the
latest of these keeps 4.59 ns of setup slack. The figures below come from
``make scan-enable-timing`` in the release run.

=================================  ====================  ====================
Figure                             Top                   Tile
=================================  ====================  ====================
Repeaters, port buffer included    1,333                 144
Buffers from the port to a pin     5 to 11               5
Delay to the pins, SS (late)       305 to 780 ps         320 to 375 ps
Delay to the pins, FF (early)      142 to 346 ps         135 to 162 ps
Delay to the SRAM gates' ``ENA``,  819 to 1,195 ps
SS (late)
Worst slew at a pin, SS            123 ps                77 ps
Setup slack of a change, SS        +4,586 ps             +2,449 ps
Hold slack of a change, FF         +175 ps               +108 ps
=================================  ====================  ====================

The top's delays end at its own pins and at the tiles' ``scan_en`` pins. The
settling time of 787 ps adds the tile's latest pin (375 ps) to the top's delay
to the latest tile (413 ps, ``u_tile_0``), each from its own level's session,
and the top's own latest pin settles at 780 ps. The tile's delay is timed
there from the port driver of its constraints, not from the top's branch
buffer. The check's settling time leaves out the SRAM gates' ``ENA`` pins,
and it prints their delay on a line of its own.

The SRAMs are not clocked during a load. Each bank's clock gate takes the
bank's enable ANDed with the inverse of ``scan_en``, so while ``scan_en`` is
high no SRAM sees a clock edge. The line buffers are neither read nor written
and draw no clock energy. Their contents after the load are those from before
it, and each SRAM's output holds the last word it read before ``scan_en`` rose.
Release 1.2 took ``scan_en`` as the test enable of these gates too, so a load
clocked every SRAM on every shift edge with enables, addresses and data from
shifting registers and wrote the line buffers at random.

At the capture the SRAMs are clocked as in functional mode. A clock gate's
latch is transparent while ``clk`` is low and closed while it is high, and the
gate passes ``clk`` ANDed with the latch. Once ``scan_en`` has fallen and
settled before the next rising edge, that edge clocks exactly the SRAMs whose
enable the loaded registers set. A bank's enable is high when the read issue
enables it or when its write queue holds a word and no read takes the bank
(``rtl/line_buffer.sv``, ``rtl/write_queue.sv``). On a read (``ce_in`` high,
``we_in`` low) the bank returns the word held at the loaded address, and on a
write it stores the loaded data at the loaded address. A test program that
needs the line buffers' contents to stay known must load registers that leave
every bank's enable low, or account for that one access.

This gating is synthesized with the rest of the top from the SRAM wrapper's
RTL (``rtl/sram_256x64.sv``), in which each gate's test enable is tied low.
Synthesis maps the 22 enables to an ``AND2x2`` at each gate behind one
inverter of ``scan_en``, and the scan enable's tree takes that inverter's
input as one of its sinks. ``shift`` times a change of ``scan_en`` through the
inverter and the ANDs to each gate's enable, at the same 10 ns period, and
``make scan-enable-timing`` reports it gate by gate. In the release run the
change reaches the inverter 576 ps after the port and the gates' ``ENA`` pins
819 to 1,195 ps after it at SS, and it meets setup there by 4.59 ns at SS and
hold by 367 ps at FF.

Spare cells
-----------

Both levels hold spare cells for a fix that changes only the metal layers:
192 in each tile and 786 in the top's own logic, 2,322 in the macro. A spare
has every input tied low through the tie cell of its group and every output
open, and it is fixed in place. A fix takes the inputs it needs off the tie
net and wires them and the output in metal. The gates are dont_touch in the
layout database, so that the flow's repairs leave them. The flops are not,
because the clock-tree builder stops on a dont_touch flop, but no stage
changes them either, since nothing loads them.

======  ========================  =========  ============  ======  ======
Type    Cell                      Per group  SRAM cluster  Tile    Top
======  ========================  =========  ============  ======  ======
inv     ``INVx1_ASAP7_75t_R``     4                        48      180
nand2   ``NAND2x1``, LVT in the   4                        48      180
        tile, RVT at the top
nor2    ``NOR2x1_ASAP7_75t_R``    3                        36      135
mux     ``AO22x1_ASAP7_75t_R``    3                        36      135
flop    ``SDFHx1_ASAP7_75t_L``    2          2             24      112
and2x2  ``AND2x2_ASAP7_75t_R``               2                     22
invx2   ``INVx2_ASAP7_75t_R``                2                     22
tie     ``TIELOx1_ASAP7_75t_L``   1          1             12      56
======  ========================  =========  ============  ======  ======

In the tile each of the 12 regions of a 3 x 4 grid over the core holds one
group, within 2.9 um of the region's centre. A region is named ``rRcC``, with
rows counted from the south and columns from the west, so ``r1c1`` is at the
south-west corner, centred at (9.72, 10.94) um, and ``r4c3`` at the north-east,
centred at (46.44, 73.31) um. The rows' centres are 20.79 um apart and the
columns' 18.36 um.

At the top each of the three hub regions is a cluster of 15 groups (240
spares) on the spine, beside the unit it is named after. The stage puts each
cluster at the median of that unit's named registers on the spine, so its
place follows each run's placement. In the release run they stood as follows.

================  ================  ==============================================
Region            Centre (um)       Where
================  ================  ==============================================
``input_side``    (108.19, 209.69)  in the hub
``consensus``     (67.12, 232.25)   in the hub, west half
``output_stage``  (163.22, 385.32)  at the north end, between the east column of
                                    alternate 1's SRAMs and the east tiles
================  ================  ==============================================

Each cluster lies within 12.4 um of its centre.

Each SRAM group's pin channel holds one SRAM cluster for every row of facing
SRAMs, 11 in all (two in the reference group and three in each alternate
group). A cluster is named after its group and its row, counted from the
core's edge (``ref_1`` to ``alt3_3``). It stands level with the row's two
clock gates in the middle of the channel, 3.5 um clear of either column (the
SRAMs' halo and 1.5 um for their pins' wiring) and within the columns'
length. It holds an AND2, an inverter and a flop for each of the two gates.
The AND2 is the ``AND2x2`` of RVT that synthesis maps the banks' gating to,
and the inverter has the same drive and threshold voltage. Release 1.3 could
not make its change to the SRAM gating in metal on the hub's spares, which
stand up to about 190 um from the southern groups, and these clusters are
there so that such a change stays within its group. ``make spare-cells``
requires a free spare AND2 and inverter of drive 2 or more and a spare flop
within 40 um of every SRAM clock gate, centre to centre, in the final DEF. In
the release run the farthest is 28.9 um away, and all 842 spares and ties of
the top and 204 of the tile stay free and in place at every stage.

Each spare is named ``spare_REGION_TYPE_N``, and each tie
``spare_REGION_tie_N``, driving the net ``spare_REGION_low_N``. The same names
stand in the DEF, the netlists and the database. In a timing session of a
level, ``get_cells spare_*`` finds every spare and tie, and
``get_cells spare_*_mux_*`` the muxes alone. The spare stage's report
(``reports/5_spares.rpt`` of each level) lists every region's place and counts,
and at the top each SRAM gate's distance to its nearest spare of each cluster
type. The checks find the spares by their tie groups, not by their names. A
cell whose connected inputs all sit on one tie's net is a spare (a flop's
``CLK``, ``D``, ``SE`` and ``SI`` included), so a spare that a fix has wired
is no longer taken for a spare, whatever it is called. ``make spare-cells``
follows every spare of the spare stage's DEF through each later stage and
lists those that a fix has used and those still free.

As a mux, ``AO22x1`` gives ``Y = A1 A2 + B1 B2``: the two data inputs go to
``A1`` and ``B1``, the select to ``B2`` and its complement, from a spare
inverter, to ``A2``. A spare flop has only ``QN``, like every flop here, and
needs its clock from a leaf net of the clock tree nearby. Its scan enable and
scan input stay tied low, so it stays off the scan chains.

Power
-----

The macro has one supply, ``VDD`` and ``VSS``. Static IR drop may reach 3% per
rail in total, of which the top takes 2% and each tile 1% of its own.

=========================  ====================  ====================  =============
Figure                     Top                   Tile                  Run
=========================  ====================  ====================  =============
Power, sustained workload  143.7 mW in all       4.86 mW               sign-off runs
Own logic, energy a cycle  17.68 pJ (19.45 mW)   4.41 pJ (4.86 mW)     sign-off runs
Drop share, per rail       2%                    1%                    limits
Drop measured, worst rail  0.93% (6.52 mV)       0.63% (4.42 mV)       sign-off runs
Layout stage's own drop    1.01% VDD, 0.99% VSS  3.72% VDD, 3.77% VSS  final stage
Fed at                     bump points on M9     its M6 pins
=========================  ====================  ====================  =============

The power is taken on the bench's sustained workload (one block every 121
cycles) at TT, which runs at the constraints' period. The energy that a cycle
takes does not depend on the clock, so the goals are set as energy a cycle,
4.75 pJ for the tile and 17.0 pJ for the top's own logic. A power in mW is
that energy in pJ times the clock in GHz, 1.1 from release 1.4 on. The top's total
is its own logic (clock network, registers and combinational cells,
19.45 mW), the eight tiles at the 4.86 mW of the tile's own run (38.8 mW),
and the 22 SRAMs (85.4 mW). Each SRAM counts twice over: once at its Liberty
view on the workload (19.4 mW for the 22, since each bank's clock runs only
in cycles that read or write it), and once more at the 3 mW that the limits
give it (``signoff/mitosis_hdr.limits.toml``, ``[power]``), 66 mW for the 22.
The total and the drop that follows are therefore pessimistic by about that
estimate. The drop is static, with ideal supplies at the feed points, so any
drop in the chip's bumps and package comes on top of it.

The layout stage's drop runs at TT on the default activity rather than the
workload. At the top it takes each SRAM at 3 mW and each tile at 6.0 mW
(release 1.0's 5.305 mW with 13% added, now 24% over the tile's figure), fed
at the same bump points. In the tile the default activity reaches the whole
datapath and gives 54.4 mW, eleven times the workload's figure, which is why
that stage reads 3.77% where the sign-off reads 0.63%.

The drop analysis assumed the chip's bumps directly above the macro, and a
different bump map needs the analysis again. Each rail has bumps on a 50 um
grid, ``VDD`` centred at x = 12.5 + 50i, y = 17.5 + 50j and ``VSS`` at
x = 37.5 + 50i, y = 42.5 + 50j (um), which gives 40 ``VDD`` and 32 ``VSS`` bumps.
A bump is 16 um across and lands on every M9 strap of its net beneath it, at
its centre and 6 um to either side, so the sign-off feeds 312 ``VDD`` and 240
``VSS`` points (``bump_origin`` and ``feed_points`` in ``flow/mitosis_hdr.tcl``,
and ``[power]`` in ``signoff/mitosis_hdr.toml``, which the floorplan check holds
equal).

Layers and blockages
--------------------

The macro uses every metal layer from M1 to M9, so the chip must route nothing
over it. M8 and M9 carry only the power mesh, and the chip reaches the macro's
supply from above, through the bumps.

=======  ============================================  ============================================
Layer    Top                                           Tile
=======  ============================================  ============================================
M1, M2   rails, signals (M2)                           rails, signals (M2)
M3       signals                                       signals
M4       signals, SRAM pins                            signals, spine pins (east edge)
M5       signals, SRAM macro grid                      signals, chain pins, straps over the full
                                                       height
M6       signals, all signal pins, SRAM macro grid     signals and straps in the outer thirds only,
                                                       the middle third free (28.08 to 56.16 um)
M7       highest signal layer (north-south), 0.544 um  not used
         straps at 5.4 um a pair
M8, M9   mesh of 1.6 um straps at 5.4 um a pair, M9    not used
         the supply pins
=======  ============================================  ============================================

The limits set the top's highest signal layer at M7 and its highest supply
layer at M9, and the tile's at M6 for both (``[routing]`` in
``signoff/*.limits.toml``). Both sign-offs of the release run met them (tile
M6, top M7 and M9). The tile's LEF leaves its middle third of M6 free, where
the top's buses and pins cross the tile columns.

SRAM placeholders
-----------------

The 22 line-buffer SRAMs are ``fakeram_256x64`` of the ASAP7 platform, each
16.72 x 42.0 um with its pins on M4 along one long side. They stand for the
chip's memories and must be replaced by memories of the same footprint and
pins, after which the macro's timing and drop need to be run again.

=========================  ================================================================
Item                       Placeholder
=========================  ================================================================
Layout                     none in the kit, so empty cells in the GDS, and LVS and DRC take
                           their LEF pins (top sign-off)
Timing view                the platform's typical view only (0.7 V, 25 C), used at every
                           corner
Derate                     10% early and late, twice that of the cells
Read access                218 ps in the typical view, counted as 252 ps with the derates
                           (Mitosis-HDR specification, Clocks, modes and budgets)
Hold on inputs             50 ps (``runs/top-first-route.rst``)
Clock                      each behind a clock gate of its own, open in the cycles that read
                           or write the bank and closed while ``scan_en`` is high, on a
                           ``BUFx8`` of its own three tree levels
                           above the nearest register leaf; arrivals 351.1 to 408.5 ps at
                           SS and 201.6 to 246.2 ps at FF (``make level-figures``)
Power                      the Liberty view on the workload (0.88 mW each on average) and
                           3 mW each more, an estimate from the limits
=========================  ================================================================

Hand-off views
--------------

``make handoff`` gathers the views in ``build/handoff/`` from the build that
the sign-off judged, with a ``SHA256SUMS`` file. Release 1.4's views were
gathered from the release run's build, and their checksums are in the
release's record (``runs/release-1.4.rst``).

=============================  ===============================================================
View                           Files
=============================  ===============================================================
Layout                         ``mitosis_hdr.gds``, ``sad_tile.gds``, ``sad_tile.lef``
Netlists and parasitics        ``mitosis_hdr.v``, ``mitosis_hdr.spef``, ``sad_tile.v``,
                               ``sad_tile.spef``
Tile timing                    ``sad_tile_ss.lib``, ``sad_tile_tt.lib``, ``sad_tile_ff.lib``
Constraints, one per mode      ``mitosis_hdr_func.sdc``, ``mitosis_hdr_shift.sdc``,
                               ``sad_tile_func.sdc``, ``sad_tile_shift.sdc``
=============================  ===============================================================

The tile's Liberty views are each written in a session with only that corner
loaded, and from constraints without the driving cell on the clock, so that a
view's clock-to-output is the tile's own. Timed against flat timing of the
tile's netlist and SPEF on the boundary paths (broadcast, reference chain,
results, ``stage_en``), they differ by 3.2 ps at most, and promise at most
1.6 ps more slack than the flat timing (``make liberty-vs-flat``, run
``clean-q``). The SRAMs
stay black boxes in the top's GDS.

Each constraints file is self-contained: every value is written out, and each
port delay is the budget of the port timing table plus the clock arrival at the
register that the budgets count from, late at SS for setup and early at FF for
hold. An input's arrival is taken 2% later for setup and 2% earlier for hold,
because the sign-off extracts the layout again and, on release 1.0's layout,
read the top's tree 1.7% slower at SS than the router's extraction does
(437.4 against 430.3 ps at the reference register); without that margin the
top's input budgets there were 7.3 ps optimistic against the sign-off. Read
into a fresh session with the hand-off netlist and SPEF, each file gives its
input paths lower by the margin, 1.8 to 7.6 ps, and its output paths within
0.0005 ps of the project's own constraints (``make handoff-sdc-check``). The
top's files give its final worst setup (SS) within 0.0005 ps. Elsewhere the
input paths, lowered by the margin, become the worst: in the tile's files
setup 7.3 ps against 10.1 ps (``func``) and hold 6.2 ps against 7.8 ps, and in
the top's hold 8.2 ps against 10.9 ps. The files hold for those two corners
only. At another corner the outputs read more slack than the sign-off does,
up to 142 ps for setup at FF and for hold at SS on release 1.0's top. The
top's functional file keeps the ten-cycle bound on the ``scan_in`` paths.

The same check holds each file's input paths against the sign-off's. The
sign-off reports no figure for inputs as such. Its report gives the worst slack
of each mode and corner over all paths and that of the paths to outputs, and
its list of paths gives each endpoint's worst path with the point where it
starts. We therefore read each file into OpenROAD, the timer that the sign-off
runs, with the sign-off's own layout database, parasitics and library copies,
and compare every endpoint whose worst path the sign-off starts at an input
port. Only the constraints then differ, so every such path reads lower than the
sign-off's by one amount, the difference between the file's arrival with its
margin and the sign-off's own reading of the arrival at its reference register.
That amount must lie between 0 and twice the margin (within 0.01 ps), which
holds while the sign-off's arrival stays within 2% of the file's. A path that
reads higher than the sign-off's is optimistic. One lower by more than twice
the margin means that the sign-off read the arrival more than 2% away from the
file's on the other side (earlier for setup, later for hold), and a path that
moved by an amount of its own has a budget in the file that the project's
constraints do not give it. In the release run every compared path of a
level, mode and corner moved by the same amount, within 0.003 ps, as follows
(ps).

===========  =====  ============  ======  ===========  ==============  ==============
Level        Mode   Paths         Margin  Allowed      Below sign-off  Compared
===========  =====  ============  ======  ===========  ==============  ==============
sad_tile     func   setup at SS   3.62    0 to 7.25    5.45            805 of 805
sad_tile     func   hold at FF    1.82    0 to 3.63    1.28            805 of 805
sad_tile     shift  setup at SS   3.62    0 to 7.25    5.45            2,694 of 2,694
sad_tile     shift  hold at FF    1.82    0 to 3.63    1.28            2,694 of 2,694
mitosis_hdr  func   setup at SS   7.63    0 to 15.27   4.73            158 of 160
mitosis_hdr  func   hold at FF    3.98    0 to 7.96    7.25            149 of 160
mitosis_hdr  shift  setup at SS   7.63    0 to 15.27   4.73            19,163 of 19,163
mitosis_hdr  shift  hold at FF    3.98    0 to 7.96    7.25            19,130 of 19,163
===========  =====  ============  ======  ===========  ==============  ==============

In ``shift`` the input paths include the change of ``scan_en`` at every SE and
TE pin, which this mode now times. By that reading the sign-off's own arrival
at the reference register lay within the files' 2% margin on every row.
Two things stay unchecked. An input path to an endpoint whose worst path in the sign-off starts at a register has
no sign-off figure, and the last column counts the endpoints left out that way.
The comparison also leaves aside the difference between the hand-off SPEF and
the sign-off's own extraction, which the margin does not cover. Read with the
hand-off SPEF in the layout tool's timer, in a session of its own on release
1.1's build, the top's hold path from ``scan_in[16]`` into ``u_tile_4`` showed
6.1 ps more slack than the sign-off gives it, and the tile's from
``ref_in_row[33]`` 0.5 ps more. The output paths are held to the project's own
constraints only, and the sign-off's output slacks are printed beside them
without a rule.

Running at 1.0 GHz
------------------

The limits allow ``func`` any period up to 1.0 ns, so the macro can also run
at 1.0 GHz. The hand-off constraints are written at 0.909 ns. Their port
delays count from the clock edge and do not depend on the period, so at 1.0 ns
the same delays leave 91 ps more on every setup path of both levels, and hold
does not change. A chip that runs the macro at 1.0 GHz can therefore time it
with the 0.909 ns files as they are. It can also set the period of each
functional file to 1000 ps (the ``-period`` of its ``create_clock``) and keep
every other line. The top's port delays are the neighbours' own (400 ps in and
550 ps out), which do not change with the clock, and the tile's 600 ps budgets
are the top's share of the paths into and out of a tile, which the longer
cycle only relaxes. ``shift`` stays at 10 ns. At 1.0 GHz the power in mW
equals the energy a cycle in pJ (Power).

Known limits
------------

* The top's own-logic goal of 17.0 pJ a cycle is missed and stands open in
  ``tb/pending``. Release 1.3 took 17.96 pJ after three attempts, release 1.4
  17.68 pJ, release 1.5 17.64 pJ, and release 1.6's release run reads
  17.34 pJ (19.07 mW), with the output FIFO and output stage placed at the
  ``m_axis`` pins. The broadcast's repeaters draw over 2 mW of it, most of that
  in the 300 wires that they drive, whose median length is within 7% of the
  shortest tree over their pins (release 1.4's diagnosis). Only a change to the
  broadcast's architecture, which would change the tiles' ports or the latency,
  would shorten these wires. The trials of releases 1.5 and 1.6 moved the figure
  by little more than the spread between like trials (``runs/``).
* Power comes from a simulation without cell delays, so glitch power is not
  counted. The tile's S1 stage has been deeper since release 1.1 (subtraction,
  then a sum of eight rows), and its glitch power is higher than before by an
  unknown amount.
* The SRAMs have only a typical timing view and no layout in the kit, so their
  timing (derated by 10%), their power (Liberty clock energy plus the limits'
  3 mW each) and the drop that follows are estimates, and they stay black
  boxes in the GDS (SRAM placeholders).
* Crosstalk is bounded but not met. Under the bound of the specification's
  Crosstalk section (every coupling doubled late and dropped early, the
  level-to-level capacitance included in the flat run) release 1.6 fails hold
  at FF and SS at both levels and flat (down to -14.8 ps in the tile, -25.5 ps
  at the top and -44.4 ps flat), and the top's setup at 1.0 ns (-113.9 ps). The
  tile meets setup at 1.0 ns (+38.7 ps). At the grade's 0.909 ns setup fails
  at both levels (``runs/crosstalk-1.6.rst``). The bound is pessimistic, since
  it has no timing windows. The noise screen finds nets over their DC
  thresholds on the top's lockup latches, ``scan_en`` and reset nets and on the
  tile's scan-enable root. The hand-off Liberty
  views carry no crosstalk margin: a chip that times the tiles through them
  must take the boundary paths' crosstalk from the flat run. There the
  broadcast (``win_row`` and ``win_valid``) has +126.5 ps of setup at
  0.909 ns with every coupling at a factor of one, -127.1 ps under the bound,
  and -36.1 ps under the bound at 1.0 ns (run ``clean-q``). Each worst path
  runs from ``win_valid`` into the S1 copy, T4's ``matched_window[268]`` at a
  factor of one and T0's ``matched_window[42]`` under the bound.
  The router's buffering against crosstalk is off at the top
  (``runs/top-first-route.rst``), and no net has a shield. The clock tree's
  upper levels have the router's own spacing rule.
* DRC ran on a sample of windows, as the sign-off draws them (194 of the top's
  966 and 36 of the tile's 54 in the release run). The markers in rules that
  stock blocks also break were not judged. Release 1.6's release run has
  301,118 of them at the top, in 14 rules, and 25,709 in the tile, in 10 rules.
  Release 1.4's top had one real ``M3.S.6`` corner-spacing fault beside
  ``u_tile_3``'s pin edge that only another draw (seed 15833) found, and the
  router does not check that rule. Five draws on release 1.5's top passed and
  covered 413 of its 966 windows, and three on release 1.6's top 345, both
  counted on a 10 um grid that merges rows. Counted on the sign-off's own
  window pitch (``scripts/drc_windows.py``), release 1.6's default draw covers
  194 top windows with 422,081 signal wire segments (2,176 a window) and leaves
  772 with 356,877 (462 a window), because the draw favours dense windows. A
  window that no draw covered may still hold such a fault.
* Only static drop was run, so dynamic drop and electromigration are not
  analysed. Antenna rules are not checked, because the kit does not have them.
* The tile against release 1.0's RTL is not proved: the checker found no
  relation between the registers within its budget (INCONCLUSIVE after 2,317 s,
  on the tile synthesized from release 1.1's RTL). Its registers equal release
  1.0's only while their valid flags are set. The side-by-side test
  ``tests/test_tile_retiming.py`` stands in.
* The top against release 1.0 is proved unit by unit
  (``make top-release-equivalence``, release 1.1's run). The step from the
  units to the whole top rests on the other modules being unchanged, and no
  tool checked it. The whole top in one job stayed undecided after 2,674 s. The
  SRAM bank's proof reads a copy of the macro model that holds its output on an
  edge without enable, one of the values the model's x allows.
* The four-state reset run cannot see a new clock gate that lacks its reset
  term, because the gate's model passes the clock on an unknown enable (design
  review, P19).
* The top's equivalence holds from a reset of eight cycles, lets an x of the
  RTL (reads past the end of arrays of 6, 10 and 12 entries) take any value,
  and compares the tiles and SRAMs at their pins. The tile's equivalence is
  checked on its placed netlist in continuous integration. In release 1.6's
  release run the sign-off's rtl check leaves 187 of the top's 62,000 compare
  points, the normalizer's partial products, to 20,000 random cycles.
* The sign-off's logic checks compare the top with ``scan_en`` at 0, where the
  ANDs of the SRAM gating pass the enable. ``make sram-gates-shift`` and the
  scan load simulation are what see the gating.
* In functional mode the paths from ``scan_in`` are bounded at ten cycles,
  because the tiles' timing views keep their scan checks whatever ``scan_en``
  is. ``make scan-ports`` is the proof that these paths are never sensitized.
* The write-queue depths have no margin beyond the cycle model's sweep. One
  word less on either group drops ``s_axis_tready`` in some swept case.
* The top's placement stage now repairs setup. When the repair was added
  (commit ``2a477a4``) it took the top's placed worst slack from about -357 ps
  to about -45 ps. In release 1.6's release run the placed top reads
  +9.7 ps, and the sign-off's setup margin at SS is +10.8 ps, against
  +37.4 ps in release 1.5.
* Both levels' global routes end with no track over the adjusted capacity in
  release 1.6's release run, after the top's supply stacks to M7 were narrowed,
  the reference chain's hop moved to the south strip and the repaired
  placement routed again in full. The layout trials gave 1 to 3 tracks over in
  single gcells without the last two of these, so the margin is small.
  Detailed routing leaves no marker at either level. Release 1.4's four
  markers at bit 158 of the reference chain pins came from steps in the tile's
  abstract, which now covers those pins with one M5 obstruction
  (``make tile-chain-access`` checks the abstract).
* The tile's 600 ps port budgets and its minimum delays of 0 are held by the
  top's flow with constraints of its own. ``make tile-pin-budgets`` checks them
  on the routed top for setup at SS and for hold at FF. Release 1.6 passes both
  sides, with 64.4 ps to spare at SS and 14.0 ps at FF. Release 1.5 failed the
  hold side at 12 result pins of T2, by up to 7.4 ps, although the end-to-end
  hold through the tile's views passed. The chain hops between abutted tiles
  get no hold buffer, and the clock-tree stage only delays a sending tile's
  clock where a hop falls short at FF on its own estimate. T7's chain outputs,
  which drive nothing, and the scan pins are not judged.
* The top's hold margin at FF is +7.3 ps in the sign-off of release 1.6's
  release run. Two layout trials missed it at an input port by under 1 ps
  before the flow held the ports' minimum delays 15 ps earlier, because the
  sign-off picks the ports' reference register on its own parasitics.
* At 909 ps the tile meets setup at SS with a small margin, 15.3 ps in
  release 1.6's release run (the tile of release 1.4), and hold with 7.7 ps at
  FF. Its worst path at SS
  runs through the S1 stage, from the reference register ``ref_out_row[156]``
  to ``partial_sum[499]``. At TT and FF the worst paths start at the
  ``win_valid`` port, which also chooses the window that the S1 copy takes.
  Any growth of the tile needs its S1 stage split again or a faster adder.
* The tile's pins stay at release 1.0's places, and the top's at release 1.1's,
  each drawn from its pin table (Pin map). The top's routing did not converge
  on the tile pins that release 1.1's netlist would have taken, and an
  integrated block keeps its pins. A later change keeps them unless the chip is
  laid out again. The floorplan check compares the layout with the tables, so
  it passes a row changed in a table. A table is checked by writing it again
  with the command in its head, which gives it byte for byte from release 1.1's
  DEFs.
* The hand-off constraints hold for setup at SS and hold at FF only (Hand-off
  views). The sign-off reads output slacks higher than the project's sessions,
  up to 24 ps (tile) and 59 ps (top, ``shift``) in release 1.5's release run
  (the hand-off check's table), because its timer captures a port budget at
  the reference register's late arrival without reconvergence credit. The
  hand-off files are more pessimistic there.
* A change of ``scan_en`` is timed at the 10 ns shift period only, so the clock
  edges on either side of it must be 10 ns apart, and capture at speed after a
  shift is not supported. The settling time adds the top's delay to a tile's
  ``scan_en`` pin to the tile's own delay, each from its level's session, and
  no flat session times the whole path in ``shift``.
* The scan load simulation has no cell or wire delays, so it counts the SRAM
  clock edges and short pulses that the logic makes, but a glitch from skew
  between ``scan_en`` and the clock at the SRAM gating's ANDs is left to the
  sign-off's timing of ``shift``. It lets ``scan_en`` fall at one time in the
  cycle, checks the stored word of a read but not of a write, and does not
  unload the captured response.
* The layout stage's own drop report runs on the default activity (Power), and
  only the sign-off's figure is judged.
* Only the output FIFO and the output stage have placement areas. The trials
  of release 1.6 found that fixing more groups (the pair words by the
  normalizer, the northern write queues in their channels) cost power, and
  ``make unit-placement`` reports the other units' spread without judging it.
