Design review
=============

The plan was reviewed twice from the requirements and the plan alone, by working
concrete cases through it, and the power changes of release 1.1 once more. A
later section reviews release 1.2's test interface and layout structure (the
scan chains with their lockup latches, the scan enable's buffer tree and the
timing of a change of ``scan_en``, the spare cells, and the frozen pin tables
with their floorplan check), the next one release 1.3's change to the SRAM
clocks in ``shift`` and the ECO that carries it into release 1.2's layout,
another release 1.4's 1.1 GHz speed grade, and the last one release 1.6's
placement from the data flow. Each row gives the failing case, its severity,
the fix in the design, and the test or run that shows the fix holds. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A capture register that loads on every read takes row r+1 during a
       one-cycle stall while the frozen aligner still holds r-1, so row r is
       lost and r+1 used twice.
     - serious
     - Read issue runs on L3, one level ahead of the L4 capture registers, so
       a read is made only when its capture edge is enabled.
     - ``backpressure``, ``stall_phase``
   * - R2
     - With all three alternates rejected, 48 patch reads share the reference
       group with 48 chain reads, and an 8-beat FIFO delivers 82 to 94 beats per
       slot against 97.
     - serious
     - The patch reader reads ahead into a 24-beat output FIFO whenever it has
       room, in every cycle the search leaves the group free. The cycle model
       sizes the FIFO at 24 beats.
     - ``reject_all`` (cycles per block)
   * - R3
     - With exposure order 0, 1, 2, 3, exposure 3's row lands inside alternate
       3's search, and 11 words back up against queues of a few words.
     - serious
     - Per-bank write queues, and admission on exact queue credits, so no
       queue overflows.
     - ``exposure_order``, ``workload`` (``s_axis_tready`` assertion)
   * - R4
     - A reset with ``m_axis_tready`` low reaches no register behind a closed
       clock gate, and a stage gated by its own valid never restarts.
     - serious
     - Enable registers are held at 1 in reset, flags are gated by L4 alone,
       data by L4 and the incoming valid.
     - ``reset``, four-state reset simulation
   * - R5
     - A one-block-row frame is shorter than the search lag, so two copies of
       the configuration cannot serve the three frames in flight.
     - serious
     - A three-entry frame configuration queue, and thresholds, height and
       last-row flag travel with each block.
     - ``frames``
   * - R6
     - In the first and last block rows one replicated row is read several
       times, so one bank goes 8 to 9 cycles without a free slot.
     - minor
     - The queue sizing and the admission rule cover these rows.
     - ``workload``, ``exposure_order``
   * - R7
     - A registered ``scan_en`` at a tile input would shift chain data itself
       and break case analysis in ``func``.
     - minor
     - ``clk``, ``scan_en`` and ``scan_in`` are the tile inputs that are not
       registered.
     - scan shift simulation, sign-off case analysis
   * - R8
     - A sink that waits for ``m_axis_tvalid`` before raising
       ``m_axis_tready`` deadlocks the engine.
     - minor
     - The interface requires that the sink never waits for TVALID.
     - interface document, the bench's sink
   * - R9
     - The SRAM access time with derates is 252 ps, not 240.
     - minor
     - The budget uses 252 ps, and the capture registers sit behind the SRAMs
       with the aligner in its own stage.
     - placed timing at SS
   * - R10
     - M7 is vertical and cannot carry the east-west crossings.
     - minor
     - The input and output buses cross the tile columns on the tiles' free M6
       band.
     - top global-route overflow
   * - R11
     - Four 90 um tiles and three channels leave no room for the chain strips.
     - minor
     - The top is about 225 x 410 um.
     - top floorplan, floorplan check
   * - R12
     - Capture registers, write queues and the output FIFO bring the top well
       above 16,000 cells.
     - minor
     - The plan carries about 25,000, and the first synthesis decides.
     - first synthesis, run table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With all alternates rejected and the reference row sent last in one
       image row and first in the next, 32 reference beats bring 48 words while
       the search and the patch reader leave one reference bank free, so queues
       of about 12 words overflow, and ``s_axis_tready`` did not protect them.
     - serious
     - A pair of input beats is admitted only when each bank it will write has
       a credit, one for every queue entry, so no queue can overflow. A full
       queue now costs throughput, not data, and the depths (eight and six)
       come from the cycle model's sweep of every exposure order.
     - ``exposure_order``, ``reject_all``
   * - S2
     - The top's IR-drop analysis would carry only the 66 mW of the SRAMs and
       not the eight tiles' current, so the levels could each pass while the sum
       exceeds 3%.
     - serious
     - Each tile is counted at the top with the power of its own sign-off run
       under the sustained workload, drawn at its M6 pins.
     - top sign-off ``power`` and ``ir``
   * - S3
     - A one-cycle event from L4 logic to the L3 read issue is missed when L3
       freezes one edge earlier, or taken twice when it rises on that edge.
     - serious
     - L4 to L3 events pass through a small queue whose pointers are not gated:
       push on the event and L4, pop on the take and L3.
     - ``stall_phase``, ``backpressure``

Power review
------------

The changes of release 1.1, all made for power, were reviewed against release
1.0's RTL and the plan by a reviewer who had no part in them, working concrete
cases through each: a stall in the cycle a new gate closes, a reset behind a new
gate, scan shift through it, the first cycle after reset, and back-to-back events.
Rows marked none are cases that hold, listed to show what was worked through. The
review's own benches (the present top against release 1.0's, side by side, in 66
runs with random stalls and 8-cycle resets, and a gated SRAM bank against release
1.0's over 6,511 reads) found no mismatch; they are not part of the repository.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - At the tile a window row arrives without a reference row, then a reference row
       without a window, in either order, back to back or together.
     - none
     - In every cycle the newest window is ``window_row`` while ``window_pending`` is set
       and ``matched_window`` otherwise, and each of the four input combinations keeps
       this true. A reference row therefore meets the same window as in release 1.0.
     - ``tests/test_tile_retiming.py`` (random ``win_valid`` and ``ref_in_valid``, three
       seeds of 40,000 cycles without a mismatch, and three mutants of the flag logic fail)
   * - P2
     - A stall falls in the cycle in which a lone reference row takes the pending window,
       or in which the new ``block_min`` or result gate opens.
     - none
     - Every tile gate uses one of three identical L4 copies, and the top freezes the
       broadcast and chain registers on the same edge, so the whole tile stops together.
     - ``tests/test_tile_retiming.py`` (``stage_en`` random, inputs change even in a
       stall), ``stall_phase``, ``backpressure``
   * - P3
     - With the S1 difference bank gone, the result could arrive one cycle early.
     - none
     - The new ``block_min`` stage keeps the result seven enabled cycles after the chain
       register holds the last row. Passing ``final_min`` straight to the result fails the
       side-by-side bench.
     - ``tests/test_tile_retiming.py``, every bench run
   * - P4
     - At a reset the accumulator already holds the row that release 1.0 was still about to
       add, so a block after the reset that has no first flag would add one row too many.
     - none
     - The accumulator gate is shut while ``in_reset`` is high. The search always sends a
       first flag, so this affects only equivalence with release 1.0, not the ports.
     - ``tests/test_tile_retiming.py`` (the mutant without ``!in_reset`` gives 800
       mismatches)
   * - P5
     - ``window_pending`` is a control flag with no reset. It is unknown from power-up
       until the first window or reference row reaches the tile, and a lone reference row
       in that time would clock ``matched_window`` on an unknown enable.
     - minor
     - This holds at the top, because tile ``k`` receives window rows alone or together
       with its first reference row, never a reference row first. The Reset section of the
       specification now names this exception and its reason.
     - ``make reset-x``, ``make tile-scan-shift`` (the flag is on a chain)
   * - P6
     - S1 now subtracts, takes the magnitude and adds four differences in one cycle.
     - minor
     - The routed tile meets setup at SS with 6.4 ps (``ref_out_row`` to ``partial_sum``),
       against 23.3 ps for release 1.0's tile. It passes, but any growth of the tile will
       need this stage split again or a faster adder.
     - tile sign-off timing (``8_final.wns.rpt``)
   * - P7
     - Three tile gate enables come straight from tile input pins (``win_valid``,
       ``ref_in_valid``), and the clock of a gate arrives about 100 ps before the mean.
     - minor
     - These pins leave about 115 ps of the 270 ps pin budget for logic. The routed tile
       has 25.4 ps at ``gate_matched``, 30.5 ps at ``gate_window`` and 31.8 ps at
       ``gate_chain`` (release 1.0 had 42.5 and 42.0 ps), and 10.2 ps from ``win_valid``
       to the ``matched_window`` select. The specification now gives the smaller budget
       for pins that feed a gate enable.
     - tile sign-off timing
   * - P8
     - A reset starts while the input stage, line buffers, write queues or output FIFO
       have their new gates shut.
     - none
     - Every new enable in these units contains ``reset``, the top's reset register, so
       all of their registers are reset on the first edge that sees it (the fourth edge
       after ``rst_n`` falls), whatever the sink does.
     - ``reset``, ``reset`` with ``+cut=1`` to ``750`` and ``+rounds=3``, ``make reset-x``
   * - P9
     - A reset starts with ``m_axis_tready`` held low, so the read-side gates of the patch
       reader, search sequencer and output FIFO are shut by their stall level.
     - none
     - L3 and L4 are forced to 1 from the second reset edge, so the released-row counts
       see at least seven reset edges in the interface's eight cycles. The descriptor,
       record and frame registers hold data and need no reset. Resets of 8, 3 and 2
       cycles give the same ports as release 1.0. Only a 1-cycle reset differs, and that
       is below the minimum.
     - ``reset`` (sink low through the reset)
   * - P10
     - A stall falls in the cycle in which a read-side gate opens, such as
       ``release_pending``, a record grant or a frame take.
     - none
     - ``release_pending`` freezes with the release gate, so the rows are released once,
       on the next enabled edge. The record gate and the grant come from identical L3
       copies, and the configuration queue pops on ``take`` and L3, the same condition
       that loads the frame's height and thresholds.
     - ``stall_phase``, ``backpressure``, ``frames``
   * - P11
     - A start of frame is admitted in the cycle in which the search takes a frame.
     - none
     - The frame gate opens on either event and the entries keep release 1.0's priority.
       A mutant without ``frame_pop`` in the enable fails ``frames``.
     - ``frames``
   * - P12
     - A write queue pushes and writes in one cycle, or pushes into an empty queue while
       its bank is read.
     - none
     - The count gate opens on either event, both pointers move and the count stays.
     - ``workload``, ``exposure_order``
   * - P13
     - The entries of a write queue see ``push_data & push`` instead of ``push_data``.
     - none
     - An entry is clocked only on a push, so it stores the same word. On ``workload`` the
       entries' data pins toggle 11% less in the reference queues and 40% less in the
       alternate queues.
     - ``workload`` (function), power run (energy)
   * - P14
     - An SRAM read follows a cycle without enable. The macro model gave x on an
       unenabled edge, but with the gated clock ``rd_out`` holds its last word.
     - none
     - The gate enable and ``ce_in`` are one net, and a capture register loads only for a
       read in flight. In 6,511 random reads (2,216 after an idle cycle) the gated bank
       returned release 1.0's words. The top matched release 1.0 under four-state
       comparison, so neither the x nor the held word reaches a port.
     - not covered by an existing run (review benches only)
   * - P15
     - A read and a write go to one bank in one cycle, or a write follows a read.
     - none
     - The read blocks the write through ``busy`` as before. A write in the next cycle
       clocks the macro on the capture edge, and ``rd_out`` changes only after that edge.
     - ``workload``, ``exposure_order``, ``reject_all``
   * - P16
     - An enable of a new gate comes from a port or from L1 or L2.
     - none
     - None does. All 104 tile gates are at L4. Every top gate with a required level
       passes (64 at L4 and 8 at L3), the 22 ``ce_in`` pins are at L3, and so are the SRAM
       gates. The other new enables come
       from the reset register and from input stage, line buffer and queue registers.
       After clock tree synthesis the worst new top enable has 166 ps of setup.
     - ``make enable-tree``
   * - P17
     - ``make enable-tree`` counts every gate in ``u_input_side`` as free and only
       reports one that is reached. It does not check the 22 SRAM gates, 22 write gates,
       22 count gates or the input stage's frame gate, and one SRAM gate rewired to
       ``m_axis_tready`` still passed.
     - minor
     - The check now expects L3 at ``u_sram.u_gate`` as it does at ``ce_in``, and fails a
       free-unit enable that the stall reaches at any other level, the output register's
       gate (which follows the port) aside.
     - ``make enable-tree`` and its test, which fails on both faults
   * - P18
     - ``scan_en`` is high, so every new gate must pass every edge and the chains must
       shift.
     - none
     - All 406 gates of the RTL have ``scan_en`` as test enable, including the 22 SRAM
       gates. None stayed shut in 50 shift edges, and one with its test enable tied low
       is caught. The chains of both levels shift at placement.
     - ``make tile-scan-shift``, ``make top-scan-shift``
   * - P19
     - The clock gate model clocks a register on an unknown enable, so four-state runs
       from power-up hide a gate that lacks its reset term.
     - minor
     - A count gate without ``reset`` in the write queue passed ``make reset-x``,
       ``reset`` and ``workload``, and a write gate without it in the line buffer passed
       ``make reset-x``. The four-state reset run needs a gate model that stays shut on an
       unknown enable, or a static check that every register with a reset branch sits
       behind an enable containing the reset or a forced level.
     - not covered
   * - P20
     - In the first cycle after reset, a configuration beat, start of frame, pair push or
       read must open its gate at once.
     - none
     - Each load condition opens its own gate, and ``s_axis_tready`` still rises on the
       fourth edge with ``rst_n`` high.
     - ``reset``, every bench run
   * - P21
     - The specification still describes release 1.0's tile (S1 absolute differences),
       says that every control register is reset, and does not mention the gated SRAM
       clock or the new gates in the free-running units.
     - minor
     - The stage table under "The tile" and the "Reset", "Stall enable" and "SRAM reads
       and the stall" sections are updated.
     - the specification
   * - P22
     - The descriptor registers of the patch reader still load in every enabled idle cycle,
       as in release 1.0, even when no descriptor waits.
     - none
     - On ``workload`` they load in 2,162 idle cycles, and in 2,114 of them no descriptor
       waits. Adding ``descriptor_valid`` to the gate would hold them instead. The release
       reads ``row_base`` and ``last_row`` before that edge, so it stays correct, and with
       this change the top still matched release 1.0 on three cases. This is a power
       option, not a fault.
     - not covered
   * - P23
     - The new tile netlist moved 325 of the tile's 730 pins, because place_pins
       places them afresh from the netlist. The top's detailed routing then kept 17 to
       about 100 markers at the tiles' east-edge pins, on all eight tiles, and did not
       converge.
     - serious
     - The tile's east-edge pins are held at release 1.0's places
       (``flow/sad_tile_pins.tcl``, from release 1.0's tile floorplan), around which the
       top was laid out. The top then routes to no marker.
     - the release run's top routing and sign-off ``routing`` check

Test interface and layout review
--------------------------------

The scan chains, the scan enable's distribution, the spare cells and the pin
tables of release 1.2 were reviewed from the specification, the integration
notes, the interface, the layout scripts, the constraints and the project's
checks, by working concrete cases through them on built layouts. Branch
``main`` was read at ``8f69e5c``, with a copy of its build (both levels to GDS,
with spares and the chain plan). The scan enable tree was read on branch
``scanen`` at ``7d5f1a7``, with a copy of that branch's build, whose tree nets
still carry their buffers' names (before ``c9a395a``). Timing figures come from
sessions in the layout tool's timer on those copies, with each level's final
SPEF and the named constraints. Rows marked none are cases that hold.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A chain passes from the top into a tile at FF in ``shift`` (``main``).
       On chain 0,
       ``u_input_side.u_linebuf_ref.bank[0].u_queue.slot[6].stored_data[46]$_DFF_P_``
       launches at 197.5 ps (behind its slot's clock gate) through
       ``rebuffer18300`` to ``u_tile_0/scan_in[0]``. Inside the tile the bit
       passes ``input198``, ``hold2368`` and ``hold3117`` to
       ``window_row[161]$_DFF_P_/SI``, clocked at 225.5 ps behind
       ``gate_window``. Against the tile's timing view (``clk`` pin at
       129.8 ps, library hold 50.8 ps) the hold slack is 60.6 ps, and flat
       61.5 ps. Over all 32 crossings it is 56.4 to 160.5 ps (view) and 57.3
       to 161.4 ps (flat), the least on chain 28 into ``u_tile_7``, with the
       capture clock 6 to 38 ps later than the launch. The clock-tree stage
       placed no latch there (``lockups into block 0``), and its 70 latches,
       all for skew, stand inside the top's own links.
     - none
     - None needed. The tile's own input budget (a minimum of 0 from its
       mean register arrival) made the tile's hold repair put delay on every
       ``scan_in`` path, and the top hangs the tile early by its insertion
       delay, so a bit that leaves a top flop after its clock holds at the
       tile's first flop. The flat check reads the functional constraints
       only, but the scan flops' SI checks stay active with ``scan_en`` at 0,
       so these links are inside its worst register-to-register hold without
       being named.
     - sign-off ``slack`` in both modes through the tile's views, and ``make
       flat-timing`` in its worst hold only. ``make liberty-vs-flat`` compares
       no ``scan_in`` path.
   * - T2
     - The chain plan drives each tile's ``scan_in[j]`` from the last flop of
       the top's segment, where the RTL ties it to the port
       ``scan_in[4k + j]``. The tiles are black boxes at the top, so their
       inputs are compared with ``scan_en`` at 0. On ``main``'s build the
       sign-off's ``equiv`` fails with "32 of 5682 macro inputs differ from
       the synthesised netlist" (``u_tile_7/scan_in[0]`` and the rest), and
       ``make top-equivalence`` fails with its first difference at
       ``u_tile_0.scan_in[2]``. ``[[inserted]]`` cannot exempt them, since its
       ``ports`` take only the top's ports (``u_tile_*/scan_in*`` "matches no
       port of the final netlist"). The ``rtl`` check was not run.
     - serious
     - Put each segment behind its tile's chain: ``scan_in[4k + j]`` into
       chain ``j`` of tile ``k`` as in the RTL, then the 374 top flops to
       ``scan_out[4k + j]``, which is an inserted output and not compared.
       The stitching, the chain reports and the lockup rule then take the
       link from the tile's ``scan_out[j]`` to the segment's first SI in place
       of the link into ``scan_in[j]``, and the specification, interface and
       integration notes give the new order.
     - Done as proposed: the segment follows the tile's chain, and a link out
       of a tile whose hold fails against the tile's view takes a lockup
       latch clocked by the tile's ``clk`` net. ``make top-equivalence`` on
       the rebuilt top is equivalent, and the sign-off's ``equiv`` and ``rtl``
       run in the release run.
   * - T3
     - A change of ``scan_en`` with ``clk`` running (``scanen``), at a scan
       flop's SE and at a clock gate's test enable. ``ICGx2`` latches
       ``ENA | SE`` while ``CLK`` is low and gives ``GCLK = CLK & latch``, so
       a change while ``CLK`` is high waits for the falling edge and one while
       it is low meets a low ``GCLK``. The gated clock can therefore glitch
       only if SE misses the gate's setup or hold at the rising edge.
       ``shift`` now leaves ``scan_en`` free with the mode's input budget (0
       to 4.0 ns at the top, 0 to 7.0 ns in the tile). Setup of a change at
       SS: top 4,854.6 ps (``u_tile_7/scan_en``), tile 2,448.0 ps
       (``gate_partial.icg/SE``). Hold at FF: top 198.3 ps
       (``u_input_side.u_linebuf_alt2.pair_words[168]$_DFF_P_/SE``), tile
       105.9 ps (``partial_sum[234]$_DFF_P_/SE``). At the gates alone, setup is
       at least 2,448.0 ps (tile) and 4,924.0 ps (top), and hold 157.5 and
       270.2 ps. At SS a change has settled at every pin 887.7 ps after it
       reaches the port.
     - none
     - None needed. Both levels' sign-off and ``make scan-enable-timing`` now
       time every SE and TE pin in ``shift``.
     - ``make scan-enable-timing`` (run on the branch's build), sign-off
       ``slack`` in ``shift`` (not run on that build here)
   * - T4
     - What the test program is told about a change of ``scan_en``. The
       ``scanen`` integration notes say that ``clk`` need not stop and that
       the change must reach the pin between the port registers' clock and
       4.0 ns after it. They do not say that the edges before and after the
       change must be 10 ns apart. ``func`` holds ``scan_en`` at 0, so a
       change at 1 GHz, or a capture pulse at 1 GHz after ``scan_en`` falls,
       is timed nowhere, and the 0.89 ns it takes to settle at SS does not fit
       a 1 ns cycle after the 400 ps input budget. On ``main`` the notes still
       ask for a stopped clock, with no settling time given.
     - minor
     - The Scan section of the integration notes states that the capture
       pulse after ``scan_en`` falls and the first shift edge after it rises
       come at the 10 ns shift period, and that capture at speed is not
       supported.
     - the integration notes (no check times a change at 1 GHz)
   * - T5
     - A spare flop (``main``), such as ``spare_consensus_flop_0``
       (``SDFHx1_ASAP7_75t_L``). Its ``CLK``, ``D``, ``SE`` and ``SI`` hang on
       its group's ``spare_REGION_low_N`` from a ``TIELOx1``, and ``QN`` is
       open. The chains are stitched on the global placement before the spare
       stage, so no spare is on a chain, and with its clock tied none is a
       sink of the tree. The sign-off leaves them out: in the tile ``clocks``
       counts 1,876 clock pins and ``equiv`` 1,876 registers of the 1,900
       ``SDFH``, and at the top ``equiv`` proves the clocks of 18,693 of the
       18,783 ``SDFH``. The tile's ``structure`` passes, the scan-port and
       floorplan checks count 24 and 90 spare flops apart, every spare keeps
       its cell, place and tie to the final DEF (``make spare-cells``), and
       the equivalence checker lists the spare flops as registers on which no
       port rests. To use one, a
       metal-only fix takes ``CLK`` onto a nearby leaf net of the tree and
       ``D`` onto its logic. The flop has no reset, so a state bit that needs
       one takes the level's reset register through a spare gate ahead of
       ``D``. With ``SE`` and ``SI`` left tied, the flop stays off the chains.
     - none
     - None needed for the release as built.
     - sign-off ``structure``, ``equiv`` and ``clocks`` (tile), ``equiv``
       (top), ``make spare-cells``, ``make scan-ports``, floorplan check
   * - T6
     - A spare flop after a fix has used it. The scan-port and floorplan
       checks pass any flop named ``spare_*`` as a spare, whatever it is
       wired to. A used spare kept off the chains therefore passes both as
       unused, and one stitched into a chain fails the floorplan check as
       "-1 flops on no chain" (small tile of the check's test with
       ``spare_r1c1_flop_0`` put into chain 0, which also fails polarity as it
       should).
     - minor
     - Count a flop as a spare only while its ``CLK`` is on a spare tie net,
       and say in the integration notes whether a used spare flop is stitched
       into a chain (one more flop, and the chain's parity flips) or left off
       and untested.
     - ``make spare-cells`` (its tests), which finds the spares by their tie
       groups and lists a used spare with the net it drives. The scan-port
       and floorplan checks still go by the name.
   * - T7
     - A pin-table mismatch (``main``), each run as a floorplan with a changed
       table. A row missing (``scan_en`` at the top, ``stage_en`` in the
       tile) stops the floorplan ("has no row for port scan_en"), and so does
       a row with no port ("no port scan_test"). A pin of the layout that
       differs from its row (moved, resized, on another layer, or missing) or
       that has no row fails the floorplan check (its tests). A changed row
       passes, because the floorplan draws the pin from the table and the
       check compares the layout with the same table:
       ``m_axis_tdata[0]`` moved by 0.512 um, ``clk``'s box enlarged by
       0.2 x 0.032 um and the tile's ``stage_en`` moved by 1.008 um all
       passed. Only a row moved to another layer was caught, by the pin plan's
       layer rule ("clk on M4", "stage_en on M6"). Both tables equal release 1.1's final DEFs today
       (written again with ``scripts/pin_positions.py`` and compared).
     - minor
     - Hold the tables to release 1.1's final DEFs, for example with the
       sign-off's ``[frozen]`` pins against those DEFs, or a check that
       compares the placed pins with them.
     - the floorplan's stop by review runs, a pin off its row by the check's
       tests. A changed row fails ``make release-base``, which holds the
       rebuilt start and the tile to release 1.2's hand-off checksums (the
       top's ``m_axis_tdata[0]`` moved by 0.512 um changed the start's GDS and
       netlist).
   * - T8
     - The top's pins after the floorplan. ``make top-check-floorplan`` is
       neither in ``make check`` nor among the own checks of ``make
       signoff``, so the top's pins are held to the table only by the
       floorplan's own stop. On ``main``'s build the placed and final DEFs
       keep every pin on its row, 0 of 287 at the top and 0 of 728 in the
       tile.
     - minor
     - Add ``top-check-floorplan`` to the own checks of ``make signoff``.
       Both levels' floorplan checks are now among them.
     - ``make signoff``'s own checks ``tile-check-floorplan`` and
       ``top-check-floorplan``
   * - T9
     - A chain runs through a clock gate's registers, and the gate's test
       enable comes from the same tree as their SE (``scanen``). The gate's
       clock comes earlier than its registers', so its setup for a change is
       tighter, by up to 87.4 ps (tile) and 131.4 ps (top) at SS, and at SS
       its TE arrives up to 21.6 ps after its latest register's SE
       (``u_input_side.u_linebuf_alt2.bank[1].u_queue.slot[1].u_gate.icg``,
       64 registers). If TE missed the gate's edge while SE met its
       registers', the first shift edge after ``scan_en`` rises would leave
       the gate's registers holding while the flop ahead of them shifts, and
       the capture edge after it falls would still clock them with their
       enable low. Both would show as negative setup at the gate's SE pin,
       and none does (T3). A change that reached SE or TE inside the previous
       edge's hold window would shift on a capture edge, and hold is met at
       every pin (T3).
     - none
     - None needed.
     - ``make scan-enable-timing`` and sign-off ``slack`` in ``shift``, as in
       T3. The scan shift simulation holds ``scan_en`` at 1, so no simulation
       covers a capture between two loads.
   * - T10
     - The SRAMs in ``shift``. 22 of the top's 302 clock gates clock only an
       SRAM. With their test enable at 1 each SRAM is clocked on every shift
       edge, with ``ce_in``, ``we_in``, address and data from registers that
       are shifting, so a load writes the line buffers at random and a
       capture reads whatever the shift left there.
     - minor
     - The integration notes tell the test program that a scan load
       overwrites the line buffers at random. Holding the SRAMs idle in
       ``shift`` would change the RTL, which release 1.2 keeps.
     - the integration notes (no simulation covers a capture after a load).
       Release 1.3 holds the SRAMs idle in ``shift`` (E1 to E10 below).

SRAM clocks in shift and the ECO review
---------------------------------------

Release 1.3 keeps every SRAM macro unclocked while ``scan_en`` is high. Each
bank's clock gate takes the bank enable ANDed with the inverted ``scan_en``,
and its own test enable is tied low, so ``func`` is unchanged. The layout keeps
release 1.2's routed top. The top is rebuilt from release 1.2's netlist (the
start), and an ECO stage places an ``INVx1`` on the gate's own ``scan_en`` leaf
and an ``AND2x2`` of the bank enable with it beside each of the 22 SRAM gates,
with every start cell locked, and routes the 88 changed nets on M2 to M4. The
plan adds a ``[frozen]`` table to the sign-off, a gate-level simulation of a
scan load and capture, a spare check that counts used spares, and an own check
of the start against release 1.2's hand-off checksums.

The change was reviewed on the development build of ``1397ffb``: the start,
the ECO's result, and the metal-only trials m2 and m3. The ECO's result was
built again during the review with its new cells renamed
(``eco_ref_bank3_enable_and`` and ``eco_ref_bank3_scan_en_inverter`` in place
of ``eco_ref_bank3_clock_enable`` and ``eco_ref_bank3_scan_en_n``) and the same
places and wires, and the names below are the new ones. Timing figures come
from sessions in the layout tool's timer on that build with its SPEF, one
corner a session, with the sign-off's constraints of each mode. The sign-off
runs were made with ``--only`` on a copy of ``1397ffb`` with the build linked
in. Neither the sessions nor the copies are part of the repository. Rows marked
none are cases that hold.

The figures of the review's sessions at the 22 SRAM clock gates, in ps, with
the top's worst for comparison. A change of ``scan_en`` is timed in ``shift``.

==============================================  ===================  ===================  ==================
Figure                                          Start (release 1.2)  ECO's result         Trial m2
==============================================  ===================  ===================  ==================
Worst ``ENA`` setup of the gates, ``func``, SS  +192.7, ref bank 3   +159.3, ref bank 3   -61.3, alt2 bank 0
``ENA`` setup at alt2 bank 0, ``func``, SS      +212.3               +179.6               -61.3
Worst setup of the top, ``func``, SS            +57.2                +57.2                -67.3
Worst hold of the top, ``func``, FF             +7.1                 +7.1                 not timed
Change of ``scan_en``, setup at SS              +5,011.8 at ``SE``   +4,970.1 at ``ENA``  not timed
Change of ``scan_en``, hold at FF               +265.4 at ``SE``     +283.8 at ``ENA``    not timed
Worst hold at the gates, ``shift``, FF          +84.7 at ``ENA``     +97.2 at ``SE``      not timed
``ENA`` and ``SE`` with ``scan_en`` held at 1   enable and 1 at 22   0 and 0 at 22        not read
==============================================  ===================  ===================  ==================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The worst SRAM gate enable at SS in ``func``, with the ECO's wires. It
       runs from ``u_read_issue.ref_enable_issue[3]`` to reference bank 3's
       gate with +159.3 ps. The path is the start's up to ``_051527_``
       (``OR2x2``, 81.5 ps into 6.0 fF of the rerouted net ``_023287_``, which
       also feeds the macro's ``ce_in``). The AND then takes 39.3 ps and the two
       new wires 0.2 and 0.1 ps. The sharper slew at ``ENA`` (15.5 against
       53.6 ps) lowers the gate's setup time from 53.2 to 48.1 ps, so the ECO
       costs 33.4 ps at this gate and 25.2 to 42.4 ps over the 22. Trial m2
       misses by 61.3 ps at alternate 2's bank 0 (62.4 ps in its own report,
       from a session that leaves ``scan_en`` free), where the ECO keeps
       +179.6 ps. There the bank's ``OR2x2`` drives 33.6 fF of wire to the hub's spares
       (94.2 ps, then 36.8 ps in the wire), the spare ``NAND2x1`` and
       ``INVx1`` take 89.4 and 54.0 ps, the wire back 41.2 ps, and the 338 ps
       slew at ``ENA`` raises the setup time to 86.5 ps. Trial m3, with seven
       inverters and the long wires on M6 and M7, misses by 70.3 ps.
     - none
     - None needed. With its two cells beside the gate, the ECO adds one AND
       and almost no wire to the enable path.
     - the ECO stage's ``8_final.eco_setup.rpt`` (all 22 gates), and sign-off
       ``slack`` with ``--only`` on the ECO's result, which passes all 36
       items (setup +66.8 ps at SS and hold +6.2 ps at FF in ``func``, as in
       release 1.2)
   * - E2
     - A change of ``scan_en`` that reaches an SRAM gate in ``shift``. It now
       passes the leaf buffer, the gate's inverter and the AND, and reaches
       ``ENA`` and ``SE`` together. Setup at SS is +4,970.1 ps at alternate
       1's bank 2 (``scan_enable_spine_1_6_leaf_2``, with 20.3 ps in the
       inverter and 33.4 ps in the AND). The change reaches ``ENA`` 871 ps
       after the port, inside the 0.93 ns in which the tree settles. Hold at
       FF is +283.8 ps at alternate 2's bank 4. The gates' worst hold in
       ``shift`` at FF is +97.2 ps at that gate's ``SE``, on the path from
       the bank enable register, which now reaches ``SE`` too. The other 312
       pins of the 22 rerouted leaves moved by -0.5 to +3.0 ps (late, SS) and
       -0.5 to +1.6 ps (early, FF).
     - none
     - None needed.
     - review sessions in ``shift`` at SS and FF, and sign-off ``slack`` with
       ``--only`` (``shift`` passes, +4.66 ns of setup at SS). ``make
       scan-enable-timing`` stops on this layout (E9).
   * - E3
     - The capture edge after ``scan_en`` falls. The ``ICGx2`` is a
       ``latch_posedge_precontrol`` gate. Its latch follows ``ENA | SE`` while
       ``CLK`` is low, and ``GCLK = CLK & latch``. Through the load the AND
       holds both pins at 0, so ``GCLK`` stays low. ``scan_en`` may fall up to
       4.0 ns after a shift edge and reaches the gate up to 0.87 ns later at
       SS, so the AND's output can change in either half of the 10 ns cycle.
       In the high half the latch is closed and takes the new value at the
       falling edge, and in the low half ``CLK`` holds ``GCLK`` low. The
       macro clock cannot glitch while the gate's setup and hold are met (E2).
       The capture edge then reaches the macro exactly when the bank's
       scan-loaded enable is 1, and ``ce_in`` is that same enable, so the
       macro reads or writes the loaded address. The read data appear after
       that edge, so no scan flop captures them in a one-edge capture, and the
       read capture registers take the word of the bank's last edge before
       the load. A capture with the write enable loaded at 1 writes the bank.
       The line buffers therefore survive a load but not every capture. The
       integration notes still say that every gate is open in ``shift`` and
       that a load overwrites the line buffers.
     - minor
     - The Scan section of the integration notes says that only a capture
       edge with a bank's enable loaded at 1 reaches that SRAM, that the SRAM
       outputs are unknown to a one-edge capture, and that a capture may
       write a bank. The simulation reads the macro's ``rd_out`` after the
       capture edge, where no scan flop sees it, with that bank's write
       enable loaded at 0.
     - the timing of E2, and ``make top-scan-load``, added after this
       review: a load of all 40 chains and two capture cycles without delays,
       which counts each macro's edges, fails on a pulse under 5 ns and reads
       the preloaded word at the capture edge (0 edges at all 22 macros,
       11 reads equal; release 1.2's netlist fails with 907 edges at each).
       Without delays it cannot show a glitch from skew. The integration
       notes' Scan section now says what the SRAMs do in ``shift`` and at the
       capture.
   * - E4
     - A start cell moved by the ECO. The plan's ``[frozen]`` table was tried
       in a copy of ``1397ffb`` with the start's ``8_final.def`` as ``start``,
       keeping ``placement``, ``pins``,
       ``pin_order``, ``outline`` and ``clock_tree``, and with M6 to M9 and
       V5 to V8 as ``layers``. On the ECO's result ``frozen`` passes 13 of 13
       items and counts 44 cells added and 89 nets rerouted. On a copy of the
       result's DEF with ``u_read_issue.ref_enable_issue[3]`` moved by one
       site (0.054 um) it fails with "placement: 1 changes:
       u_read_issue.ref_enable_issue[3]$_DFF_P_ (was 98.442 234.63 R180, is
       98.496 234.63 R180)". With the plan's exception for fill cells,
       ``frozen`` fails on the ECO's own result with "1 frozen.except names
       that match no change: FILLER_*", because the placement item does not
       count fill. The ECO also changes M5 and V4, where it removes the old
       wires of 8 rerouted nets, so these layers cannot be frozen either.
     - minor
     - Give ``[frozen]`` no ``except``, and freeze M6 to M9 and V5 to V8. A
       planted fault in the sign-off configuration can keep the moved cell
       among the cases of every release run.
     - review runs of sign-off ``frozen`` with ``--only`` (the ECO's result
       passes, the moved copy fails). After this review the table went into
       ``signoff/mitosis_hdr.toml`` without ``except``, with M6 to M9 and V5
       to V9, and its ``moved_cell`` fault moves one placed cell by a site in
       every run (caught by ``frozen:placement`` on the development build).
   * - E5
     - Wiring that the ECO changes outside its own nets. The router also
       rewired ``clknet_leaf_2__021991_``, a clock leaf into alternate 1's
       bank 1 queue, with a jog of about 0.2 um on M3 and M4, some 4 um from
       alternate 1's bank 2 cells. The ECO's report lists 88 nets and the DEF comparison
       89. ``frozen`` passes it, because ``clock_tree`` compares the tree's
       cells, places and sinks, the frozen layers start at M6, and
       ``nets_rerouted`` is a figure that nothing bounds. The latency changed
       by 0.1 ps at most (``8_final.skew.rpt``), but a later ECO's router may
       take a longer way round a critical net. The start cells' connections
       are not frozen either, since the change rewires them, so a wrong
       connection elsewhere passes ``frozen`` (and the logic checks, E8).
     - minor
     - The ECO stage compares the nets that the DEF comparison finds rewired
       with its own list and stops on any other, unless it is listed as
       allowed with a reason.
     - the ECO stage's DEF comparison, added after this review: it stops on a
       rewired net outside the ECO's list unless the Makefile names it
       (``ECO_MOVED_NETS``, this clock leaf alone, with its reason), and it
       failed on the development build with the name left out. A wrong
       connection among the rewired pins is left to E8 and the simulation.
   * - E6
     - A spare that a fix has used. The present check fails on any change to
       a spare. On trial m2's layout it prints 67 FAIL lines, 66 for nets that
       now join a spare pin and the last "96 spare pins newly connected, such
       as spare_input_side_inv_0/Y". The plan's rule (a spare is free only
       while every input sits on its group's tie net) counts m2's ``AO22x1``
       spares (``spare_output_stage_mux_38`` and three more) as used although
       their B inputs stay tied, which is right. It misses a spare whose inputs all stay tied while its output
       is used, such as a ``NAND2`` on the low tie taken as a constant 1. On
       the ECO's result all 765 spares keep their cells, places and ties at
       every stage.
     - minor
     - Count a spare as free only while every input is on its group's tie
       net and every output is open, list the used ones by name instead of
       failing, and test one used spare of each kind.
     - ``make spare-cells`` and its tests, added after this review: a spare
       is free while every input is on its group's tie net and no output is
       connected, and a used one is listed with the net it drives (trial
       m2's layout passes with 102 spares listed as used). All 765 top spares
       and 204 tile spares stay free in release 1.3.
   * - E7
     - A pin-table row changed before the start is rebuilt. The start of the
       development build reproduces release 1.2's hand-off: its
       ``8_final.v`` and ``8_final.spef``, and a GDS streamed from its DEF
       for this review (the build has none), equal the checksums in
       ``runs/release-1.2.rst``, as do the tile's LEF, Liberty, netlist, SPEF
       and GDS. With
       ``m_axis_tdata[0]`` moved by 0.384 um along the east edge in a copy,
       the start rebuilt from its floorplan to GDS gave another GDS, netlist
       and SPEF, with 63,835 cells moved and 84,823 nets rewired. The same
       rebuild with the committed table gave the release's three checksums
       again. A row that lands on another pin passes the floorplan and stops
       global routing ("At least 2 pins in position (224.93um, 251.58um),
       layer M6, port m_axis_tdata[95]").
     - none
     - None needed beyond the planned check, which must stream the start's
       GDS first (``make start-gds``).
     - review rebuilds of the start with the changed and the committed
       table, and ``make release-base``, added after this review, which
       builds the start's GDS first and failed on the start rebuilt with
       ``m_axis_tdata[0]`` moved by 0.512 um.
   * - E8
     - An SRAM gate that the ECO missed, or that still opens while
       ``scan_en`` is 1. The sign-off's ``equiv`` and ``rtl`` and ``make
       top-equivalence`` hold ``scan_en`` at 0, where the AND passes the
       enable and the gate works as in release 1.2, so release 1.2's netlist
       would pass them too. Of the planned tests, only the simulation would
       fail. With
       ``scan_en`` set to 1 by case analysis in the timer, all 22 gates of
       the ECO's result read 0 at ``ENA`` and ``SE``, and all 22 of the start
       read 1 at ``SE``. With ``scan_en`` at 0 no gate pin of the ECO's
       result is constant.
     - minor
     - Add this to the own checks: with ``scan_en`` at 1 every SRAM gate's
       ``ENA`` and ``SE`` must be 0, and with ``scan_en`` at 0 neither may be
       constant. A session reads the database without parasitics in a few
       seconds, names each gate, and fails on release 1.2. The simulation counts edges for each of the 22 macros, so
       that one bank without its AND fails as well.
     - review sessions on the ECO's result and the start, and ``make
       sram-gates-shift``, added after this review (0 at both pins of all 22
       gates, and release 1.2's fails with ``SE`` at 1). It does not check
       that no pin is constant with ``scan_en`` at 0, which the sign-off's
       equivalence covers.
   * - E9
     - ``make scan-enable-timing`` on the ECO's result. It walks the tree
       from the port through buffers and inverters and accepts only SE and TE
       pins and the tiles' ``scan_en`` as loads. It takes the gate's inverter
       for a repeater and stops at the AND with "scan enable:
       eco_alt3_bank1_enable_and/B (AND2x2_ASAP7_75t_R) on
       eco_alt3_bank1_scan_en_n is neither a repeater nor a sink". The own
       checks of ``make signoff`` would fail there, and the 22 gates' ``SE``
       pins are no longer on the tree.
     - minor
     - Stop the walk at the ECO's inverter, count the AND's input as a load,
       and time the 22 gates through the AND to ``ENA`` and ``SE`` as a group
       of their own, as the review's sessions do.
     - ``make scan-enable-timing``, changed after this review: the walk
       stops at each inverter ahead of an SRAM gate and counts it as a sink
       whose slack runs on to the gate (22 such sinks, +4.97 ns of setup at
       SS and +284 ps of hold at FF on the development build).
   * - E10
     - The gate's test enable in the layout. The RTL ties it low, while the
       ECO drives ``SE`` from the AND as well as ``ENA``. The gate latches
       ``ENA | SE``, which is the AND's output either way, and the sign-off
       proves clock gates as enables, so both compare equal. A later
       synthesis of the present RTL gives these gates a tied ``SE``, so the
       netlists differ at these 22 pins. A test tool's clock-gate rule that
       expects the test enable on ``scan_en`` will flag the 22 gates in
       either form.
     - none
     - None in the design. The test program is told that the 22 SRAM gates
       are functional gates that stay shut in ``shift``.
     - sign-off ``equiv`` (not run on the ECO's result in this review; it
       passed 6 of 6 on the development build afterwards)

Speed grade review
------------------

Release 1.4 runs ``clk`` at 0.909 ns in ``func`` with the function, outlines,
pins and targets of release 1.3, and ``shift`` stays at 100 MHz. The top is
built from its RTL again by the tile's stages, so the SRAM clock gating of
``rtl/sram_256x64.sv`` is now synthesized, and the scan enable's tree stage
and ``make scan-enable-timing`` take the inputs of that logic as sinks. Spare
clusters stand in every SRAM group's pin channel, placement repairs setup,
global routing keeps a reserve on each layer, the top's SRAM groups stand
6.48 um from the tile columns, and ``make route-overflow`` is a new own
check. The frozen table, its ``moved_cell`` fault and the release-base check
of release 1.3 have left the flow.

The plan (the specification's sections Clocks, modes and budgets, Scan,
Floorplan, Power and RTL freeze, and the pipeline sections) was reviewed by
working concrete cases through two builds. The first 909 ps trial is the one
whose figures the specification gives, and the second 909 ps trial (layout
changes) adds the layout changes above. Slacks come from each level's
sign-off, which reports the worst path into every endpoint, grouped here by
the specification's path classes, and from the stages' own reports. Arrival
times at the tile pins and the parts of single paths come from review
sessions in the layout tool's timer on each trial's final database with the
flow's own SPEF at SS. On the first trial such a session read 10.0 ps less
slack at T0's broadcast pins than the sign-off (+101.3 against +111.3 ps),
and on the second trial 15.8 ps less at T3's (+62.7 against +78.5 ps). We
take that as the spread between the sessions and the sign-off. Neither the
sessions nor the review's runs of the own checks are part of the repository.
Rows marked none are cases that hold.

The main figures, in ps unless a unit is given. Release 1.3's stage figures
at the top are those of its start, which was release 1.2's layout.

==============================================  ==============  ==================  ==================
Figure                                          Release 1.3     First trial         Second trial
==============================================  ==============  ==================  ==================
Setup at SS in sign-off, tile / top             +6.9 / +66.8    +14.2 / +66.6       +15.3 / +43.2
Hold at FF in sign-off, tile / top              +5.6 / +6.2     +5.7 / +4.5         +7.7 / +10.8
Top's worst setup after placement               -87.7 (start)   -204.7, no repair   -16.7 after repair
Top's worst setup after the clock tree          +3.5 (start)    +11.3               +16.3
Tile's worst setup, placed / after the clock    +34.0 / +7.8    -22.9 / +0.6        +27.3 / +10.0
tree
Top's global route, tracks over, first / last   226 / 218       283 / 261           18 / 11
Router markers at the top's final stage         0               0                   4
Lockup latches at the top                       70              65                  57
SLVT share of the routed cells, tile / top      11.5% / 3.9%    not measured        24.4% / 4.8%
Flat timing, broadcast and L2 to tile L3,       +135.9 /        not measured        +64.5 / +109.8
setup at SS                                     +196.6
Latest broadcast bit at a tile pin, after the   not measured    577.8 (T0)          610.0 (T3)
mean late register clock, SS
Change of ``scan_en`` to the SRAM gates'        about 871       881.6 to 1,266.5    819.1 to 1,195.2
``ENA``, SS
Longest scan chain, flops                       843             843                 843
==============================================  ==============  ==================  ==================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The tile's port paths at SS. The outside takes 600 ps in and out, so
       a pin keeps 909 - 600 - 30 = 279 ps to its S0 register or from its
       output register. The first trial's tile sign-off gives +68.2 ps from
       ``win_row`` to the window copy, +73.1 ps from ``ref_in_row`` to the
       chain register, +128.4 ps from ``stage_en`` to L3 and +56.3 ps from
       ``ref_out_row``'s register to its pin. The worst result pin is
       ``result_offset[2]`` with +105.1 ps, where the specification gives
       +107.0 ps (the figure of ``result_offset[1]``). The second trial's
       tile gives +67.3, +90.0 (``win_row`` to the window register), +129.3
       and +50.0 ps.
     - none
     - None needed. The specification's worst result pin should read
       +105.1 ps.
     - tile sign-off ``slack`` of both trials
   * - G2
     - ``win_valid`` and ``ref_in_valid`` into the tile's clock-gate
       enables. In the first trial the clock reaches ``gate_matched`` and
       ``gate_window`` about 120 ps and ``gate_chain`` 92.3 ps before the
       mean register arrival (182.7 ps), and each gate needs about 52 ps of
       setup. The plan's "about 100 ps early" is therefore 92 to 120 ps. The
       sign-off gives +21.6 ps at ``gate_matched``, +26.1 ps at
       ``gate_window`` and +58.6 ps at ``gate_chain``, and +14.2 ps from
       ``win_valid`` to the window copy's select, the tile's tightest input.
       The second trial's tile gives +32.4, +32.1, +42.8 and +15.5 ps.
     - none
     - None needed. At ``gate_matched`` the budget up to the gate is about
       160 ps rather than 180 ps, and the slack already includes that.
     - tile sign-off ``slack``, review sessions on both tiles (clock
       arrivals)
   * - G3
     - S1 and S2 at 879 ps. S1 holds the tile's worst path in both trials,
       +16.9 ps from the window copy and +19.0 ps from the chain register in
       the first trial's sign-off, and +20.4 and +15.3 ps in the second. S2
       has +25.0 and +24.0 ps. Release 1.3's tile had +6.9 ps at 1.0 ns, so
       the faster cells that synthesis picks at 0.909 ns more than make up
       the 91 ps that the cycle loses. They cost threshold-voltage room, as
       24.4% of the second trial's routed tile cells are SLVT against 11.5%
       in release 1.3 and the limit of 28%.
     - none
     - None needed. As in P6, any growth of S1 needs the stage split or a
       faster adder, and the SLVT share leaves little room for repair.
     - tile sign-off ``slack``, ``make level-figures``
   * - G4
     - The S3 accumulator's one-cycle loop and its enable. Every
       accumulator bit's worst path starts at S2's first flag, with +59.8 ps
       in the first trial and +34.3 ps in the second (+75.6 and +38.6 ps
       from ``row_sad``), so the loop itself has at least that. The enable
       of ``gate_accumulator`` comes from the tile's reset register with
       +396.7 and +400.7 ps against its budget of about 780 ps. The loop's
       figure fell by 25.5 ps between the trials.
     - none
     - None needed.
     - tile sign-off ``slack``
   * - G5
     - The top's broadcast wire to the farthest tile, which the plan gives
       600 ps from the clock edge. The sign-off times it only end to end
       through the tile's Liberty view (+111.3 ps at T0 in the first trial).
       In the review sessions the latest ``win_row`` bit reaches T0's pin
       577.8 ps after the mean late clock at the top's registers
       (380.1 ps) in the first trial, and T7's after 564.2 ps. In the second trial it reaches T3
       after 610.0 ps, T7 after 599.2 ps and T0 after 596.6 ps, and
       ``stage_en`` reaches T4 after 600.5 ps. The U-turn from T3 reaches
       T4's ``ref_in_row[55]`` after 618.4 ps (557.0 ps in the first trial).
       The paths still pass end to end (+78.5 ps at T3 and +84.2 ps at T0 in
       the second trial's sign-off), because the tile's own input paths keep
       67 to 90 ps (G1), but the top takes up to 18 ps of the tile's side.
       The sign-off's figures are 10 to 16 ps better than the sessions', so
       part of the overrun may come from the sessions alone. Flat timing on
       the second trial, with the flow's SPEF, gives +64.5 ps from the
       broadcast register to T3's window register and +109.8 ps from L2 to
       the tiles' L3, against +135.9 and +196.6 ps in release 1.3.
     - minor
     - Time the arrival at every tile input pin against 600 ps from the
       mean register clock, for example in ``make level-figures``, or let
       the specification say that the split holds only end to end.
     - review sessions on both trials, top sign-off ``slack`` through the
       tile's view, ``make flat-timing`` (second trial's own checks, PASS)
   * - G6
     - The enable levels L1 to L4, one cycle each, with the tree not made
       deeper. In the first trial's sign-off L1 to L2 has +772.4 ps, L2 to
       the tiles' ``stage_en`` +217.7 ps end to end, the tile's
       ``stage_en`` to L3 +128.4 ps, the L4 copies +374.9 ps (top) and
       +584.1 ps (tile) from the reset registers, and L4 to the gates
       +192.1 ps (top) and +566.6 ps (tile). From L3 the worst path ends at
       a write queue's count (+102.1 ps). The 22 SRAM gates' ``ENA`` has
       +117.7 ps at alternate 1's bank 3, through the synthesized AND,
       which takes 63.1 ps of the path (39.3 ps for release 1.3's AND). The
       second trial's top gives +764.3, +121.3 (at T4), +269.0 and +226.4 ps,
       and its worst path from L3 is reference bank 1's SRAM gate with
       +93.6 ps.
     - none
     - None needed.
     - top and tile sign-off ``slack``, ``make enable-tree``
   * - G7
     - The SRAM read into its capture register and the aligner. The plan
       counts the read as 252 ps (218 ps with 10% and then 5% of derate),
       but the timer takes 239.8 ps from the macro's clock to ``rd_out``,
       because the SDC's derate of 10% on the macro replaces the 5% of
       on-chip variation for that cell. At alternate 1's bank 3 in the
       first trial the macro's clock arrives at 472.3 ps through its own
       gate, the word reaches the capture register at 941.3 ps after two
       ``INVx1`` (93.7 and 130.2 ps), and the slack is +247.2 ps in the
       session and +240.5 ps in the sign-off. The other groups have +315.1
       (alternate 2), +341.7 (alternate 3) and +464.3 ps (reference). The
       capture registers through the aligners have +95.0 ps (patch
       aligner). The second trial's top gives +252.6 ps for the read and
       +53.9 ps through the patch aligner.
     - minor
     - The budget text should give the read as timed (240 ps, which leaves
       639 ps), or keep 252 ps as a stated margin. R9's figure is 12 ps
       above what the sign-off times.
     - top sign-off ``slack``, review session (parts of the path)
   * - G8
     - The top's port paths, 479 ps in and 329 ps out. In the first trial's
       sign-off the worst input is ``rst_n`` into the output stage's clock
       gate with +100.6 ps, ``m_axis_tready`` has +137.9 ps and the stream's
       inputs at least +218.4 ps. The outputs have +89.0 ps
       (``m_axis_tdata[79]``). In the second trial's sign-off the worst
       input is ``m_axis_tready`` into the same gate with +66.9 ps, and the
       outputs have +62.5 ps.
     - none
     - None needed.
     - top sign-off ``slack``
   * - G9
     - Hold at FF after the faster clock. A hold check compares one edge
       with itself, so the period changes none, and no register was
       retimed. What changed is the cells that synthesis picked, the clock
       tree and its repair. The clock-tree stage inserted 990 hold buffers
       in the tile and 2,299 at the top in the first trial (1,048 and 2,414
       in the second). The sign-off's worst hold is +5.7 ps in the tile (a
       scan link from ``enable_front`` to ``s4_done``) and +4.5 ps at the
       top (``s_axis_tdata[59]`` into its port register, with a minimum
       input delay of 0), against +5.6 and +6.2 ps in release 1.3. The SRAM
       gates' ``ENA`` has +113.7 ps (+99.3 ps in release 1.3), the worst link
       out of a tile +31.7 ps (``u_tile_1/scan_out[0]``), and the top needs
       65 lockup latches, all for skew. The second trial gives +7.7 ps in
       the tile and +10.8 ps at the top (a scan link), +105.0 ps at the SRAM
       gates, and 57 lockup latches. Flat timing on the second trial gives
       +74.0 ps of hold from the broadcast register to the tiles' window
       registers (+52.6 ps in release 1.3) and +7.8 ps at worst.
     - none
     - None needed. The top's +4.5 ps is below the flow's hold margin of
       6 ps, which is there to cover the spread between the two
       extractions.
     - sign-off ``slack`` at FF, ``make flat-timing`` (second trial)
   * - G10
     - A stall in the cycle in which a stage added for the faster clock
       loads. No stage was added, so the case is empty. No file under
       ``rtl/`` changed since release 1.3, synthesis keeps 18,693 flops at
       the top and 1,876 in each tile, and both trials' chains hold the same
       counts as release 1.3's. The sign-off's ``rtl`` and ``equiv`` pass on
       both trials at both levels with ``scan_en`` at 0, so no register was
       retimed.
     - none
     - None needed. A stage added later must load behind a clock gate on
       L4, or on L3 for read issue one level ahead of its capture (R1), must
       pass an event from L4 logic to L3 logic through a queue (S3), and
       must add its cycle to the cycle model and to the result's count of
       enabled cycles (P3). ``make enable-tree``, ``stall_phase`` and
       ``backpressure`` would then have to pass again.
     - sign-off ``rtl`` and ``equiv``, the trials' chain reports
   * - G11
     - The sustained rate. One block every 128 cycles is now 116.4 ns. The
       bench's ``workload`` takes 121 cycles a block in both trials'
       sign-off (110.0 ns), as in release 1.3, and the cycle model's sweep
       at most 126.1 cycles (114.6 ns). No latency was added, and the model
       counts cycles, so it holds unchanged.
     - none
     - None needed. The source must now deliver its beats at 1.1 GHz, as
       the interface's input rate of one beat a cycle says.
     - bench ``workload`` (goal ``bench_cycles_per_block``),
       ``tests/test_cycle_model.py``
   * - G12
     - Cells against the corrected limits. Synthesis gives the tile 18,962
       cells (55.8% of 34,000) and the top 46,867 (50.4% of 93,000). The
       sign-off's size check counts 18,956 and 46,828 cells (buffers and
       ties aside) and fails only above 51,000 and 139,500. Under the old
       top limit of 32,000 the check allowed 48,000 cells, 1,172 more than
       the first trial's count. The top's limit cites release 1.3 with 46,420
       cells (its sign-off's count), the specification cites 46,450 (its
       flow's synthesis), and the README's targets table still gives at
       most 48,000 for both levels.
     - minor
     - The README's table should give the corrected limits, and the
       specification should say which count of release 1.3 it compares.
     - sign-off ``size``
   * - G13
     - Utilization in the fixed outlines. The tile's synthesized cells take
       2,568.4 um2 of the 4,580.5 um2 core (56.1%), 63% after placement and
       67% at the final stage in both trials, and its sign-off found no
       routing or DRC fault. At the top the placed cells other than taps
       and spares take 12,838 um2 (first trial) and 12,706 um2 (second),
       about 48% of the rows beside the tiles and SRAMs. The 225 x
       410.13 um outline (92,279 um2) keeps its goal of at most 92,300 um2.
     - none
     - None needed.
     - sign-off ``placement`` and goals, the stages' area reports
   * - G14
     - Flops against the chain limit. The engine has 18,693 + 8 x 1,876 =
       33,701 flops on 40 chains, so the longest chain holds at least 843.
       Both trials stitch 32 chains of 469 + 374 = 843 flops and 8 of 840 or
       841 at the top, and the 90 and 112 spare flops stay off the chains.
       A load takes 843 shift cycles, 8.43 us at 100 MHz, within the limit's
       900.
     - none
     - None needed.
     - ``make top-check-floorplan`` (scan balance, 840 to 843 flops a chain
       in the second trial's own checks), ``make scan-ports`` (both trials)
   * - G15
     - The ``scan_en`` tree with the synthesized SRAM gating. One
       ``INVx1_ASAP7_75t_R`` of ``scan_en`` (``_057048_``) drives the 22
       ANDs through repair buffers across both ends of the spine, in place
       of release 1.3's inverter beside each gate. In ``shift`` at SS a
       change reaches the gates' ``ENA`` 881.6 to 1,266.5 ps after the port
       in the first trial, with +4,581.1 ps of setup at reference bank 0
       and +417.9 ps of hold at FF at alternate 3's bank 5. The second
       trial gives 819.1 to 1,195.2 ps, +4,585.6 ps and +366.9 ps. Release
       1.3 reached ``ENA`` within about 871 ps, with +4,970.1 and
       +283.8 ps. The gate's test enable is tied low as in the RTL, so its
       latch takes the AND alone, and the reasoning of E3 about the capture
       edge still holds. In ``func`` case analysis holds ``scan_en`` at 0,
       the inverter's net is a constant 1 and each AND passes its bank
       enable (G6). With ``scan_en`` at 1 every gate reads 0 at ``ENA`` and
       ``SE`` in both trials.
     - none
     - None needed.
     - ``make scan-enable-timing`` and ``make sram-gates-shift`` (both
       trials), sign-off ``equiv`` and ``rtl`` with ``scan_en`` at 0
   * - G16
     - The settling time that ``make scan-enable-timing`` prints. Its
       "settled at every sink" line counts the SE and TE pins and the
       inverter's input, but not the ``ENA`` pins behind the clock-enable
       logic. It reads 899.8 ps on the first trial and 787.0 ps on the
       second, while the SRAM gates' ``ENA`` settles only at 1,266.5 and
       1,195.2 ps. The integration notes still give release 1.3's 0.93 ns.
     - minor
     - Take the ``ENA`` rows into the settled figure, and give the
       integration notes the new figure from the release run. It is 13% of
       the 10 ns shift period, so nothing fails.
     - ``make scan-enable-timing`` and its tests
   * - G17
     - The tree stage and the synthesized gating, point (a) of the plan's
       own review. On the first trial the placement stage stopped at the
       first AND ("scan enable: _057070_/A (AND2x2_ASAP7_75t_R) on net36968
       is no scan enable sink"), because the walk passed the inverter as a
       repeater. The stage now counts a cell as clock-enable logic when all
       that its outputs reach through combinational cells ends at clock
       gates' ``ENA`` pins (``clock_enable_logic`` in
       ``flow/scan_enable.tcl``), and takes its input as a sink. The scan
       enable report of both trials' placement lists one such input
       (``_057048_/A``, reaching 22 gates) among 18,982 sinks (18,693 flops,
       280 gate SE pins, 8 tile pins and the inverter).
     - none
     - None needed beyond the change made.
     - the placement stage's scan enable report, ``make scan-ports`` (one
       input of clock-enable logic before 22 gate enables in both trials),
       ``make scan-enable-timing`` and ``tests/test_scan_enable_timing.py``
   * - G18
     - The chain limit, point (b). It is derived again from the flop count
       (G14), at least 843 and at most 900, 7% above the floor, and stays at
       900 in ``flow/mitosis_hdr.tcl``.
     - none
     - None needed.
     - ``make top-check-floorplan``, ``make top-scan-shift``
   * - G19
     - Trials judged after the clock tree and not at placement, point (c).
       In the first trial the tile read -22.9 ps placed and +0.6 ps after
       the tree, and the top, placed without setup repair, -204.7 ps and
       +11.3 ps. In the second trial the top's placement repair started
       from -282.6 ps by its own count, its report read -16.7 ps after it,
       and the clock-tree stage +16.3 ps. The tile read +27.3 and
       +10.0 ps. The figures that the plan's review quotes for the top
       (-357 ps before repair, -40 to -47 ps after it, +3 to +16 ps after
       the tree) come from neither named trial and were not measured here.
     - none
     - None needed. Placement repair makes the placed figure a better
       guide but not a verdict. The records should quote the named trials.
     - the stages' timing reports of both trials
   * - G20
     - The ``moved_cell`` fault, point (d). It moved one placed cell by a
       site, and only the ``[frozen]`` table caught it. With no frozen start
       the fault would pass every check and fail ``faults``, so it went with
       the table. ``signoff/mitosis_hdr.toml`` lists neither, and the top's
       sign-off on both trials reports ``frozen`` and ``faults`` as not
       applicable (nothing frozen, no fault listed). Neither level now
       plants a fault.
     - none
     - None needed.
     - top sign-off ``frozen`` and ``faults``
   * - G21
     - The open risk of the top's global route. In the second trial the
       first global route ends 18 tracks over the adjusted capacity (16 on
       M3 and 2 on M2), and the route after repair still 11, one track at
       each of 11 gcell edges, all with free tracks within the physical
       capacity. Six stand at the SRAM groups' outer edges, three near the
       south end of alternate 3's east column (x 160.7 um) and three near
       the north end of the reference group's west column (x 63.8 um), and
       five in the east and west side gaps. ``make route-overflow``
       therefore fails on the top (the tile passes, 1 track and then 0), and
       the own checks of the second trial's ``make signoff`` fail on it. On the first trial it
       failed at both levels (top 283 and then 261, tile 9 and then 6).
       The router also ends the second trial with 4 markers (G22).
     - moderate
     - Close the last 11 edges (a wider gap at the groups' outer columns,
       or a smaller M2 and M3 reserve there), or let the check accept an
       overflow within the physical capacity up to a stated bound. The
       release run cannot pass its own checks until one is done.
     - ``make route-overflow`` (the second trial's own checks, and a review
       run on the first trial's logs)
   * - G22
     - Router markers in the second trial. Detailed routing of the top
       ends with 4 metal spacing markers on M5 after 7 rounds, the router
       reports that the layout does not close, and the ECO and final stages
       keep all 4. Each is 24 nm by 0.5 um at bit 158 of the reference
       chain, where the top's wire meets ``ref_out_row[158]`` of T1, T3, T5
       and T6 (nets ``_021826_``, ``_021166_``, ``_020726_`` and
       ``_020506_``). The router sees the tile through its abstract, and
       the markers lie between the top's wire and the tile. The sign-off's
       ``routing`` check of the same layout finds 0 violations, and its DRC
       deck, run by the review on a 6 x 6 um clip of the GDS around each
       marker, finds no width or spacing fault there, only a via rule
       (``V5.M6.AUX.2``) that the sign-off leaves unjudged because stock
       blocks break it too. So the markers most likely come from the
       abstract alone. The first trial ended detailed routing with 2 markers
       on M4 at T1's and T6's east-edge pins, which its ECO stage cleared.
       The same change lowered the top's M5 reserve from 25% to 5%, but
       whether that causes the markers was not tried.
     - minor
     - Keep the top's M5 wiring clear of the chain pins, for example with
       guards as at the tiles' ``scan_in[0]`` pins, so that the final
       stage's report and the sign-off agree again.
     - the final stage's DRC report, sign-off ``routing``, the review's
       DRC runs on the four clips
   * - G23
     - A change to one bank's gating after the release. The first trial
       has no spare ``AND2`` or ``INV`` of drive 2 or more near any SRAM
       gate and its nearest spare flop up to 184.9 um away, as release
       1.3's metal-only attempt found. The second trial places a cluster of
       two ``AND2x2``, two ``INVx2`` and two flops at each row of facing
       SRAMs (11 clusters), and every gate has each kind within 28.9 um. All
       842 top spares, their ties included, stay free and in place at every
       stage.
     - none
     - None needed.
     - ``make spare-cells`` (a review run fails the first trial at all 22
       gates, and the second trial's own checks pass)
   * - G24
     - The specification against the second trial. The Floorplan section
       still gives 17.46 um pin channels, which the 6.48 um side gaps make
       15.30 um, and the spare table still gives 45 groups and 720 cells at
       the top, without the 11 channel clusters. The budget tables give the
       first trial's slacks, and the second trial's top sign-off is 23 to
       96 ps lower in most classes: worst path +43.2 against +66.6 ps,
       inputs +66.9 against +100.6, outputs +62.5 against +89.0, broadcast
       +78.5 against +111.3, chain hop +90.9 against +120.9, L2 to the
       tiles +121.3 against +217.7 and the aligners +53.9 against +95.0 ps.
     - minor
     - Update the Floorplan, Spare cells and budget sections from the
       release run.
     - the specification
   * - G25
     - The top's own logic at 909 ps, which the Power section gives as not
       measured. The top's sign-off gives 18.084 pJ a cycle (19.89 mW) in
       the first trial and 17.678 pJ (19.45 mW) in the second, against
       17.96 pJ in release 1.3 and the goal of 17.0 pJ.
     - minor
     - None in the design. The goal stays open in ``tb/pending``, now as
       energy, and the Power section should give the figure.
     - top sign-off ``power`` and goals

Placement review
----------------

Release 1.6 keeps the grade, RTL, function, outlines, top pins, tile layout
and targets of release 1.5, and lays the top out again from its floorplan. A
placement table gives the output FIFO and the output stage their areas at the
``m_axis`` pins (the specification's Floorplan section), the reference chain's
hop from T3 to T4 is buffered along the south strip, the stacks from the rails
to M7 keep to two columns of cuts, and the top's flow holds the tiles' minimum
delays at FF. The plan was reviewed against the data-flow map of release 1.5
(``runs/top-data-flow.rst``) and the layout trials of
``runs/placement-trials-1.6.rst``, before the release run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Units found by name alone. Only the registers keep their unit's name,
       so a fence drawn from name patterns holds the registers and leaves
       the unit's logic (the FIFO's read multiplexers, 166 um2 in release
       1.5) outside, and an area sized from the registers alone is too small
       for the unit. Kept to the end, a fence also pushes every later buffer
       out, the hold buffers in front of the SRAMs among them, and in trial
       t1 the broadcast and read data took about 440 um2 more repeaters
       around the FIFO's fence.
     - serious
     - The flow adds to each fence the logic within six levels of its
       registers by connectivity, and sizes each area from the unit's whole
       placed area (registers, logic, repeaters and clock buffers) at the
       placement's density. The fences hold the first global placement only.
       The grouped registers are then fixed in their areas, and logic,
       repeaters and every later buffer place freely.
     - ``make unit-placement`` on the release run; the fence report of the
       global placement stage (cells and rows of each area); trials t1 and t5
   * - P2
     - Units that spread by design. A group drawn around a whole module
       would pull the seven local L4 copies of ``u_stall_enable`` away from
       their clock gates, the stall and reset pipelines' port registers away
       from their pins, and the broadcast's chain launch away from T0's
       entry.
     - serious
     - These units have no group and stay with the placer, which keeps them
       by their loads. The check lists the registers of no group by unit.
     - ``make unit-placement`` (registers in no group)
   * - P3
     - The hop from T3 to T4 at the overflow's gcell. Its length buffers
       stood below the two tiles at the height of their pins, and its wires
       crossed the southern SRAMs on M6, two of the five nets in release
       1.5's one gcell over capacity. Unbuffered, the wires reach 622 ps of
       slew at T4 against 320 ps (trial t16).
     - serious
     - One buffer for each bit in the lowest rows at the spine's end below
       T3 and one below T4, fixed, the wire between them kept to M4 and M5,
       which the SRAMs close, and the hop's nets kept from repair, so that
       the wire runs along the south strip.
     - ``make route-overflow``, ``make top-route-gcells`` and the followed
       tree ``reference_hop_t3_t4`` of ``make trial-figures``
   * - P4
     - Only one side of the budgets. The check held setup at SS alone, and
       the top's flow set only maximum delays on the tile pins, so that on
       release 1.5 twelve result pins of T2 changed up to 7.4 ps earlier
       than the tile's minimum delay of 0 promises. Between abutted tiles no
       hold buffer fits, and only their clock arrivals decide that side.
     - serious
     - The check judges hold at FF too, and reports each abutted hop with
       both tiles' clock arrivals. The flow sets the minimum delays on every
       tile pin that a buffer can serve, and the clock-tree stage checks each
       abutted hop at FF and delays the sending tile's clock where one falls
       short.
     - ``make tile-pin-budgets`` (fails on release 1.5 and on a copy of the
       constraints with a minimum input delay of 50 ps), the clock-tree
       stage's ``reports/6_cts.abutted.rpt``
   * - P5
     - The energy promised by the plan. The diagnosis put the gain of a
       placement from the data flow at about 0.3 mW against a gap of
       0.70 mW, and the spread between like trials is 0.6 mW, so a total that
       falls under the goal in one trial shows nothing by itself.
     - serious
     - Each trial is judged by the named trees' switched capacitance and
       their repeaters beside the total, and a change stays only where the
       trees show its cause. The release figure is the sign-off's.
     - ``make trial-figures`` on every trial; the release run's goals item

Crosstalk review
----------------

The crosstalk bound (the specification's Crosstalk section) was reviewed
against the requirements, release 1.6's records, flow, constraints and
scripts, the sign-off's DRC window draw, and the timer's and extractor's
options, before it was built. The rows say what each finding became on
release 1.6's layout (``runs/crosstalk-1.6.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - Coupling grounded below the extraction's threshold, and capacitance
       between levels counted as ground. The final SPEF keeps couplings of
       0.1 fF and more, 53% of the tile's coupling and 81% of the top's, so
       a factor on it misses the rest. The top's buses over a tile gain
       ground from the tile's wires, 12.16 fF against 0.66 fF of coupling on
       nine nets.
     - serious
     - The bound extracts again with a threshold of 0 fF. In the flat run the
       ground above the levels' own extractions is moved to the coupling
       side, added late and taken off early.
     - ``make crosstalk-parasitics`` (``spef_scale`` totals in its log,
       ``level_share`` 5.65 pF on 131,743 nets); ``tests/test_crosstalk.py``
   * - X2
     - Parasitic sets that replace each other, and the fallback to
       estimates. Measured on this timer the other way round from the plan:
       unnamed reads with ``-path`` keep all nine files (a tile net of
       ``u_tile_0`` stays annotated after the top's file), while each read
       under one ``-name`` replaces the set, which the scenes need. The flat
       timing also passed on estimated parasitics when a final SPEF was
       missing.
     - serious
     - The bound reads one file a set: the flat layout's own extraction, and
       for the levels' files merged (``scripts/spef_merge.py``). Each session
       counts loaded nets without parasitics and reads a known net of each
       file back at every factor. The flat timing fails on estimated
       parasitics.
     - every ``crosstalk`` session (known-net rows, failed on the nine-file
       named read with eight of nine files unannotated);
       ``tests/test_flat_timing.py``
   * - X3
     - Common-path credit on the bound's clock for setup. With late and early
       parasitics apart, the credit at the last common clock pin removes the
       coupling on the shared tree, right for hold and wrong for setup.
     - serious
     - For setup, each path gives back the credit that the bound adds over
       the nominal set. The correction reached 29.2 ps at the top. Paths are
       corrected within a window that grows until it holds the largest
       correction.
     - the credit column of ``runs/reports/crosstalk_1.6.txt``
   * - X4
     - One listed grade miss would silence the whole check, since a pending
       row that starts with the check's name opens it.
     - serious
     - Two checks: ``crosstalk`` (hold, setup at 1.0 ns, noise, inputs read)
       and ``crosstalk-grade`` (setup at 0.909 ns), the only one that may be
       listed. A row for ``crosstalk-grade`` does not match ``crosstalk``.
     - ``tests/test_crosstalk.py`` (a hold miss fails ``crosstalk`` alone, a
       grade miss ``crosstalk-grade`` alone)
   * - X5
     - DRC windows drawn by wire density and counted on a 10 um grid. The
       top's windows are 9.78 by 9.77 um and the tile's 9.36 um, so two rows
       shared a bucket, and failed runs and any GDS counted.
     - serious
     - ``scripts/drc_windows.py`` rebuilds the windows from the die outline,
       counts only runs whose drc passed on the release GDS's checksum, and
       gives the level's signal wires in windows drawn and not drawn. On
       release 1.6's default draws it counts 36 of 54 tile windows and 194
       of 966 top windows (the old script 35 and 191).
     - ``tests/test_drc_windows.py``; refused a run of the top given the
       tile's GDS
